# Chains of rebuffer cells left by setup repair

# repair_timing can string dozens of one-load buffers on a side path and then
# fail on it: after the tree of the 130 MHz grade, 45 rebuffer cells in a row
# took a FIFO head register from +4.8 ns to -0.22 ns. Every run of four or
# more rebuffer cells, each driving only the next, is taken out again.
set block [ord::get_db_block]
proc ::next_rebuffer { inst } {
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] == 1 && [string match "rebuffer*" [[lindex $loads 0] getName]] } {
    return [lindex $loads 0]
  }
  return "NULL"
}

set followers [dict create]
foreach inst [$block getInsts] {
  if { [string match "rebuffer*" [$inst getName]] } {
    set next [::next_rebuffer $inst]
    if { $next != "NULL" } {
      dict set followers [$next getName] 1
    }
  }
}
set chain_names {}
foreach inst [$block getInsts] {
  if { ![string match "rebuffer*" [$inst getName]] || [dict exists $followers [$inst getName]] } {
    continue
  }
  set chain [list [$inst getName]]
  set next [::next_rebuffer $inst]
  while { $next != "NULL" } {
    lappend chain [$next getName]
    set next [::next_rebuffer $next]
  }
  if { [llength $chain] >= 4 } {
    lappend chain_names {*}$chain
  }
}
if { [llength $chain_names] > 0 } {
  remove_buffers {*}$chain_names
}
utl::report "Rebuffer chains: [llength $chain_names] cells removed"
