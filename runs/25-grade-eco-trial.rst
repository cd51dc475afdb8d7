Run 25: the grade's ECO again on run 24's route
===============================================

The fixes that followed run 24 act in the ECO stage: new ECO nets timed with their wires,
setup buffers after one-drive cells in every round, electrical buffers kept on slack, and
the SRAM read clocks set 0.1 ns ahead of their registers. We ran that stage alone on a copy
of run 24's routed database (``make gds LEVEL=linden_rbb_130 -o route`` with a folder of its
own), with the flow of ``d492a3b``, at 8 threads on the same Intel Xeon Processor at 2.00 GHz
(15 cores), beside run 24's DRC and a CI run.

.. code-block:: text

   ECO round 1 start: worst hold -0.886 ns, worst setup -1.699 ns
   ECO round 1 routed and extracted: worst hold -0.147 ns, worst setup 0.017 ns
   ECO round 2 routed and extracted: worst hold 0.094 ns, worst setup 0.069 ns
   ECO round 2 is clean
   ECO ends with round 2: margin 0.0687 ns, 0 electrical misses

The stage took 1 h 37 min, and stopped at the first clean round as it should. Sign-off's
timing groups on its final database (``--only``):

==============  ==========  ==========
check           run 24      run 25
==============  ==========  ==========
setup           -0.013 ns   +0.069 ns
hold            +0.100 ns   +0.094 ns
slew misses     4           0
antenna nets    1 (291)     1 (358)
clocks          pass        pass
==============  ==========  ==========

All five groups now pass on sign-off's extraction: capture read +0.069 ns (its read clock
0.26 ns after its registers' with the derate, of which 0.16 ns is common path), wipe to slot
+0.555, select to word +0.815, slot to dump +0.760 and register read +0.241 ns.

Two misses remain. The net ``_25440_`` at ``_61441_/A1`` still breaks the antenna ratio (358
against 200 on Metal2): every round puts a diode beside the pin, and the legalizer moves it
away. And the tree still fails the specification's limits in ``scripts/clock_report.tcl``:
insertion 3.555 ns and skew 0.802 ns at the slow corner (1.615 ns and 0.376 ns fast). So the
wire loads were not the tree's fault. The ECO's balance pads every early leaf up to the
latest one, and routing puts the latest leaves later still, so the fix lies in making the
latest leaves earlier (the north-west corner near the frame SRAMs and the host) before any
padding. Run 25's database is a trial, not a release: DRC, LVS, power and the other groups
were not run on it.
