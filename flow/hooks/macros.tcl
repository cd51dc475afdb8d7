# SRAM placement along the data flow.

set block [ord::get_db_block]
set core [ord::get_db_core]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set channel_halo $::env(CAPTURE_CHANNEL_HALO)

proc find_macros { block master_name pattern count } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 921 "Expected $count $master_name matching $pattern, found [llength $found]"
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc size_of { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Places the macro with its bounding box at (x, y) and records its halo, given
# as left, bottom, right and top widths, for halos.tcl. Every SRAM has its
# signal pins on the bottom edge of its LEF, so MX turns them up and R0 leaves
# them down. The SRAMs are never rotated.
proc place_sram { inst x y orient halos } {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  set dx [expr { [ord::microns_to_dbu $x] - [$box xMin] }]
  set dy [expr { [ord::microns_to_dbu $y] - [$box yMin] }]
  $inst setLocation [expr { [lindex [$inst getLocation] 0] + $dx }] [expr { [lindex [$inst getLocation] 1] + $dy }]
  $inst setPlacementStatus FIRM
  odb::dbStringProperty_create $inst halo $halos
  utl::report [format "Macro %s %s at %.2f %.2f, halo %s" [$inst getName] $orient $x $y $halos]
}

# Capture column
# Two face-to-face pairs on the west edge above the clock corridor. The lower
# SRAM of a pair faces up and the upper one down, across a channel that holds
# the write logic, the DOUT registers and the BIST collars of both.
set corridor_height 340.0
set channel 140.0
set capture [find_macros $block RM_IHPSG13_2P_512x32_c2_bm_bist {u_core.u_capture.u_bank*.u_macro} 4]
lassign [size_of [lindex $capture 0]] capture_width capture_height
set y [expr { $core_y0 + $corridor_height + $halo }]
foreach {lower upper} $capture {
  place_sram $lower $core_x0 $y MX [list 0 $halo $halo $channel_halo]
  set y [expr { $y + $capture_height + $channel }]
  place_sram $upper $core_x0 $y R0 [list 0 $channel_halo $halo $halo]
  set y [expr { $y + $capture_height + 2 * $halo }]
}

# Accumulator SRAMs
# Flush with the south edge and the east edge, pins up towards the
# correlator lanes. They stay east of the clock corridor.
set bins [find_macros $block RM_IHPSG13_1P_512x32_c2_bm_bist {u_core.u_search.u_accumulate.u_bins_*.u_macro} 2]
lassign [size_of [lindex $bins 0]] bins_width bins_height
set x [expr { $core_x1 - $bins_width }]
foreach inst [lreverse $bins] {
  place_sram $inst $x $core_y0 MX [list $halo 0 $halo $halo]
  set x [expr { $x - $bins_width - 2 * $halo }]
}

# Frame buffer SRAMs
# Flush with the north edge on the east half, pins down towards the frame unit
# and the SPI pads.
set frames [find_macros $block RM_IHPSG13_1P_256x32_c2_bm_bist {u_core.u_frame.u_bank*.u_macro} 2]
lassign [size_of [lindex $frames 0]] frame_width frame_height
set x [expr { $core_x1 - $frame_width }]
foreach inst [lreverse $frames] {
  place_sram $inst $x [expr { $core_y1 - $frame_height }] R0 [list $halo $halo $halo 0]
  set x [expr { $x - $frame_width - 2 * $halo }]
}
