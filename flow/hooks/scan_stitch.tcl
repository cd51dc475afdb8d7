# Scan chains stitched by location after global placement.

set block [ord::get_db_block]

# Clock root and polarity
# Followed back from a clock pin through inverters, buffers and clock gates,
# up to a clock mux, a pad or a port.
proc ::clock_root { iterm } {
  set inverted 0
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return [list unclocked $inverted]
    }
    set driver [::net_driver $net]
    if { $driver == "NULL" } {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "sg13g2_inv_*" $master] } {
      incr inverted
      set iterm [$inst findITerm A]
    } elseif { [string match "sg13g2_buf_*" $master] } {
      set iterm [$inst findITerm A]
    } elseif { [string match "sg13g2_*lgcp_*" $master] } {
      set iterm [$inst findITerm CLK]
    } else {
      return [list [$inst getName] [expr { $inverted % 2 }]]
    }
  }
}

proc ::net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc ::pad_net { block port pin } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if { [string match "PAD*" [[$pad getMaster] getType]] } {
      return [$pad findITerm $pin]
    }
  }
  utl::error FLW 931 "Port $port reaches no pad"
}

# A synchronizer's first stage takes its D straight from a flop of another
# tree, a pad or a tie cell. A chain must not end on one, because its Q would
# then also reach a scan output.
proc ::first_stage { inst root } {
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    set driver [::net_driver $net]
    if { $driver == "NULL" } {
      return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match "sg13g2_buf_*" $master] } {
      set net [[$source findITerm A] getNet]
      continue
    }
    if { [string match "sg13g2_tie*" $master] || [string match "PAD*" [[$source getMaster] getType]] } {
      return 1
    }
    if { [$source findITerm SCE] != "NULL" && [lindex [::clock_root [$source findITerm CLK]] 0] ne $root } {
      return 1
    }
    return 0
  }
  return 1
}

# A flop whose reset is tied off holds an unknown value after rst_n, so a
# chain must not end on one either: its Q drives a scan output in every mode.
proc ::reset_tied { inst } {
  set pin [$inst findITerm RESET_B]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    return 1
  }
  set driver [::net_driver [$pin getNet]]
  if { $driver == "NULL" } {
    return 1
  }
  return [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]
}

# Scan flops
set band_height [ord::microns_to_dbu 60.0]
set flops {}
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    continue
  }
  lassign [::clock_root [$inst findITerm CLK]] root inverted
  lassign [$inst getLocation] x y
  set band [expr { $y / $band_height }]
  set along [expr { $band % 2 ? -$x : $x }]
  lappend flops [list [expr { 1 - $inverted }] $root $band $along [$inst getName] \
    [::first_stage $inst $root] [::reset_tied $inst]]
}
set chain_count $::env(SCAN_CHAINS)
if { [llength $flops] < $chain_count } {
  utl::error FLW 932 "Only [llength $flops] scan flops for $chain_count chains"
}

# Chain order
# Falling-edge flops come first, then the flops of each clock tree along a
# serpentine of 60 um bands. Grouping by tree keeps the shift paths between
# tree branches, where hold is at risk, down to a few. The order is then cut
# into chains whose lengths differ by one at most.
set flops [lsort -index 3 -integer $flops]
set flops [lsort -index 2 -integer $flops]
set flops [lsort -index 1 $flops]
set flops [lsort -index 0 -integer $flops]

# Chain ends on the core tree
# In shift the sample and SPI trees run on clk_core behind the test muxes and
# arrive later than the core tree, so the registers that meet scan_in and
# scan_out are taken from the core tree, which keeps the port registers on one
# tree.
set core_root [[[::pad_net $block clk_core p2c] getInst] getName]

proc ::core_member { member root } {
  return [expr { [lindex $member 0] && [lindex $member 1] eq $root }]
}

# Chains
set total [llength $flops]
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  set members [lrange $flops $start [expr { $start + $length - 1 }]]
  incr start $length

  # Begin on a core flop, moving the first one of the chain to the front,
  # unless the chain begins with the falling-edge flops, which must stay ahead
  # of every rising-edge one.
  if { [lindex $members 0 0] && ![::core_member [lindex $members 0] $core_root] } {
    set first -1
    for { set index 1 } { $index < $length } { incr index } {
      if { [::core_member [lindex $members $index] $core_root] } {
        set first $index
        break
      }
    }
    if { $first < 0 } {
      utl::error FLW 934 "Chain $chain has no core flop to begin on"
    }
    set head [lindex $members $first]
    set members [linsert [lreplace $members $first $first] 0 $head]
  }

  # End on a core flop that is no synchronizer stage and has a reset, taking
  # one from further up the chain if needed.
  if { [lindex $members end 5] || [lindex $members end 6] || ![::core_member [lindex $members end] $core_root] } {
    set swap -1
    for { set index [expr { $length - 2 }] } { $index >= 1 } { incr index -1 } {
      if { ![lindex $members $index 5] && ![lindex $members $index 6] && [::core_member [lindex $members $index] $core_root] } {
        set swap $index
        break
      }
    }
    if { $swap < 0 } {
      utl::error FLW 933 "Chain $chain has no flop to end on"
    }
    set last [lindex $members end]
    set members [lreplace $members end end [lindex $members $swap]]
    set members [lreplace $members $swap $swap $last]
  }

  # Scan input pad to the first flop, each Q to the next SCD
  set net [[::pad_net $block "scan_in\[$chain\]" p2c] getNet]
  set position 0
  foreach member $members {
    set inst [$block findInst [lindex $member 4]]
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    incr position
  }

  # Last Q to the scan output pad, in place of the RTL's tie-off
  set pad_input [::pad_net $block "scan_out\[$chain\]" c2p]
  set tie_net [$pad_input getNet]
  $pad_input disconnect
  $pad_input connect $net
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { [string match "sg13g2_tie*" [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  utl::report "Scan chain $chain: $length flops, [lindex $members 0 4] to [lindex $members end 4]"
}
