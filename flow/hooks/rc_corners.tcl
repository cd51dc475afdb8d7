# Wire parasitics at each corner
# Sign-off extracts the slow corner at maximum and the fast corner at minimum
# RC, with capacitance 12% above and below the nominal extraction. The
# platform's figures and the flow's extraction are nominal, so both are scaled
# here the same way, to let every repair see the slack that sign-off reads.
# Without it, the routed chip of run 12 missed setup by 0.80 ns in sign-off
# where the flow's own timing saw 0.10 ns.
set ::capacitance_scale {slow 1.12 fast 0.88}

# Layer figures, as the flow's LAYER_PARASITICS_FILE
set platform_rc [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
source $platform_rc
set stream [open $platform_rc]
set lines [split [read $stream] \n]
close $stream
foreach line $lines {
  dict for {corner scale} $::capacitance_scale {
    if { [regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance] } {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr { $capacitance * $scale }]
    } elseif { [regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance] } {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr { $capacitance * $scale }]
      dict set ::wire_capacitance $corner [string range $kind 1 end] [expr { $capacitance * $scale }]
    } elseif { [regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance] } {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
  }
}

# An extracted SPEF at both corners
# Only the capacitance unit of each corner's copy differs from the nominal file.
proc ::read_spef_corners { spef } {
  dict for {corner scale} $::capacitance_scale {
    set copy [file rootname $spef].$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
    if { [catch { exec grep -q "^\\*C_UNIT $scale PF\$" $copy }] } {
      error "no nominal capacitance unit in $spef"
    }
    read_spef -corner $corner $copy
  }
}

# Nets made after the extraction
# A net that an ECO makes has no extracted wires, so its load would be its
# pins alone and its driver would look fast. Each gets a wire load from its
# pins' bounding box at the slow corner's figure instead. The load is set on
# the net itself: with -wire_load, which applies to ports only, OpenSTA
# dropped it with STA-0465, and every ECO round up to the grade's first ran
# without these loads.
proc ::load_new_nets { names } {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    set length [ord::dbu_to_microns [expr { [$box dx] + [$box dy] }]]
    set kind [expr { [$net getSigType] == "CLOCK" ? "clock" : "signal" }]
    set_load [expr { $length * [dict get $::wire_capacitance slow $kind] }] [get_nets $name]
  }
}
