# Early leaves of the core clock tree padded with a buffer at a time.

# The tree builder balances each net on its own, so gated registers, SRAM
# pins and the leaves near each branch end arrive well ahead of the far ones.
# Every register and SRAM clock pin should arrive within the skew target of
# the latest one. Subtrees that are early as a whole get buffers in front of
# them, as high in the tree as possible, and no buffer may make a register
# below it later than the latest one.
set block [ord::get_db_block]
set target $::env(CLOCK_SKEW_TARGET_NS)

# SRAM clock pins that sram_clock.tcl sets ahead of their read registers
# take no part in the balance, so that no padding undoes their lead.
proc ::clock_sink { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master getType] == "BLOCK" } {
    if { [info exists ::env(CLOCK_SRAM_PINS)] } {
      foreach pattern $::env(CLOCK_SRAM_PINS) {
        if { [string match $pattern "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] } {
          return 0
        }
      }
    }
    return [string match "*_CLK" [[$iterm getMTerm] getName]]
  }
  return [expr { [string match "sg13g2_*df*" [$master getName]] && [[$iterm getMTerm] getName] == "CLK" }]
}

proc ::clock_arrival { iterm } {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc ::clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Output net of a tree buffer or clock gate, else NULL
proc ::clock_child { iterm } {
  set master_name [[[$iterm getInst] getMaster] getName]
  if { [string match "sg13g2_buf_*" $master_name] } {
    return [[[$iterm getInst] findITerm X] getNet]
  }
  if { [string match "sg13g2_*lgcp_*" $master_name] } {
    return [[[$iterm getInst] findITerm GCLK] getNet]
  }
  return "NULL"
}

# Earliest and latest register arrival below a net
proc ::clock_span { net } {
  set early 1e9
  set late -1e9
  foreach iterm [::clock_loads $net] {
    if { [::clock_sink $iterm] } {
      set arrival [::clock_arrival $iterm]
      set early [expr { min($early, $arrival) }]
      set late [expr { max($late, $arrival) }]
    } else {
      set child [::clock_child $iterm]
      if { $child != "NULL" } {
        lassign [::clock_span $child] child_early child_late
        set early [expr { min($early, $child_early) }]
        set late [expr { max($late, $child_late) }]
      }
    }
  }
  return [list $early $late]
}

# Buffer in front of the given loads of a net. It is taken out again when it
# pushes any register below past the latest arrival.
# A buffer in front of every load sits beside the net's driver, so that it
# adds a cell delay and no wire. At the centroid of the loads it had doubled
# the wire: in run 24 a branch to the north-west corner ran 300 um north to
# such a buffer, back south to a slew buffer and north again to its leaf
# buffer, and its registers became the latest of the tree.
# A buffer in front of some early registers sits at their centroid.
proc ::clock_pad_loads { net loads master latest } {
  global clock_pad_count
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set x [ord::dbu_to_microns [expr { $sum_x / [llength $loads] }]]
  set y [ord::dbu_to_microns [expr { $sum_y / [llength $loads] }]]
  set driver [$net getFirstDriverInst]
  if { [llength $loads] == [llength [::clock_loads $net]] && $driver != "NULL" } {
    lassign [$driver getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
  }
  set name clock_pad_$clock_pad_count
  insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set padded [[lindex $loads 0] getNet]
  if { [info exists ::env(CLOCK_SLEW_ROUTED)] && $::env(CLOCK_SLEW_ROUTED) } {
    ::clock_pad_parasitics [list $net $padded]
  }

  # The whole net is judged, since a buffer for some of its loads also
  # changes the wire and the delay of the others.
  lassign [::clock_span $net] early late
  if { $late > $latest } {
    set buffer [$padded getFirstDriverInst]
    if { [info exists ::env(CLOCK_SLEW_ROUTED)] && $::env(CLOCK_SLEW_ROUTED) } {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $padded
      ::clock_pad_parasitics [list $net]
    } else {
      # remove_buffers strips every buffer of the chip when its argument
      # matches nothing, so the name is checked first.
      set buffer_name [$buffer getName]
      if { $buffer_name == "" || [llength [get_cells -quiet $buffer_name]] != 1 } {
        utl::error FLW 972 "Clock pad buffer $buffer_name not found"
      }
      remove_buffers $buffer_name
    }
    return "NULL"
  }
  incr clock_pad_count
  return $padded
}

# Wire loads of changed nets on the routed chip
# The extraction stays on the driver's net after a change, so both nets get
# wire loads from their pins. On placement, insert_buffer and remove_buffers
# estimate their nets themselves.
proc ::clock_pad_parasitics { nets } {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  ::load_new_nets $names
}

# A net whose whole subtree is early gets buffers in front of all its loads,
# one at a time, as high in the tree as possible: the large buffer above the
# leaves, the small one at them. Early registers beside later branches get a
# small buffer of their own, which is then padded further as a branch.
proc ::clock_pad { net floor latest } {
  set large [lindex $::env(CLOCK_PAD_BUFFERS) 0]
  set small [lindex $::env(CLOCK_PAD_BUFFERS) 1]
  for { set round 0 } { $round < $::env(CLOCK_PAD_LIMIT) } { incr round } {
    lassign [::clock_span $net] early late
    if { $early >= $floor || $late + $::env(CLOCK_PAD_STEP_NS) > $latest } {
      break
    }
    set loads [::clock_loads $net]
    set master $large
    foreach iterm $loads {
      if { [::clock_sink $iterm] } {
        set master $small
      }
    }
    set padded [::clock_pad_loads $net $loads $master $latest]
    if { $padded == "NULL" } {
      break
    }
    set net $padded
  }

  set early_sinks {}
  foreach iterm [::clock_loads $net] {
    if { [::clock_sink $iterm] && [::clock_arrival $iterm] < $floor } {
      lappend early_sinks $iterm
    }
  }
  if { [llength $early_sinks] > 0 && [llength $early_sinks] < [llength [::clock_loads $net]] } {
    ::clock_pad_loads $net $early_sinks $small $latest
  }

  foreach iterm [::clock_loads $net] {
    set child [::clock_child $iterm]
    if { $child != "NULL" } {
      ::clock_pad $child $floor $latest
    }
  }
}

# Tree below the last trunk buffer
# The sample and SPI trees behind their muxes are left alone.
set stage 0
while { [$block findInst "clock_trunk_[expr { $stage + 1 }]"] != "NULL" } {
  incr stage
}
set tap_net [[[$block findInst clock_trunk_$stage] findITerm X] getNet]

lassign [::clock_span $tap_net] early latest
set floor [expr { $latest - $target }]
utl::report [format "Clock balance: arrivals %.3f to %.3f ns, padding below %.3f ns" $early $latest $floor]

set ::clock_pad_count 0
::clock_pad $tap_net $floor $latest

lassign [::clock_span $tap_net] early late
utl::report [format "Clock balance: %d buffers, arrivals %.3f to %.3f ns" $::clock_pad_count $early $late]
