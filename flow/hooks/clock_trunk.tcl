# Core clock trunk from the south-west pad to a tap at the centre of the registers, and its branches.

set block [ord::get_db_block]
set db [ord::get_db]

proc ::trunk_pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Inverted branches
# The flow clones clock inverters next to their registers before the tree is
# built. It is done here, ahead of the net list below, so that the cloned
# inverters are known.
repair_clock_inverters

# Clock gates by region
source [file join [file dirname [info script]] clock_gates.tcl]

# Root at the pad
set pad_pin ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if { [string match "PAD*" [[[$iterm getInst] getMaster] getType]] } {
    set pad_pin [[$iterm getInst] findITerm p2c]
  }
}
if { $pad_pin == "" || [$pad_pin getNet] == "NULL" } {
  utl::error FLW 961 "clk_core reaches no pad output"
}
set root_net [$pad_pin getNet]

# Tap
# The centroid of the registers that clk_core reaches directly or through a
# clock gate. The sample and SPI trees join clk_core only in the test modes
# and do not pull the tap.
set count 0
set sum_x 0.0
set sum_y 0.0
set nets [list $root_net]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match "sg13g2_*lgcp_*" [$master getName]] } {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif { [string match "sg13g2_*df*" [$master getName]] || [$master getType] == "BLOCK" } {
      lassign [::trunk_pin_centre $iterm] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
}
set tap_x [expr { round($sum_x / $count) }]
set tap_y [expr { round($sum_y / $count) }]

# Corridor bend
# The trunk leaves the pad diagonally through the free south-west corner and
# turns towards the tap 40 um short of the SRAM keep-outs of the south edge
# and of the capture column.
set core [$block getCoreArea]
set south_x [$core xMax]
set west_y [$core yMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] == [$core yMin] } {
    set south_x [expr { min($south_x, [$box xMin]) }]
  }
  if { [$box xMin] == [$core xMin] } {
    set west_y [expr { min($west_y, [$box yMin]) }]
  }
}
set clearance [ord::microns_to_dbu 40.0]
set bend_x [expr { $south_x - $clearance }]
set bend_y [expr { $west_y - $clearance }]

# Buffer positions
# The first buffer sits at the pad, the last on the tap, and the others are
# spread evenly along pad, bend and tap in between.
lassign [::trunk_pin_centre $pad_pin] pad_x pad_y
set first_leg [expr { abs($bend_x - $pad_x) + abs($bend_y - $pad_y) }]
set second_leg [expr { abs($tap_x - $bend_x) + abs($tap_y - $bend_y) }]
set length [expr { $first_leg + $second_leg }]
set stages [expr { int(ceil(double($length) / [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPACING_UM)])) + 1 }]
set positions {}
for { set stage 0 } { $stage < $stages } { incr stage } {
  set along [expr { double($length) * $stage / ($stages - 1) }]
  if { $along <= $first_leg } {
    set fraction [expr { $along / $first_leg }]
    lappend positions [list [expr { round($pad_x + $fraction * ($bend_x - $pad_x)) }] \
                            [expr { round($pad_y + $fraction * ($bend_y - $pad_y)) }]]
  } else {
    set fraction [expr { ($along - $first_leg) / $second_leg }]
    lappend positions [list [expr { round($bend_x + $fraction * ($tap_x - $bend_x)) }] \
                            [expr { round($bend_y + $fraction * ($tap_y - $bend_y)) }]]
  }
}

# Test clock feeds
# In shift the SPI tree runs on clk_core behind its mux, and chain 0 begins
# with a falling-edge register, which the clock pad passes about 1.1 ns after
# the rising edge at the slow corner. Hung below a leaf of the core tree, that
# register came 1.73 ns after the mean of the port registers (run 13). The
# mux's clk_core input is therefore fed from the tap by buffers of its own.
set feed_pins {}
foreach name $::env(CLOCK_FEED_MUXES) {
  set mux [$block findInst $name]
  if { $mux == "NULL" } {
    utl::error FLW 963 "No clock mux $name"
  }
  foreach iterm [$mux getITerms] {
    if { [$iterm getNet] == $root_net } {
      lappend feed_pins $iterm
    }
  }
}
if { [llength $feed_pins] != [llength $::env(CLOCK_FEED_MUXES)] } {
  utl::error FLW 964 "Not every mux in CLOCK_FEED_MUXES takes clk_core"
}

