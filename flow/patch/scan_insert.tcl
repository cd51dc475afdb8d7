# Spare flops into a scan chain, by metal only

# Members of a chain from its scan_in pad, through buffers and delay cells
proc ::scan_members { block chain } {
  set pad ""
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" } {
    utl::error FLW 970 "scan: no port scan_in\[$chain\]"
  }
  foreach iterm [[$port getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      set pad [$iterm getInst]
    }
  }
  if { $pad == "" } {
    utl::error FLW 971 "scan: scan_in\[$chain\] reaches no pad"
  }

  set members {}
  set net [[$pad findITerm p2c] getNet]
  while { 1 } {
    set next ""
    set pending [list $net]
    while { [llength $pending] > 0 } {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
          lappend pending [[$inst findITerm X] getNet]
        } elseif { [[$iterm getMTerm] getName] == "SCD" } {
          lappend next $inst
        }
      }
    }
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      utl::error FLW 972 "scan: chain $chain forks after [llength $members] flops"
    }
    lappend members [lindex $next 0]
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  return $members
}

# The flops go between the two consecutive members nearest the first of them
proc ::scan_insert { block chain flops } {
  set members [::scan_members $block $chain]
  set first [[ord::get_db_block] findInst [lindex $flops 0]]
  lassign [$first getLocation] x y

  set best ""
  set best_distance 0
  for { set index 0 } { $index + 1 < [llength $members] } { incr index } {
    set distance 0
    foreach inst [lrange $members $index [expr { $index + 1 }]] {
      lassign [$inst getLocation] mx my
      set distance [expr { $distance + abs($mx - $x) + abs($my - $y) }]
    }
    if { $best == "" || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
  }
  set before [lindex $members $best]
  set after [lindex $members [expr { $best + 1 }]]

  # The net that fed the later member now feeds the first spare, and each
  # spare's Q feeds the next scan input
  set feed [[$after findITerm SCD] getNet]
  set previous $feed
  foreach name $flops {
    set inst [[ord::get_db_block] findInst $name]
    ::hook $name SCD $previous
    set previous [[$inst findITerm Q] getNet]
  }
  ::hook [$after getName] SCD $previous

  set length [expr { [llength $members] + [llength $flops] }]
  utl::report "Scan: chain $chain takes $flops between [$before getName] and [$after getName], [llength $members] to $length flops"
  return [list $chain [$before getName] [$after getName] $length]
}
