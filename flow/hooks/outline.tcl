# Die and core outline, derived from the planned areas.

set block [ord::get_db_block]

# SRAM area
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set macro_area [expr { $macro_area + $width * $height }]
  }
}

# Core side at the planned utilization
set planned_area [expr { $macro_area + $::env(LOGIC_AREA_UM2) }]
set core_side [expr { sqrt($planned_area / ($::env(PLANNED_UTILIZATION) / 100.0)) }]

# Die side
# The pad row starts behind the bond pad and the seal ring, and the core ring
# with its clearance lies between the pad row and the core. The core side is a
# whole number of 30.24 um steps, the least common multiple of the 0.48 um site
# and the 3.78 um row, so both core corners sit on the row and site grid. The
# die side is rounded up to 10 um, which keeps it on the 1 um pad site grid.
set ring_depth [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) + $::env(CORE_RING_MARGIN) }]
set lattice 30.24
set core_side [expr { $lattice * ceil($core_side / $lattice) }]
set core_low [expr { $lattice * ceil($ring_depth / $lattice) }]
set die_side [expr { 10.0 * ceil((2.0 * $core_low + $core_side) / 10.0) }]

set core_high [expr { $core_low + $core_side }]
set ::env(DIE_AREA) "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$core_low $core_low $core_high $core_high"
utl::report [format "Outline: SRAMs %.0f um2, logic %.0f um2, core side %.2f um, die side %.0f um" \
  $macro_area $::env(LOGIC_AREA_UM2) $core_side $die_side]
