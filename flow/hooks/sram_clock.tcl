# SRAM read clocks ahead of their read registers

# Clock to DOUT takes up to 6.86 ns of the period at the slow corner before
# derate, so an SRAM clock pin that arrives after the clock of the registers
# at its DOUT pins leaves the read path short. Each listed clock pin is set
# between CLOCK_SRAM_LEAD_NS and that lead plus CLOCK_SRAM_WINDOW_NS ahead of
# the earliest of those registers. A late pin moves up the tree past the
# buffer that drives it, one level at a time, and a buffer left without loads
# goes too. An early pin gets buffers in front of it, since the skew that the
# specification bounds counts the SRAM clock pins as well.
set block [ord::get_db_block]
set lead $::env(CLOCK_SRAM_LEAD_NS)
set window $::env(CLOCK_SRAM_WINDOW_NS)
set pad_master [lindex $::env(CLOCK_PAD_BUFFERS) 1]
set routed [expr { [info exists ::env(CLOCK_SLEW_ROUTED)] && $::env(CLOCK_SLEW_ROUTED) }]

proc ::sram_pin_arrival { iterm } {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

set moves 0
foreach pattern $::env(CLOCK_SRAM_PINS) {
  lassign [split $pattern /] inst_pattern pin_name
  set port [string index $pin_name 0]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match $inst_pattern [$inst getName]] } {
      continue
    }
    set clock_pin [$inst findITerm $pin_name]

    # Registers at the DOUT pins of the same port
    set earliest 1e9
    set registers 0
    foreach iterm [$inst getITerms] {
      if { ![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if { [$load isInputSignal] && [string match "sg13g2_*df*" [$master getName]] } {
          set earliest [expr { min($earliest, [::sram_pin_arrival [[$load getInst] findITerm CLK]]) }]
          incr registers
        }
      }
    }
    if { $registers == 0 } {
      utl::error FLW 971 "[$inst getName] has no registers at its ${port}_DOUT pins"
    }

    set before [::sram_pin_arrival $clock_pin]
    while { [::sram_pin_arrival $clock_pin] > $earliest - $lead } {
      set net [$clock_pin getNet]
      set driver [$net getFirstDriverInst]
      if { $driver == "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]] } {
        break
      }
      set parent [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $parent
      if { [llength [$net getITerms]] == 1 } {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      if { $routed } {
        ::load_new_nets [list [$parent getName]]
      } else {
        estimate_parasitics -placement
      }
      incr moves
    }
    set pads 0
    while { [::sram_pin_arrival $clock_pin] < $earliest - $lead - $window && $pads < 8 } {
      set pin [get_pins "[$inst getName]/$pin_name"]
      set arrival [::sram_pin_arrival $clock_pin]
      set box [$clock_pin getBBox]
      set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set name sram_clock_pad_[$inst getId]_$pads
      insert_buffer -buffer_cell $pad_master -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      if { $routed } {
        ::load_new_nets [list ${name}_net [[$clock_pin getNet] getName]]
      } else {
        estimate_parasitics -placement
      }
      incr pads
      if { [::sram_pin_arrival $clock_pin] > $earliest - $lead } {
        set buffer [$block findInst $name]
        set padded [$clock_pin getNet]
        set input [[$buffer findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $padded
        incr pads -1
        break
      }
    }
    incr moves $pads
    utl::report [format "SRAM clock %s/%s: %.3f ns, now %.3f ns, %d read registers from %.3f ns" \
      [$inst getName] $pin_name $before [::sram_pin_arrival $clock_pin] $registers $earliest]
  }
}
utl::report "SRAM clocks: $moves moves up the tree and buffers"
