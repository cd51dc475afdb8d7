Run 16: the release run of release 1.0
======================================

Run 15's ``--release`` sign-off was lost with its machine, so we rebuilt the chip once more
from a clean clone of commit ``3ce4216`` with one command, in a checkout that had the
specification's locked limits beside it:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release"

It started at 05:05:10 and ended at 09:54:25 with exit status 0: 4 h 49 min at 8 threads.
CI (``.ci/run`` in a clean clone, empty HOME) ran beside it for its first 10 min 30 s and
passed on the same commit.

Stages
------

=============================================  ===========  ==========
stage                                          ended        wall time
=============================================  ===========  ==========
synthesis                                      05:06:08     58 s
floorplan, placement, spares, scan chains      05:18:13     12 min 5 s
clock tree                                     05:23:14     5 min 1 s
global routing                                 06:04:27     41 min 13 s
detailed routing, fill cells, final report     07:37:51     1 h 33 min
ECO round 1, with its extraction               08:16:17     38 min 26 s
ECO round 2, with its extraction               08:50:56     34 min 39 s
final report, GDS, seal ring, fill, picture    09:00:03     9 min 7 s
sign-off with ``--release``                    09:44:55     44 min 52 s
own checks                                     09:54:25     9 min 30 s
=============================================  ===========  ==========

Detailed routing did not come out as in run 15. The first route took 58 min and left 18 nets
over the antenna ratio, so the stage repaired them and routed again, as in run 14. The chip
still started the ECO at the same figures as run 15, and ended it at the same ones:

.. code-block:: text

   ECO round 1 start: worst hold -0.476 ns, worst setup -0.271 ns
   ECO round 1: 36 cells sized for slew and capacitance, 2 for setup
   ECO round 1: 237 delay cells
   ECO round 1 routed and extracted: 1 pins over a slew or capacitance limit
   ECO round 2 start: worst hold -0.098 ns, worst setup 0.354 ns
   ECO round 2: 2 cells sized for slew and capacitance, 0 for setup
   ECO round 2: 71 delay cells
   ECO round 2 routed and extracted: worst hold 0.098 ns, worst setup 0.383 ns
   ECO round 2 routed and extracted: 0 pins over a slew or capacitance limit

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 164 s
   PASS  slack        57 of 57 items passed, 181 s
   PASS  clocks       18 of 18 items passed, 298 s
   PASS  mutants      2 of 2 items passed, 685 s
   PASS  ir           2 of 2 items passed, 1102 s
   PASS  lvs          27 of 27 items passed, 1846 s
   PASS  drc          3 of 3 items passed, 2635 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pass_cycles=512 bench_track_latency_cycles=7 synth_cells=47310 ... power_mw=70.17
            setup_slack_ns=0.38311 hold_slack_ns=0.097545 timed_endpoints=67437 exceptions=40
   SIGNOFF PASS linden_rbb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the record equals run 15's. The DRC group ran the kit's main rules and its
density rules; the extra rules were left out, as ``decks.extra_rules`` is false.

Own checks
----------

=====================================  ==========================================================
check                                  result
=====================================  ==========================================================
``scripts/check_floorplan.py``         ``FLOORPLAN PASS: 0 items failed`` (placed utilization
                                       56.3%, chains of 2,322, 2,322, 2,322 and 2,321 flops)
``scripts/clock_report.tcl``           insertion 2.569 to 3.102 ns, skew 0.533 ns at the slow
                                       corner (0.304 ns fast)
``scripts/spare_distance.py``          221.0 um at most, 64 groups
``make scan-sim``                      four chains shift 512 bits each
``make reset-sim``                     every control output known 466 cycles after reset
``make mbist-sim``                     done after 20,502 cycles, fail 0 without a fault and 1
                                       with ``B_DOUT[21]`` of ``u_bank2`` stuck at 1
``make antenna-strict``                ``ANTENNA PASS: no marker`` (1 h 9 min, run by hand on
                                       the final GDS after the build)
=====================================  ==========================================================

The strict antenna check is the kit's antenna deck with the diode credit counted layer by
layer. It came in after ``3ce4216`` and is not part of ``make signoff`` at that commit. It
fails on a gate whose diode joins its wire only on Metal2 and passes with the diode on
Metal1 (``make antenna-cases``), where the kit's deck passes both.

``make views -o gds`` wrote the thirteen hand-off views from this database in 2 min 18 s,
while the sign-off ran.

Not run here: the kit's extra DRC rules on this GDS (they passed on run 14's).
