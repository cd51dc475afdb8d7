# Timing through the clear pins of CONTROL.capture_reset and datapath_reset.
# A reset that clears registers at once can feed clk_core registers that it
# leaves alone. Static timing follows a clear pin to the register's output
# only with preset and clear arcs enabled, which the sign-off command does not
# do, so the paths are timed here in one mode at the slow and fast corners. A
# reset that reaches no clear pin has no such path, which is reported as such.
# openroad -exit -no_init scripts/clear_paths.tcl, with ODB, MODE (func, shift
# or mbist) and CORE_PERIOD_NS in the environment, and optionally SPEF: a
# nominal extraction to read, or to write if it does not exist yet.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set mode $::env(MODE)

# Clear-to-output arcs
# They must be enabled before the first timing update.
set sta_preset_clear_arcs_enabled 1

# Libraries
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $srams/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $srams/${macro}_fast_1p32V_m55C.lib
}

# Design and mode
read_db $::env(ODB)
read_sdc constraints/$mode.sdc

# Clocks and parasitics
# A database with its clock tree is timed on the tree, and one without it on
# ideal clocks. Wires are extracted on a routed database at each corner's RC,
# as clock_report.tcl does, and estimated from placement before routing.
source flow/hooks/rc_corners.tcl
set block [ord::get_db_block]
set tap [$block findNet clock_trunk_net_0]
if { $tap != "NULL" } {
  set_propagated_clock [all_clocks]
}
if { $tap != "NULL" && [$tap getWire] != "NULL" } {
  if { [info exists ::env(SPEF)] && [file exists $::env(SPEF)] } {
    set spef $::env(SPEF)
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    if { [info exists ::env(SPEF)] } {
      set spef $::env(SPEF)
    } else {
      close [file tempfile spef .spef]
    }
    write_spef $spef
  }
  read_spef_corners $spef
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# Start registers
# The capture reset bit clears the sample reset synchronizer through an AND
# gate. datapath_run drives synchronous resets only.
proc start_register { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 1 } {
    puts "FAIL [llength $found] registers match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

set starts [dict create \
  capture_reset [start_register {u_core.u_host.u_register_file.g_setting\\\[0\\\].value\\\[2\\\]$*}] \
  datapath_reset [start_register {u_core.u_clocks.datapath_run$*}]]

# Registers that each start clears
# The search runs forward through gates, and through a register only by way
# of its clear pin, as the reset synchronizers pass the capture reset on.
proc is_clear { iterm } {
  set name [[$iterm getMTerm] getName]
  return [expr { [$iterm isInputSignal] && ($name == "RESET_B" || $name == "SET_B") }]
}

proc is_register { inst } {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] } {
    return 1
  }
  return [expr { [$master findMTerm CLK] != "NULL" || [$master findMTerm GATE] != "NULL" }]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc cleared_registers { start } {
  set nets [output_nets [[ord::get_db_block] findInst $start]]
  set later {}
  set seen [dict create]
  set cleared [dict create]
  set entry {}
  set entry_level 1
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set name [$load getName]
      if { [dict exists $seen $name] } {
        continue
      }
      if { [is_clear $iterm] } {
        dict set seen $name 1
        dict set cleared $name "$name/[[$iterm getMTerm] getName]"
        if { $entry_level } {
          lappend entry [dict get $cleared $name]
        }
        lappend later {*}[output_nets $load]
      } elseif { ![is_register $load] } {
        dict set seen $name 1
        lappend nets {*}[output_nets $load]
      }
    }
    if { [llength $nets] == 0 } {
      set nets $later
      set later {}
      set entry_level 0
    }
  }
  return [list $cleared $entry]
}

# Paths of one start through its clear pins, the worst to each endpoint.
# Recovery and removal at the clear pins are sign-off's. A register that the
# reset clears is held while it asserts, so only data checks at registers and
# SRAM pins that the reset leaves alone are counted here.
proc data_ends { start clears cleared delay scene } {
  set ends {}
  set paths [find_timing_paths -from [get_cells $start] -through $clears -path_delay $delay -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach path $paths {
    if { [$path is_unconstrained] } {
      continue
    }
    set role [$path check_role]
    if { $role != "setup" && $role != "hold" } {
      continue
    }
    set pin [$path pin]
    if { ![$pin is_top_level_port] && [dict exists $cleared [[sta::sta_to_db_inst [$pin instance]] getName]] } {
      continue
    }

    # Both starts are clk_core registers. A clear that lands in smp_clk
    # registers (the FIFO entries and the ring's write port) asserts at any
    # phase of that clock by design, so only clk_core checks are counted.
    set clock [$path target_clk]
    if { $clock == "NULL" || [get_name $clock] != "clk_core" } {
      continue
    }
    lappend ends $path
  }
  return $ends
}

set failures 0
puts "clear paths, $mode, $source, core period $::env(CORE_PERIOD_NS) ns"
puts [format "%-15s %-6s %-5s %9s %10s  %s" reset corner check endpoints "slack (ns)" "worst endpoint"]
dict for {reset start} $starts {
  lassign [cleared_registers $start] cleared entry
  set names [dict values $cleared]
  if { [llength $names] == 0 } {
    puts [format "%-15s %s" $reset "none: reaches no clear pin, so every path from it is a data path"]
    continue
  }
  set clears {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if { $pin == "NULL" || $pin == "" } {
      puts "FAIL $reset: clear pin $name not found by timing"
      incr failures
      continue
    }
    lappend clears $pin
  }

  # A reset that case analysis holds at the first clear pins it reaches
  # cannot assert in this mode.
  set moving 0
  foreach name $entry {
    if { [sta::pin_sim_logic_value [sta::find_pin $name]] ni {0 1} } {
      incr moving
    }
  }
  if { $moving == 0 } {
    puts [format "%-15s %s" $reset "held: the first [llength $entry] clear pins it reaches are constant in $mode"]
    continue
  }

  foreach scene {slow fast} {
    foreach delay {max min} {
      set check [expr { $delay == "max" ? "setup" : "hold" }]
      set ends [data_ends $start $clears $cleared $delay $scene]
      if { [llength $ends] == 0 } {
        puts "FAIL $reset: $moving clear pins can move in $mode, but no $check path through them at $scene"
        incr failures
        continue
      }
      set worst [lindex $ends 0]
      foreach path $ends {
        if { [$path slack] < [$worst slack] } {
          set worst $path
        }
      }
      set slack [expr { [$worst slack] * 1e9 }]
      puts [format "%-15s %-6s %-5s %9d %10.3f  %s" $reset $scene $check [llength $ends] $slack [get_full_name [$worst pin]]]
      if { $slack < 0 } {
        puts "FAIL $reset: $check slack [format %.3f $slack] ns at $scene"
        sta::report_path_end $worst
        incr failures
      }
    }
  }
}

if { $failures > 0 } {
  exit 1
}
puts "PASS clear paths in $mode"
