Run 06: clock tree, spares and repair
=====================================

The flow past placement was written and run on the pipelined RTL at 8 threads: spare
groups before detailed placement, the ``clk_core`` trunk from the south-west pad
(``flow/hooks/clock_trunk.tcl``), clock gates cloned per region where their registers
spread wide (``clock_gates.tcl``), the tree builder on the trunk's tap nets, early leaves
padded after the tree (``clock_balance.tcl``), clock slew repair (``clock_slew.tcl``), then
the constraints read again with the tree built and setup and hold repaired at both corners
(``cts_repair.tcl``).

The tree was measured on the database after the clock tree step (``4_cts.odb``) with
``scripts/clock_report.tcl``, from the ``clk_core`` pad to every register and SRAM clock pin
of the core clock, with placement parasitics and no derate:

.. code-block:: text

   clk_core, placement estimate, constraints/func.sdc
   corner   min (ns)   max (ns)  skew (ns)
   slow        2.671      3.186      0.516
   fast        1.388      1.688      0.300
   PASS clock tree, insertion at most 3.5 ns, skew at most 0.6 ns

Before the padding step the arrivals spread from 2.219 to 3.329 ns; 114 padding buffers
brought them to 2.937 to 3.475 ns in that run. The 64 spare groups on a 250 um grid leave
every flop within 221.1 um of one (``scripts/spare_distance.py``, limit 300 um). Both scripts
were seen to fail on bad inputs made by ``tests/cases/clock_faults.tcl`` (a sink moved far
from the tree) and ``tests/cases/spare_faults.tcl`` (too few spare groups).

After repair the slow corner's setup slack with placement parasitics was +0.58 ns with no
failing endpoint; global routing with its parasitics gave +0.055 ns after its own repair.
Hold repair was still working on the capture SRAMs' address and BIST pins (-0.646 ns before
it) when this record was written.

Not done in this session: detailed routing to a clean result, antenna repair on the routed
wires, fill, the merged GDS with seal ring and metal fill, and the full sign-off run. A first
detailed routing attempt was stopped at 60% with 5,089 violations. The clock tree and global
routing were run again after that with more repair steps, and hold repair after global
routing had not converged when the session ended (356 endpoints, worst -0.646 ns at the
capture SRAMs' address pins).

The last change before the session ended, whose run had not finished global routing: setup
repair after global routing had removed hold buffers in front of the capture SRAMs, so
buffer removal is now skipped, and hold is repaired on placement estimates, because on the
routed parasitics the repair legalized the whole chip after every buffer in the full capture
channels and made no progress in twenty minutes.
