# The nets of the three clock trees, walked from the pads through buffers,
# inverters, clock gates and the clock muxes.
proc ::clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

set block [ord::get_db_block]
set nets {}
foreach port {clk_core smp_clk spi_sck} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [string match "PAD*" [[[$iterm getInst] getMaster] getType]] } {
      lappend nets [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
}
set clock_nets {}
set seen [dict create]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  lappend clock_nets $net
  foreach iterm [::clock_loads $net] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    foreach {pattern output} {sg13g2_buf_* X sg13g2_inv_* Y sg13g2_*lgcp_* GCLK sg13g2_mux2_* X} {
      if { [string match $pattern $master_name] } {
        lappend nets [[$inst findITerm $output] getNet]
      }
    }
  }
}
