# Bad inputs that scripts/clock_report.tcl must reject: a database with the
# tree in which one register of the core clock is moved to the far corner of
# the core, away from its leaf buffer. The same script must also fail on the
# good database when a limit is set below the measured figure.
#
#   CASE_ODB=build/route/.../4_cts.odb CASE_DIR=build/route/cases \
#     openroad -exit -no_init tests/cases/clock_faults.tcl
#   ODB=build/route/cases/far_sink.odb openroad -exit -no_init scripts/clock_report.tcl
#   ODB=build/route/.../4_cts.odb SKEW_LIMIT_NS=0.2 openroad -exit -no_init scripts/clock_report.tcl

set out $::env(CASE_DIR)
file mkdir $out

# Far sink
# The first register on the first leaf of the tap's register tree goes to the
# corner of the core opposite its leaf.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved ""
foreach inst [$block getInsts] {
  if { ![string match "clkbuf_leaf_*_regs" [$inst getName]] } {
    continue
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] && [string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]] } {
      set moved [$iterm getInst]
      break
    }
  }
  if { $moved != "" } {
    break
  }
}
lassign [$moved getLocation] x y
set x [expr { $x < ([$core xMin] + [$core xMax]) / 2 ? [$core xMax] - 20000 : [$core xMin] + 20000 }]
set y [expr { $y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - 20000 : [$core yMin] + 20000 }]
$moved setLocation $x $y
utl::report "Moved [$moved getName] to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
write_db [file join $out far_sink.odb]
