# Clock nets whose sinks see a slow edge get a larger driver or a buffer by the sinks.

# The tree builder leaves some leaves driving registers across an SRAM, and
# the slew at those clock pins breaks the limit at the typical corner. Every
# net of the three trees is checked at the slow corner against a limit that
# keeps the typical corner under its own. A buffer or inverter is sized up
# first. After that each slow load that lies far from the driver gets a
# buffer of its own halfway along, which splits the long wire. A driver that
# is no buffer (a pad, a clock gate or a mux) and has only near loads gets one
# buffer beside it for all of them.
set limit $::env(CLOCK_SLEW_LIMIT_NS)
set sizes {1 2 4 8 16}

proc ::slew_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ::slew_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::slew_worst { net } {
  set worst 0.0
  foreach iterm [::clock_loads $net] {
    set pin [::slew_pin $iterm]
    set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  return $worst
}

# Clock nets
source [file join [file dirname [info script]] clock_nets.tcl]

# Repair
# Buffer names count on from an earlier pass.
set resized 0
set inserted 0
if { ![info exists ::clock_slew_count] } {
  set ::clock_slew_count 0
}
set split [ord::microns_to_dbu $::env(CLOCK_SLEW_SPLIT_UM)]

proc ::slew_buffer { net loads x y } {
  set pins {}
  foreach iterm $loads {
    lappend pins [::slew_pin $iterm]
  }
  set name clock_slew_$::clock_slew_count
  incr ::clock_slew_count
  insert_buffer -buffer_cell $::env(CLOCK_SLEW_BUFFER) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
}

foreach net $clock_nets {
  set driver [$net getFirstDriverInst]
  if { $driver == "NULL" || [::slew_worst $net] <= $limit } {
    continue
  }

  # Larger driver
  set master_name [[$driver getMaster] getName]
  while { [regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master_name -> stem size] && $size < [lindex $sizes end]
          && [::slew_worst $net] > $limit } {
    set master_name "$stem[lindex $sizes [expr { [lsearch $sizes $size] + 1 }]]"
    $driver swapMaster [[ord::get_db] findMaster $master_name]
    incr resized
  }
  if { [::slew_worst $net] <= $limit } {
    continue
  }

  # Far loads
  # On the routed chip (CLOCK_SLEW_ROUTED set by the ECO) only clock pins of
  # registers, clock gates and SRAMs count, as in sign-off, and the buffer
  # goes beside its load. Halfway points between the capture channels fall on
  # the SRAM keep-outs, and in run 13's ECO the legalizer moved such buffers
  # back to the driver's channel, where each new net detoured round two SRAMs
  # and made the sample tree up to 1.3 ns late.
  set routed [expr { [info exists ::env(CLOCK_SLEW_ROUTED)] && $::env(CLOCK_SLEW_ROUTED) }]
  lassign [::slew_centre [$net getFirstOutput]] driver_x driver_y
  set near {}
  foreach iterm [::clock_loads $net] {
    set pin [::slew_pin $iterm]
    if { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $limit } {
      continue
    }
    if { $routed && [regexp {^sg13g2_(buf|inv|mux2)_} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [::slew_centre $iterm] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $split } {
      if { $routed } {
        ::slew_buffer $net [list $iterm] $x $y
      } else {
        ::slew_buffer $net [list $iterm] [expr { ($x + $driver_x) / 2 }] [expr { ($y + $driver_y) / 2 }]
      }
      incr inserted
    } else {
      lappend near $iterm
    }
  }

  # Weak driver with near loads
  if { [llength $near] > 0 && ![string match "sg13g2_buf_*" $master_name] && ![string match "sg13g2_inv_*" $master_name] } {
    ::slew_buffer $net [::clock_loads $net] $driver_x $driver_y
    incr inserted
  }
}
utl::report "Clock slew: [llength $clock_nets] nets, $resized drivers sized up, $inserted buffers added"
