Run 29: the 120 MHz part with synchronous core-side resets
===========================================================

Run 28 left two things open on the 120 MHz part: the capture and datapath resets reached
``clk_core`` registers through clear-to-output arcs and missed setup there by 3.4 to 3.7 ns,
and the SPI clock tree's root drove 16 pins against the fanout limit of 8. We changed the RTL
so that both resets assert synchronously on the core side, kept the clock drivers within the
limit at the clock tree stage, and laid the part out again from synthesis.

Changes
-------

**Synchronous core-side resets** (``0b80736``). Every register of the search, tracking and
frame units, and the core side of the sample FIFO and the capture ring, is now cleared by
``rst_n`` at once and by a synchronous ``clk_core`` reset: ``datapath_sync_reset`` from
``datapath_run``, and ``capture_sync_reset`` from a register that follows ``capture_reset``
and the synchronized ``mbist_en``. Only the sample side of the capture reset still clears at
once, so that it acts with ``smp_clk`` stopped. The tracking channel's clock gates whose
registers are reset open during the reset. The units now enter reset one ``clk_core`` edge
later than before, and leave it at the same edge. Synthesis gave 48,234 cells against run
28's 47,687, buffers and ties included.

**Count held at a freeze** (``01ad374``). On the first placement of ``0b80736``,
``clear_paths.tcl`` still found the capture reset reaching ``clk_core`` registers through one
sample-side clear: ``held_count``, which the core loads into ``FREEZE_COUNT`` and the
oldest-word address as the frozen level arrives.

.. code-block:: text

   capture_reset   slow   setup        48     -1.639  u_core.u_capture.frozen_oldest_word[9]$_DFFE_PN0P_/D

The core reads ``held_count`` only while the frozen level is high, so it now has a register
block of its own on the sample domain's power-on reset. What the capture reset still clears at
once feeds only the first stages of the FIFO pointer and frozen synchronizers. The first build
(of ``0b80736``) was stopped at the clock tree stage and started again from ``01ad374``.

**Clock fanout** (``0b80736``). ``flow/hooks/clock_fanout.tcl`` runs before the balance step
at the clock tree stage. It cuts the loads of any clock driver with more than
``CLOCK_FANOUT_LIMIT`` (8) into groups along the wider side of their box, each behind a
``sg13g2_buf_8`` at its centre. In this run it found only the SPI root:

.. code-block:: text

   Clock fanout: clknet_0_u_core.clk_spi drove 16 loads, now 2 buffers

**clear_paths.tcl**. The script now counts only checks captured by ``clk_core``, since a
clear that lands in ``smp_clk`` registers (the FIFO entries and the ring's write port) can
come at any phase of that clock by design, and it reports a reset that reaches no clear pin
as such. Its CI case times the placed database at the core period, where it must pass and
find no clear pin behind ``datapath_run``, and at 1 ns, where the capture reset must miss.
On run 28's placed database the first case fails (capture reset -2.938 ns at
``slot_terms[31]``, datapath reset -4.521 ns); on this run's it passes:

.. code-block:: text

   capture_reset   slow   setup         5      1.958  u_core.u_fifo.g_pointer_sync[1].u_write_sync.stage[0]$_DFF_PN0_/D
   capture_reset   fast   hold          5      1.596  u_core.u_fifo.g_pointer_sync[0].u_write_sync.stage[0]$_DFF_PN0_/D
   datapath_reset  none: reaches no clear pin, so every path from it is a data path
   PASS clear paths in func

**Bench** (``01ad374`` and later). The mutant sample of the new RTL first caught 24 of 30
(80%, against 85%). Two survivors got checks: every STATUS read now requires ``bit_locked``
while a beam is selected with one dump per bit, and ``reset_rst`` holds ``frame_pulse`` quiet
from the ``rst_n`` pulse until the case is set up again. On mutated copies the first fails
six runs (``force``, ``reset_rst``, ``reset_capture`` among them) and the second fails
``reset_rst``. ``signoff run --only lock,design,bench,mutants,coverage`` then passed: bench
17 of 17, mutants 86.7% and 90% (four survivors in the first sample, two in the control sample, listed in the README), coverage 3 of 3. The unit benches follow
the new reset ports, and ``make unit`` passes.

Layout
------

``make gds`` ran in a clean clone of ``01ad374`` at the flow's pinned 8 threads, on a 15-core
AMD EPYC machine, beside the bench, mutant and CI runs above. It started at 15:18 and ended
with exit status 0 after 3 h 48 min. Sign-off and the project's own checks then ran at
``47b38a5`` on the same database. The commits between add bench checks, documents, the
README, the pending list and one sign-off configuration entry (below), and ``git diff 01ad374
47b38a5 -- rtl flow constraints design.json`` is empty.

