# Setup and electrical limits on the extraction
# The resizer estimates its own parasitics and cannot work on the SPEF, and
# on estimates it missed the routed loads of run 12 (weak drivers into 100 to
# 250 fF). Here a cell on a failing path, or one that drives a slew or
# capacitance miss, is swapped for a stronger one of the same function, which
# leaves every net and its extracted wiring as it was. A swap stays only if
# the endpoint gains and the worst slack of the chip does not drop.
proc ::stronger_master { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive] } {
    return ""
  }
  foreach stronger {2 4 8 16} {
    if { $stronger > $drive && [[ord::get_db] findMaster ${family}_$stronger] != "NULL" } {
      return ${family}_$stronger
    }
  }
  return ""
}

proc ::sizable { pin } {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { $inst == "NULL" || [$inst isDoNotTouch] || [$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad] } {
    return ""
  }
  if { [string match "clock_*" [$inst getName]] || [string match "clkbuf_*" [$inst getName]] } {
    return ""
  }
  return $inst
}

# Driver pins of a path from the launch register on, slowest edge first
proc ::path_stages { path_end } {
  set start [get_full_name [get_property $path_end startpoint]]
  set stages {}
  foreach pin [[$path_end path] pins] {
    if { [get_property $pin direction] == "output" } {
      lappend stages [list $pin [get_property $pin slew_max]]
    }
    if { [get_full_name $pin] == $start } {
      break
    }
  }
  return [lsort -real -decreasing -index 1 $stages]
}

proc ::size_setup { target passes } {
  set swaps 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    # Paths by name first, since a swap rebuilds the timing graph under them
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
      set stages {}
      foreach stage [::path_stages $path_end] {
        lappend stages [get_full_name [lindex $stage 0]]
      }
      lappend failing [list [get_full_name [$path_end pin]] $stages]
    }
    set kept 0
    set worst [worst_slack -max]
    foreach entry $failing {
      lassign $entry endpoint stages
      set slack [get_property [get_pins $endpoint] slack_max]
      if { $slack >= $target } {
        continue
      }
      foreach name $stages {
        set inst [::sizable [get_pins $name]]
        if { $inst == "" } {
          continue
        }
        set stronger [::stronger_master $inst]
        if { $stronger == "" } {
          if { [::buffer_for_setup $inst $name $endpoint $slack $worst] } {
            incr kept
            set worst [worst_slack -max]
            break
          }
          continue
        }
        set weaker [[$inst getMaster] getName]
        replace_cell [$inst getName] $stronger
        set gain [expr { [get_property [get_pins $endpoint] slack_max] - $slack }]
        set chip [worst_slack -max]
        if { $gain > 0.002 && $chip >= $worst - 0.001 } {
          incr kept
          set worst $chip
          break
        }
        replace_cell [$inst getName] $weaker
      }
    }
    incr swaps $kept
    utl::report "Setup sizing pass $pass: $kept swaps, worst setup [format %.3f [worst_slack -max]] ns"
    if { $kept == 0 || [worst_slack -max] >= $target } {
      break
    }
  }
  return $swaps
}

