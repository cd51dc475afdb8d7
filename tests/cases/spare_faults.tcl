# A bad input that scripts/spare_distance.py must reject: a placed database
# from which every spare group within 400 um of the core centre is removed,
# leaving the flops there more than 300 um from the nearest group.
#
#   CASE_ODB=build/route/.../3_place.odb CASE_DIR=build/route/cases \
#     openroad -exit -no_init tests/cases/spare_faults.tcl
#   openroad -python -no_init scripts/spare_distance.py build/route/cases/few_spares.odb

set out $::env(CASE_DIR)
file mkdir $out

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set radius [ord::microns_to_dbu 400.0]
set removed 0
foreach inst [$block getInsts] {
  if { ![string match "spare_*" [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { abs($x - $centre_x) < $radius && abs($y - $centre_y) < $radius } {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::report "Removed $removed spare cells"
write_db [file join $out few_spares.odb]
