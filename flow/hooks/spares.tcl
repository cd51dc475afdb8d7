# Spare groups on a grid over the core, before legalization.

set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH_UM)]

# Group contents
# Two scan flops on the core clock, so that an ECO can use them without a new
# clock branch, and eight gates that cover the usual repairs. Inputs are tied
# low, resets high.
set spare_flop sg13g2_sdfrbpq_1
set spare_gates {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_2
                 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1}
set tie_fanout 7

# Core clock net
set clock_net ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if { [string match "PAD*" [[[$iterm getInst] getMaster] getType]] } {
    set clock_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if { $clock_net == "" || $clock_net == "NULL" } {
  utl::error FLW 951 "clk_core reaches no pad output"
}

# Keep-outs
# SRAMs and their halos are laid down as placement blockages.
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend keepouts [$inst getBBox]
  }
}

proc ::spare_blocked { keepouts x y } {
  foreach box $keepouts {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return $box
    }
  }
  return ""
}

# A node on a keep-out moves to the nearest free point just outside one of
# its edges.
proc ::spare_site { keepouts core x y } {
  set box [::spare_blocked $keepouts $x $y]
  if { $box == "" } {
    return [list $x $y]
  }
  set margin [ord::microns_to_dbu 20.0]
  set best ""
  set best_distance 0
  foreach candidate [list \
      [list [expr { [$box xMin] - $margin }] $y] [list [expr { [$box xMax] + $margin }] $y] \
      [list $x [expr { [$box yMin] - $margin }]] [list $x [expr { [$box yMax] + $margin }]]] {
    lassign $candidate cx cy
    if { $cx < [$core xMin] + $margin || $cx > [$core xMax] - $margin
         || $cy < [$core yMin] + $margin || $cy > [$core yMax] - $margin } {
      continue
    }
    if { [::spare_blocked $keepouts $cx $cy] != "" } {
      continue
    }
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc ::spare_tie { block name master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  $inst setDoNotTouch 1
  return [list $inst $net]
}

# Grid
set columns [expr { int(ceil(double([$core dx]) / $pitch)) }]
set rows [expr { int(ceil(double([$core dy]) / $pitch)) }]
set step_x [expr { double([$core dx]) / $columns }]
set step_y [expr { double([$core dy]) / $rows }]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set groups 0

for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set x [expr { round([$core xMin] + ($column + 0.5) * $step_x) }]
    set y [expr { round([$core yMin] + ($row + 0.5) * $step_y) }]
    set site [::spare_site $keepouts $core $x $y]
    if { $site == "" } {
      utl::warn FLW 952 "No free place for spare group $column,$row"
      continue
    }
    lassign $site x y
    set prefix "spare_${column}_${row}"

    # Cells, two rows of a cluster centred on the node
    set members {}
    foreach master_name [list $spare_flop $spare_flop {*}$spare_gates] {
      set name "${prefix}_[string map {sg13g2_ {}} $master_name]"
      if { $master_name == $spare_flop } {
        set name "${prefix}_flop[llength $members]"
      }
      lappend members [odb::dbInst_create $block [$db findMaster $master_name] $name]
    }
    set start [expr { $x - [ord::microns_to_dbu 20.0] }]
    set cursor [list $start $start]
    for { set index 0 } { $index < [llength $members] } { incr index } {
      set inst [lindex $members $index]
      set line [expr { $index % 2 }]
      set left [lindex $cursor $line]
      $inst setLocation $left [expr { $y + $line * $row_height }]
      $inst setPlacementStatus PLACED
      lset cursor $line [expr { $left + [[$inst getMaster] getWidth] }]
    }

    # Ties
    set low_pins {}
    set high_pins {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if { $pin == "CLK" } {
          $iterm connect $clock_net
        } elseif { $pin == "RESET_B" } {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
    }
    set tie_index 0
    foreach {kind pins master_name} [list low $low_pins sg13g2_tielo high $high_pins sg13g2_tiehi] {
      for { set first 0 } { $first < [llength $pins] } { incr first $tie_fanout } {
        lassign [::spare_tie $block "${prefix}_tie$tie_index" $master_name] tie net
        $tie setLocation [expr { $x + [ord::microns_to_dbu 24.0] }] [expr { $y + ($tie_index % 2) * $row_height }]
        $tie setPlacementStatus PLACED
        incr tie_index
        foreach iterm [lrange $pins $first [expr { $first + $tie_fanout - 1 }]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
      }
    }

    # Gates stay as they are through repair; the flops are left free, since
    # the tree builder stops on a flop marked dont_touch.
    foreach inst [lrange $members 2 end] {
      $inst setDoNotTouch 1
    }
    incr groups
  }
}

# global_connect passes over dont_touch instances, so the spares' own marks
# are lifted while it runs.
set spares {}
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] && [$inst isDoNotTouch] } {
    lappend spares $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
utl::report [format "Spares: %d groups on a %dx%d grid, %.1f by %.1f um" $groups $columns $rows \
  [ord::dbu_to_microns [expr { round($step_x) }]] [ord::dbu_to_microns [expr { round($step_y) }]]]
