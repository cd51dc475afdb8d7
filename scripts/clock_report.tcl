# Core clock insertion delay from the pad and skew at the slow and fast corners.
# Insertion is the latest arrival at a clk_core register or SRAM clock pin, skew
# the spread between the earliest and the latest.
# openroad -exit -no_init scripts/clock_report.tcl, with ODB in the environment and optionally
# SDC (constraints/func.sdc), INSERTION_LIMIT_NS (3.5) and SKEW_LIMIT_NS (0.6).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sdc [expr { [info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc" }]
set insertion_limit [expr { [info exists ::env(INSERTION_LIMIT_NS)] ? $::env(INSERTION_LIMIT_NS) : 3.5 }]
set skew_limit [expr { [info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.6 }]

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

# Design
read_db $::env(ODB)
read_sdc $sdc
set_propagated_clock [all_clocks]

# The tree is judged at each corner's own delays. The 5% derate for on-chip
# variation belongs to the path timing and would count twice here.
unset_timing_derate

# Parasitics
# Extracted from the wires on a routed database, estimated from placement
# before that.
set tap [[ord::get_db_block] findNet clock_trunk_net_0]
if { $tap == "NULL" } {
  puts "FAIL no clock trunk in $::env(ODB)"
  exit 1
}
# Each corner reads the wires at its own RC corner, as sign-off does.
source flow/hooks/rc_corners.tcl
if { [$tap getWire] != "NULL" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef_corners $spef
  file delete $spef {*}[glob -nocomplain [file rootname $spef].*.spef]
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# Latency of the rising edge at every clk_core register
proc rise_latency { scene } {
  sta::redirect_string_begin
  report_clock_latency -clocks clk_core -scenes $scene -digits 3
  set text [sta::redirect_string_end]
  set section [string range $text [string first "rise -> rise" $text] end]
  if { ![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n\s*(-?[0-9.]+)\s+skew} $section -> low high skew] } {
    puts "FAIL no latency for clk_core at $scene in:\n$text"
    exit 1
  }
  return [list $low $high $skew]
}

set failures 0
puts "clk_core, $source, $sdc"
puts [format "%-6s %10s %10s %10s" corner "min (ns)" "max (ns)" "skew (ns)"]
foreach scene {slow fast} {
  lassign [rise_latency $scene] low high skew
  puts [format "%-6s %10.3f %10.3f %10.3f" $scene $low $high $skew]
  if { $high > $insertion_limit } {
    puts "FAIL insertion delay $high ns at $scene above $insertion_limit ns"
    incr failures
  }
  if { $skew > $skew_limit } {
    puts "FAIL skew $skew ns at $scene above $skew_limit ns"
    incr failures
  }
}
if { $failures > 0 } {
  exit 1
}
puts "PASS clock tree, insertion at most $insertion_limit ns, skew at most $skew_limit ns"
