# Scan flops in place of plain ones.

# This hook runs before the power grid is built, because scan_replace crashes
# on this kit once the grid exists.
scan_replace

# Scan enable
# Every scan flop takes the scan_en pad directly. The chains themselves are
# stitched by location after global placement (scan_stitch.tcl).
set block [ord::get_db_block]
set scan_enable_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if { [string match "PAD*" [[$pad getMaster] getType]] } {
    set scan_enable_net [[$pad findITerm p2c] getNet]
  }
}
if { $scan_enable_net == "" || $scan_enable_net == "NULL" } {
  utl::error FLW 911 "scan_en reaches no pad output"
}

set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { $enable != "NULL" && [string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    $enable connect $scan_enable_net
    incr scan_flops
  }
}
utl::report "Scan: $scan_flops flops on [$scan_enable_net getName]"
