# After global placement: the scan chains, then the checks that stop the flow.

source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]

# Supply pins
# Buffers from timing-driven placement come without supply connections.
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $loose] > 0 } {
  utl::error FLW 941 "[llength $loose] supply pins on no net, such as [lindex $loose 0]"
}

# Supply grid
# Standard cells are not on their rows before legalization, so the grid is
# checked as at floorplanning, and the SRAMs from the full report.
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net -floorplanning
}
foreach net {VDD VSS} {
  set report [file join $::env(REPORTS_DIR) "grid_[string tolower $net].rpt"]
  file delete $report
  if { ![catch { check_power_grid -net $net -error_file $report }] || ![file exists $report] } {
    continue
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string first "inst:[$inst getName]\n" $text] >= 0 } {
      utl::error FLW 942 "[$inst getName] does not reach the $net grid"
    }
  }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 943 "$name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    utl::error FLW 944 "$name is off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    utl::error FLW 945 "$name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 946 "$name overlaps [$other getName]"
    }
  }
}
utl::report "Checked the supply pins, the grid and [llength $macros] SRAMs"
