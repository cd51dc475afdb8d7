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

# Drivers of the pins over their slew or capacitance limit
proc ::electrical_drivers { } {
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if { ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] } {
        continue
      }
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
    utl::report "Electrical sizing pass $pass: $kept swaps, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over"
    if { $kept == 0 } {
      break
    }
  }
  return $swaps
}
