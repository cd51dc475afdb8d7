# SRAM halos as placement blockages.

# rtl_macro_placer runs between macros.tcl and this hook even with every SRAM
# fixed, and it counts a blockage as well as the macro under it, so the halos
# recorded by macros.tcl are only laid down here.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set property [odb::dbStringProperty_find $inst halo]
  if { $property == "NULL" } {
    utl::error FLW 925 "[$inst getName] has no halo from macros.tcl"
  }
  lassign [$property getValue] left bottom right top
  set box [$inst getBBox]
  set x0 [expr { max([$box xMin] - [ord::microns_to_dbu $left], [$core xMin]) }]
  set y0 [expr { max([$box yMin] - [ord::microns_to_dbu $bottom], [$core yMin]) }]
  set x1 [expr { min([$box xMax] + [ord::microns_to_dbu $right], [$core xMax]) }]
  set y1 [expr { min([$box yMax] + [ord::microns_to_dbu $top], [$core yMax]) }]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
