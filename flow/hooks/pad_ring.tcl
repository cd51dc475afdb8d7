# Pad ring: 49 pads in the planned order, corners, I/O fillers and bond pads.

set block [ord::get_db_block]

# Supply pins of the ring
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Planned order
# Signal pads are named by their port, supply pads by instance. South and
# north run west to east, east and west south to north.
set sides {
  IO_SOUTH {clk_core rst_n u_iovss_south u_vdd_south test_mode scan_en scan_in[0] scan_in[1] u_vss_south scan_in[2] scan_in[3] u_iovdd_south}
  IO_EAST {scan_out[0] scan_out[1] u_vdd_east scan_out[2] scan_out[3] u_iovss_east_0 mbist_en u_vss_east mbist_done mbist_fail u_iovdd_east u_iovss_east_1}
  IO_NORTH {u_iovdd_north_0 u_vss_north_0 spi_sck spi_cs_n u_vdd_north_0 spi_mosi spi_miso u_iovss_north irq frame_pulse u_vdd_north_1 u_vss_north_1 u_iovdd_north_1}
  IO_WEST {smp_i[0] smp_i[1] smp_i[2] smp_i[3] smp_clk smp_q[0] smp_q[1] smp_q[2] smp_q[3] u_vss_west u_vdd_west u_iovss_west}
}

proc pad_instance { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 901 "No port or pad instance named $name"
    }
    return $inst
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match "PAD*" [[[$iterm getInst] getMaster] getType]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 902 "Port $name reaches no pad"
}

dict for {row names} $sides {
  set pads {}
  foreach name $names {
    lappend pads [[pad_instance $block $name] getName]
  }
  place_pads -row $row {*}$pads
}

# Corners and fillers
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Abutting pads
# The kit's supply pads break its rules where they abut another pad, so every
# pad must keep a filler on both sides.
set pads {}
foreach inst [$block getInsts] {
  if { [string match "sg13g2_IOPad*" [[$inst getMaster] getName]] } {
    lappend pads $inst
  }
}
foreach first $pads {
  set box [$first getBBox]
  foreach second $pads {
    set other [$second getBBox]
    if { $first != $second && [$box xMin] <= [$other xMax] && [$other xMin] <= [$box xMax]
         && [$box yMin] <= [$other yMax] && [$other yMin] <= [$box yMax] } {
      utl::error FLW 903 "Pads [$first getName] and [$second getName] abut"
    }
  }
}

# Bond pads
set offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset $offset [lmap inst $pads { $inst getName }]

# Signal port pins
# place_bondpad leaves every port on its bond pad in TopMetal2, above the top
# signal layer. Signal ports move to the pad pin of their I/O cell, which
# spans the same outer edge on every layer from Metal2 up. Supply ports stay.
set pin_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set box [[[pad_instance $block [$bterm getName]] findITerm pad] getBBox]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}

remove_io_rows
