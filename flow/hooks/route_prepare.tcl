# Before global routing: layer capacity and antenna diodes at the SRAMs.

# Layer capacity
# Crowding Metal2 slows detailed routing most, so the global router leaves
# more of it and of Metal3 free than of the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM diodes
# The SRAM abstracts carry no antenna areas, so neither the router nor
# check_antennas sees the gates behind their inputs, nor the missing driver
# diffusion on their outputs. Every SRAM input gets a diode in front of its
# pin, and every gate that an SRAM output drives gets one beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc ::add_diode { block diode net x y index } {
  set inst [odb::dbInst_create $block $diode "sram_antenna_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }

  # The pin face is clear of the keep-out by one row.
  set face [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] <= [$face xMin] && [$box xMax] >= [$face xMax]
         && [$box yMin] <= [$face yMin] && [$box yMax] >= [$face yMax] } {
      set face $box
    }
  }
  set macro_box [$inst getBBox]
  set middle [expr { ([$macro_box yMin] + [$macro_box yMax]) / 2 }]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    if { [$iterm isInputSignal] } {
      if { [$pin yMin] < $middle } {
        set y [expr { [$face yMin] - $row_height }]
      } else {
        set y [expr { [$face yMax] }]
      }
      ::add_diode $block $diode $net $x $y $count
      incr count
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink getInst] != $inst && [$sink isInputSignal] } {
          lassign [[$sink getInst] getLocation] x y
          ::add_diode $block $diode $net $x $y $count
          incr count
        }
      }
    }
  }
}
utl::report "SRAM diodes: $count"

global_connect
detailed_placement
check_placement -verbose
