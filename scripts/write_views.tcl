# Hand-off views of the final database.
# openroad -exit -no_init scripts/write_views.tcl, from the repository, with VIEW_STEP
# (abstract, slow, typ or fast), VIEW_ODB, VIEW_SPEF (this corner's file, or none) and VIEW_DIR
# in the environment.

set step $::env(VIEW_STEP)
set views $::env(VIEW_DIR)

# Constraints of one mode with the files it sources written in place, and
# the level's core period written as a number
proc expand_sdc { path } {
  set channel [open $path]
  set text ""
  foreach line [split [read -nonewline $channel] "\n"] {
    if { [regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] } {
      append text [expand_sdc $sourced]
    } elseif { [string first {$::env(CORE_PERIOD_NS)} $line] >= 0 } {
      append text [string map [list {$::env(CORE_PERIOD_NS)} $::env(CORE_PERIOD_NS)] $line] "\n"
    } else {
      append text $line "\n"
    }
  }
  close $channel
  return $text
}

if { $step == "abstract" } {
  read_db $::env(VIEW_ODB)
  set block [ord::get_db_block]

  # Netlists
  # Bond pads have no Verilog model, so both netlists leave them out.
  set bond_masters {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "COVER" } {
      lappend bond_masters [[$inst getMaster] getName]
    }
  }
  set bond_masters [lsort -unique $bond_masters]
  write_verilog -remove_cells $bond_masters $views/linden_rbb.v
  write_verilog -include_pwr_gnd -remove_cells $bond_masters $views/linden_rbb_pg.v

  # Constraints of each mode
  foreach mode {func shift mbist} {
    set channel [open $views/linden_rbb_$mode.sdc w]
    puts -nonewline $channel [expand_sdc constraints/$mode.sdc]
    close $channel
  }

  # Ports on the bond pads
  # The floorplan leaves each signal port on the Metal5 pin of its pad cell,
  # inside the pad ring, so the abstract would offer no pin that can be bonded.
  # Every port gets the TopMetal2 face of each bond pad on its net instead. The
  # change stays in this session.
  set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
  set bond_pads 0
  foreach bterm [$block getBTerms] {
    set faces {}
    foreach iterm [[$bterm getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] getType] == "COVER" } {
        lappend faces [$iterm getBBox]
      }
    }
    if { [llength $faces] == 0 } {
      utl::error FLW 911 "Port [$bterm getName] reaches no bond pad"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach box $faces {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $bond_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr bond_pads
    }
  }
  utl::report "Abstract: [llength [$block getBTerms]] ports on $bond_pads bond pads"
  write_abstract_lef $views/linden_rbb.lef
  exit
}

# Timing model of one corner
# Only this corner's Liberty is loaded. With both corners in one session the
# fast model came out with nearly the slow delays (smp_clk to frame_pulse
# 12.0 ns against 6.0 ns when loaded alone), which would hide hold misses.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch $step {
  slow {
    read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/sg13g2_io_slow_1p08V_3p0V_125C.lib
    set sram_corner slow_1p08V_125C
  }
  typ {
    read_liberty $platform/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $platform/sg13g2_io_typ_1p2V_3p3V_25C.lib
    set sram_corner typ_1p20V_25C
  }
  fast {
    read_liberty $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $platform/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    set sram_corner fast_1p32V_m55C
  }
  default {
    utl::error FLW 912 "Unknown view step $step"
  }
}
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $srams/${macro}_$sram_corner.lib
}

read_db $::env(VIEW_ODB)
read_sdc $views/linden_rbb_func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# VIEW_SPEF=none estimates them from placement, for trying the views on a
# database that is not routed.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { $::env(VIEW_SPEF) == "none" } {
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_SPEF)
}

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name linden_rbb_$step -cell_name linden_rbb $views/linden_rbb_$step.lib