# Trunk buffers
set buffer_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set sinks {}
foreach iterm [$root_net getITerms] {
  if { $iterm != $pad_pin && [lsearch -exact $feed_pins $iterm] < 0 } {
    lappend sinks $iterm
  }
}
set net $root_net
set stage 0
foreach position $positions {
  set buffer [odb::dbInst_create $block $buffer_master "clock_trunk_$stage"]
  lassign $position x y
  $buffer setLocation [expr { $x - [$buffer_master getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_trunk_net_$stage"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  incr stage
}
set tap_net $net

# Each feed is buffered at the trunk's spacing from the tap to its mux.
set spacing [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPACING_UM)]
set feed 0
foreach iterm $feed_pins {
  lassign [::trunk_pin_centre $iterm] end_x end_y
  set reach [expr { abs($end_x - $tap_x) + abs($end_y - $tap_y) }]
  set feed_stages [expr { max(1, int(ceil(double($reach) / $spacing))) }]
  set net $tap_net
  for { set index 1 } { $index <= $feed_stages } { incr index } {
    set buffer [odb::dbInst_create $block $buffer_master "clock_feed_${feed}_$index"]
    set x [expr { round($tap_x + ($end_x - $tap_x) * double($index) / $feed_stages) }]
    set y [expr { round($tap_y + ($end_y - $tap_y) * double($index) / $feed_stages) }]
    $buffer setLocation [expr { $x - [$buffer_master getWidth] / 2 }] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_feed_${feed}_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $iterm disconnect
  $iterm connect $net
  utl::report [format "Clock feed %d: %d buffers to %s over %.0f um" $feed $feed_stages \
    [[$iterm getInst] getName] [ord::dbu_to_microns $reach]]
  incr feed
}

# Branches
# A single tree from the tap reaches the corridor and the capture channels
# only through detours around the SRAMs, so its far leaves come late. The
# sinks are split into the four quadrants around the tap instead, and each
# quadrant gets a branch from the tap to the centroid of its sinks, buffered
# like the trunk from a first buffer at the tap, with a tree of its own below
# it.
set quadrants [dict create]
foreach iterm $sinks {
  lassign [::trunk_pin_centre $iterm] x y
  set name "[expr { $y < $tap_y ? "south" : "north" }]_[expr { $x < $tap_x ? "west" : "east" }]"
  dict lappend quadrants $name $iterm
}
set branch_nets {}
dict for {name members} $quadrants {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [::trunk_pin_centre $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set end_x [expr { round($sum_x / [llength $members]) }]
  set end_y [expr { round($sum_y / [llength $members]) }]
  set reach [expr { abs($end_x - $tap_x) + abs($end_y - $tap_y) }]
  set branch_stages [expr { max(1, int(ceil(double($reach) / $spacing))) }]
  set net $tap_net
  for { set index 0 } { $index <= $branch_stages } { incr index } {
    set buffer [odb::dbInst_create $block $buffer_master "clock_branch_${name}_$index"]
    set x [expr { round($tap_x + ($end_x - $tap_x) * double($index) / $branch_stages) }]
    set y [expr { round($tap_y + ($end_y - $tap_y) * double($index) / $branch_stages) }]
    $buffer setLocation [expr { $x - [$buffer_master getWidth] / 2 }] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_branch_${name}_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend branch_nets $net
  utl::report [format "Clock branch %s: %d sinks, %d buffers to %.1f %.1f" $name [llength $members] [expr { $branch_stages + 1 }] \
    [ord::dbu_to_microns $end_x] [ord::dbu_to_microns $end_y]]
}
global_connect

# Nets for the tree builder
# The branch ends, every gated net below them, and the sample and SPI trees
# behind their muxes. Inverters and clock gates lead to further nets.
set clock_nets {}
set nets $branch_nets
foreach name {u_core.u_clocks.u_sample_clock_mux.u_cell u_core.u_clocks.u_spi_clock_mux.u_cell} {
  set mux [$block findInst $name]
  if { $mux == "NULL" } {
    utl::error FLW 962 "No clock mux $name"
  }
  lappend nets [[$mux findITerm X] getNet]
}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { [lsearch -exact $clock_nets [$net getName]] >= 0 } {
    continue
  }
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match "sg13g2_*lgcp_*" $master_name] } {
      set output [$inst findITerm GCLK]
    } elseif { [string match "sg13g2_inv_*" $master_name] || [string match "sg13g2_buf_*" $master_name] } {
      set output [$inst findITerm Y]
      if { $output == "NULL" } {
        set output [$inst findITerm X]
      }
    } else {
      continue
    }
    if { [$output getNet] != "NULL" && [llength [[$output getNet] getITerms]] > 2 } {
      lappend nets [$output getNet]
    }
  }
}

# Tree settings
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most eight sinks and long wires from the tap are buffered.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -root_buf $::env(CLOCK_TRUNK_BUFFER) \
  -clk_nets [join $clock_nets " "]]

utl::report [format "Clock trunk: %d buffers over %.0f um to the tap at %.1f %.1f (%d registers), %d nets for the tree" \
  $stages [ord::dbu_to_microns $length] [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y] $count [llength $clock_nets]]