===================================  ==========  ==============================================
stage                                wall time   result
===================================  ==========  ==============================================
synthesis and floorplan              2 min       48,234 cells with buffers and ties (run 28:
                                                 47,687)
placement                            15 min
clock tree and repair                7 min       the SPI root split; balance arrivals 2.647 to
                                                 3.264 ns (estimate); setup +0.35 ns, hold
                                                 -0.01 ns after repair
global routing and repair            38 min      no overflow; setup +0.11 ns, hold -0.57 ns on
                                                 the router's estimate (run 28: -0.93, -0.83)
detailed routing                     65 min      0 violations, no antenna net
final report                         8 min
ECO, two rounds                      74 min      round 1 from setup +0.580 ns and hold -0.598
                                                 ns on the extraction, routed to hold -0.112
                                                 ns; round 2 clean: setup +0.578 ns, hold
                                                 +0.100 ns, no slew or capacitance pin over
report, GDS, seal ring and fill      19 min
===================================  ==========  ==============================================

Sign-off and own checks
-----------------------

The first two sign-off starts on this database were stopped: one had the stale pending row
of run 28's fanout miss, which the command reports once nothing fails under it, and the
next failed ``crossings`` on a ``[[crossing]]`` entry that still named the core-side capture
reset synchronizer, which the synchronous reset removed (``4f992d4`` and ``47b38a5`` mend
the two files). ``make -o gds signoff SIGNOFF_FLAGS="--record -j 12"`` at ``47b38a5`` then
started at 19:21 on run 29's database, beside the strict antenna check and a CI run.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 217 s
   PASS  electrical   28 of 28 items passed, 202 s
   PASS  crossings    18 of 18 items passed, 237 s
   PASS  lvs          27 of 27 items passed, 2539 s
   PASS  drc          3 of 3 items passed, 3006 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=48308 ... power_mw=69.126 period_ns=8.333 setup_slack_ns=0.57822 hold_slack_ns=0.099671 ...
   SIGNOFF PASS linden_rbb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Static drop was 0.760% on VDD and 0.591% on VSS at 69.13 mW of the workload (1.6% allowed),
and the clock slew at the typical corner at most 89.7 ps.

==================================  ==================================================
own check                           result
==================================  ==================================================
floorplan                           pass: 51.7% planned, 56.5% placed
chains                              pass: 2,327, 2,327, 2,327 and 2,326 flops, 128
                                    unused spare flops left out
clock tree (``clock_report.tcl``)   pass: insertion 3.008 ns, skew 0.574 ns slow;
                                    1.348 ns, 0.273 ns fast
clear paths (``make clear-paths``)  pass in ``func``, ``shift`` and ``mbist``
spare distance                      pass: 220.7 um
scan shift, four-state reset, MBIST pass; MBIST done after 20,502 cycles, and the planted
                                    ``B_DOUT[21]`` fault found
==================================  ==================================================

.. code-block:: text

   capture_reset   slow   setup         5      0.302  u_core.u_capture.u_frozen_sync.stage[0]$_DFF_PN0_/D
   capture_reset   fast   hold          5      1.852  u_core.u_fifo.g_pointer_sync[0].u_write_sync.stage[0]$_DFF_PN0_/D
   datapath_reset  none: reaches no clear pin, so every path from it is a data path
   PASS clear paths in func

The capture reset's setup margin into the frozen synchronizer is 0.302 ns on the extraction,
against 1.958 ns on the placement estimate; the clock and reset trees take the difference.
In ``shift`` and ``mbist`` the capture reset is held constant.

``make signoff`` ended at 20:45 with exit status 0. The strict antenna check on the GDS
(``make antenna-strict``, started at 19:21, ended at 20:44) failed:

.. code-block:: text

      2 'Ant.b_Metal4'
      2 'Ant.b_Metal5'
      2 'Ant.b_TopMetal1'
      2 'Ant.b_TopMetal2'
   ANTENNA FAIL: 8 markers in .../eco/6_final.gds

All eight markers are two gates of one net at x = 1573.02 um, y = 1720.5 and 1722.37 um,
whose cumulative ratio is 200.4 on Metal4 against 200 (Metal1 to Metal3 add 4.5), counted
without diode credit. Sign-off's antenna group passes on the same database. The net was not
traced further or mended, and the miss is listed in ``signoff/pending``. The
kit's extra DRC rules, the archive of this database and a rebuild were not run. The
hand-off views were written with ``make -o gds views`` (exit status 0).