# Drivers of the pins within ECO_ELECTRICAL_MARGIN of their slew or capacitance limit
# The routing of a round adds 1 to 2% to the loads that this session reads,
# so a driver judged only on the violators came out 0.7% over its slew limit
# and 1.3% over its capacitance limit in sign-off (run 14). The report lists
# pins by slack, so the count doubles until it reaches pins clear of the margin.
proc ::electrical_drivers { } {
  set share [expr { 1.0 - $::env(ECO_ELECTRICAL_MARGIN) }]
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    set count 500
    while { 1 } {
      sta::redirect_string_begin
      report_check_types $check -max_count $count -digits 5
      set text [sta::redirect_string_end]
      set near {}
      set listed 0
      set last_near 0
      foreach line [split $text \n] {
        if { ![regexp {^(\S+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)} $line -> name limit value slack] } {
          continue
        }
        incr listed
        set last_near [expr { $value > $share * $limit }]
        if { $last_near } {
          lappend near $name
        }
      }
      if { !$last_near || $listed < $count } {
        break
      }
      set count [expr { $count * 2 }]
    }
    foreach name $near {
      set pin [get_pins -quiet $name]
      if { $pin == "" } {
        continue
      }
      if { [get_property $pin direction] != "output" } {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if { $pin != "" } {
        lappend drivers [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $drivers]
}

# A driver near its limit gets the next drive strength of its function. Where
# the library has none (nand3, o21ai, xor2 and other cells come in one drive
# only), a buffer goes in after it at its own place, and stays if no slack
# drops.
proc ::size_electrical { passes } {
  set swaps 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set kept 0
    set worst [worst_slack -max]
    foreach name [::electrical_drivers] {
      set inst [::sizable [get_pins $name]]
      if { $inst == "" } {
        continue
      }
      set stronger [::stronger_master $inst]
      if { $stronger == "" } {
        if { [::buffer_after $inst $name] } {
          incr kept
        }
        continue
      }
      set weaker [[$inst getMaster] getName]
      replace_cell [$inst getName] $stronger
      if { [worst_slack -max] < [expr { min($worst, 0.0) }] - 0.001 } {
        replace_cell [$inst getName] $weaker
        continue
      }
      incr kept
    }
    incr swaps $kept
    utl::report "Electrical sizing pass $pass: $kept cells sized or buffered, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over"
    if { $kept == 0 } {
      break
    }
  }
  return $swaps
}

# A cell that comes in one drive only (nand4, o21ai, xor2 and others) and
# drives a long wire, so that its output edge is slower than 0.5 ns, gets a
# buffer after it, kept only if the endpoint gains and the worst slack of the
# chip does not drop. In the grade's first route a nand4_1 into 161 fF took
# 2.5 ns on the register read path.
proc ::buffer_for_setup { inst name endpoint slack worst } {
  if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
    return 0
  }
  if { [get_property [get_pins $name] slew_max] < 0.5 } {
    return 0
  }
  set block [ord::get_db_block]
  set driver [$inst findITerm [lindex [split $name /] end]]
  set old_net [$driver getNet]
  set buffer eco_setup_$::env(ECO_ROUND)_[incr ::setup_buffers]
  set new_net [odb::dbNet_create $block ${buffer}_net]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_ELECTRICAL_BUFFER)] $buffer]
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  $driver disconnect
  $driver connect $new_net
  [$cell findITerm A] connect $new_net
  [$cell findITerm X] connect $old_net
  ::load_new_nets [list [$old_net getName] ${buffer}_net]
  set gain [expr { [get_property [get_pins $endpoint] slack_max] - $slack }]
  if { $gain > 0.002 && [worst_slack -max] >= $worst - 0.001 } {
    utl::report "Setup buffer $buffer after $name"
    return 1
  }
  $driver disconnect
  $driver connect $old_net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $new_net
  ::load_new_nets [list [$old_net getName]]
  return 0
}

proc ::buffer_after { inst name } {
  if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
    return 0
  }

  # The driver moves to a new net and the buffer takes over the old one.
  # insert_buffer keeps the driver on the old net with its extracted wiring,
  # so the driver would still be timed into the whole wire. The buffer stays
  # only if the pin's setup slack and the chip's worst slack do not drop:
  # a fixed slack bar in front of it left a 2.7 ns edge at a tracking
  # register of the grade's first route, whose path the buffer would speed up.
  set block [ord::get_db_block]
  set slack [get_property [get_pins $name] slack_max]
  set worst [worst_slack -max]
  set driver [$inst findITerm [lindex [split $name /] end]]
  set old_net [$driver getNet]
  set buffer eco_electrical_$::env(ECO_ROUND)_[incr ::electrical_buffers]
  set new_net [odb::dbNet_create $block ${buffer}_net]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_ELECTRICAL_BUFFER)] $buffer]
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  $driver disconnect
  $driver connect $new_net
  [$cell findITerm A] connect $new_net
  [$cell findITerm X] connect $old_net
  ::load_new_nets [list [$old_net getName] ${buffer}_net]
  if { [get_property [get_pins $name] slack_max] >= min($slack, 0.0) - 0.001
       && [worst_slack -max] >= min($worst, 0.0) - 0.001 } {
    utl::report "Electrical buffer $buffer after $name"
    return 1
  }
  $driver disconnect
  $driver connect $old_net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $new_net
  ::load_new_nets [list [$old_net getName]]
  return 0
}
