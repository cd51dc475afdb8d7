# Clock gates split by region before the tree is built.

# A gate whose registers spread over the die gets a tree of its own that is
# as deep as the main one, and its registers arrive late by the gate's delay
# and that extra depth. Such a gate is cloned once for each region of the
# grid that holds its registers, and each copy is placed among them, so that
# the main tree reaches every copy and each gated tree stays short.
set block [ord::get_db_block]
set region [ord::microns_to_dbu $::env(CLOCK_GATE_REGION_UM)]
set core [$block getCoreArea]

set gates {}
foreach inst [$block getInsts] {
  if { [string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }

  # Registers by region
  set regions [dict create]
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      set key "[expr { ($x - [$core xMin]) / $region }],[expr { ($y - [$core yMin]) / $region }]"
      dict lappend regions $key $iterm
    }
  }

  # The largest region keeps the gate.
  set order {}
  dict for {key pins} $regions {
    lappend order [list [llength $pins] $key]
  }
  set order [lsort -integer -decreasing -index 0 $order]
  set index 0
  foreach entry $order {
    set pins [dict get $regions [lindex $entry 1]]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $pins] }]
    set y [expr { $sum_y / [llength $pins] }]

    if { $index == 0 } {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region_$index"]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_region_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
utl::report "Clock gates: [llength $gates] split into [expr { [llength $gates] + $clones }] by [ord::dbu_to_microns $region] um regions"
