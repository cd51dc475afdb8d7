# Bad inputs that scripts/check_floorplan.py must reject: a placed database
# with one capture SRAM turned by 90 degrees, and flow settings whose top
# signal layer is TopMetal1.
#
#   CASE_ODB=build/linden_rbb/.../3_3_place_gp.odb CASE_DIR=build/cases \
#     openroad -exit -no_init tests/cases/floorplan_faults.tcl

set out $::env(CASE_DIR)
file mkdir $out

# Rotated SRAM
read_db $::env(CASE_ODB)
set inst [[ord::get_db_block] findInst u_core.u_capture.u_bank1.u_macro]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
write_db [file join $out rotated_sram.odb]

# Top layer above Metal5
set source [open flow/config.mk]
set settings [read $source]
close $source
regsub -line {^export MAX_ROUTING_LAYER = .*$} $settings {export MAX_ROUTING_LAYER = TopMetal1} settings
set target [open [file join $out wrong_top_layer.mk] w]
puts -nonewline $target $settings
close $target
