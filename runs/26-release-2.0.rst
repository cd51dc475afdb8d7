Run 26: the grade's release run
===============================

Run 26 built the 130 MHz grade from a clean clone of ``59b542b``, with the locked limits
beside it, and signed it off with one command:

.. code-block:: text

   make signoff LEVEL=linden_rbb_130 SIGNOFF_FLAGS="--release --record"

The flow ran at its pinned 8 threads on an Intel Xeon Processor at 2.00 GHz with 15 cores.
Run 27 (release 1.1 at the same commit), a CI run and, after the GDS, the strict antenna
check and the extra DRC rules ran beside it on the same machine. It started at 11:05.

What changed since run 25
-------------------------

The tree of runs 24 and 25 failed the specification's insertion and skew limits (3.522 ns and
0.679 ns, then 3.555 ns and 0.802 ns). We traced the clock paths of the latest registers on
run 24's databases, pin by pin, on placement estimates after the tree and on the extraction
after routing and after the ECO.

The latest registers after the tree were those at the north-west edge of the core (the frame
collars, the host's ``consumed`` synchronizer, ``datapath_run``), at 3.323 ns. Their branch ran
from ``clkbuf_5_6_0`` at y = 1,727 um north to a padding buffer at y = 2,022 um, back south to
a slew buffer at y = 1,746 um and north again to the leaf buffer at y = 2,034 um, three legs of
about 290 um at 0.2 to 0.3 ns each. The balance had placed the padding buffer at the centroid
of its net's loads, so the buffer drew a new wire as long as the old one, and the slew repair
then split it. Routing made most registers 0.3 to 0.4 ns earlier than their placement
estimate but these only 0.05 to 0.08 ns, so they stayed the latest (3.274 ns on run 24's
route, against 2.504 ns for the earliest pin). In the ECO, two padding buffers of the same
kind went in front of the north-east branch and of ``clkbuf_4_3_0``, each 0.23 to 0.27 ns
instead of the 0.1 ns step, which made the register file's ``g_setting`` registers the latest
at 3.555 ns in run 25.

The balance now puts a buffer that takes every load of a net beside the net's driver, so it
adds a cell delay and no wire, and judges every buffer on the whole net it hangs from, since a
buffer for some loads changes the wire of the others. A rejected buffer is taken out with
``remove_buffers``, which estimates its net again, where the old code reconnected the pins in
the database and left the estimate stale. On run 24's placement the tree then came out at:

.. code-block:: text

   Clock balance: arrivals 2.405 to 3.363 ns, padding below 3.113 ns
   Clock balance: 259 buffers, arrivals 2.786 to 3.363 ns        (run 24: 260, 2.998 to 3.522 ns)

and ``scripts/clock_report.tcl`` read 2.801 to 3.228 ns (skew 0.427 ns) at the slow corner
on placement estimates, against 3.323 ns of insertion before.

The ECO's antenna repair ran only while a round left more nets over the ratio than it found,
so net ``_25440_`` stayed over it through every round of runs 24 and 25. It now runs while any
net is over, up to three passes, and stops when a pass gains nothing.

Flow
----

==========================  ==========  ==============================================
stage                       wall time   result
==========================  ==========  ==============================================
synthesis, floorplan        2 min
placement                   13 min
clock tree                  10.5 min    259 padding buffers, arrivals 2.786 to 3.363 ns
                                        (estimates), worst setup -0.19 ns
global routing and repair   28 min      no overflow; worst setup -0.61 ns, hold -0.45 ns
                                        on its own estimates
detailed routing            1 h 41 min  0 violations, 1 antenna net left
final report                7 min
==========================  ==========  ==============================================

The ECO's first round read the extraction and found the tree much tighter than in run 24:

.. code-block:: text

   ECO round 1 start: worst hold -0.386 ns, worst setup -1.328 ns
   Clock balance: arrivals 2.430 to 3.159 ns, padding below 2.859 ns
   Clock balance: 28 buffers, arrivals 2.628 to 3.159 ns
   SRAM clocks: 4 moves up the tree and buffers
   ECO round 1 edited: worst hold 0.074 ns, worst setup 0.110 ns

The first round's extraction read -0.020 ns of setup at four read registers of capture bank
3 (``read_data_b[12]`` to ``[15]``) and -0.069 ns of hold, with one pin over a slew or
capacitance limit, and no net over the antenna ratio. Bank 3's read clock stood 0.122 ns ahead
of its registers when the round set it, near the bottom of its 0.1 to 0.25 ns window, and the
later rounds do not move the SRAM clocks.

The second round mended hold and gained 2 ps of setup (extracted: hold +0.099 ns, setup
-0.018 ns), after one more antenna repair pass for a net that its own changes had put over
the ratio. The third round gained nothing (setup -0.019 ns), so the stage ended with round 2:

.. code-block:: text

   ECO ends with round 2: margin -0.0177 ns, 0 electrical misses

``eco_left_setup.rpt`` lists the four read registers of capture bank 3 (-0.018, -0.017,
-0.009 and -0.003 ns), and the hold and electrical lists are empty. The ECO took 2 h 27 min,
with two antenna repair passes. The GDS followed at 16:21, 5 h 16 min after the start.

Clock tree
----------

``scripts/clock_report.tcl`` on the final database, extracted at maximum RC, passes:

==========  ==========  ==========  ==========  ==================
corner      earliest    latest      skew        run 24 / run 25
==========  ==========  ==========  ==========  ==================
slow        2.620 ns    3.173 ns    0.553 ns    3.522 / 3.555 ns,
                                                0.679 / 0.802 ns
fast        1.129 ns    1.436 ns    0.307 ns    1.592 / 1.615 ns
==========  ==========  ==========  ==========  ==================

The skew counts the SRAM clock pins, which are set ahead of their read registers on
purpose. Without them the ECO's balance left the registers 2.628 to 3.159 ns apart, 0.531 ns,
about release 1.1's 0.533 ns and not tighter, so the plan's condition for spending latency on
purpose (R22) is not met. Which pin is the earliest was not read out. If it is an SRAM read
clock, 0.047 ns are left under the 0.6 ns bar, more than the 0.018 ns that bank 3's read
registers miss by.

Sign-off
--------

The command's sign-off stopped at once:

.. code-block:: text

   signoff run signoff/linden_rbb_130.toml --release --record || status=1; \
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the record, so the record must come from an earlier
run of its own, and ``--release --record`` together is refused. The one command therefore
built the grade and ran the own checks, but signed nothing off. We started ``signoff run
signoff/linden_rbb_130.toml`` by hand on the same database at 16:32, without either flag.

Own checks
----------

The command's own checks ran on the final database, all passing:

==================================  ==================================================
check                               result
==================================  ==================================================
floorplan and utilization           pass: 51.7% planned, 56.4% placed (band 49 to 60%)
chains                              2,323, 2,322, 2,322 and 2,322 flops
clock tree (``clock_report.tcl``)   pass: 3.173 ns and 0.553 ns slow, 1.436 ns and
                                    0.307 ns fast
spare distance                      223.3 um
scan shift, reset, MBIST            pass; MBIST done after 20,502 cycles
==================================  ==================================================

The sign-off by hand ended at 17:23 with exit status 1 after 51 min:

.. code-block:: text

   FAIL  slack        55 of 57 items passed, 218 s
           fail setup/func/slow_1p08V_125C: -0.017719 ns (at least 0), u_core.u_capture.u_bank3.u_macro/B_DOUT[14]
             to u_core.u_capture.u_bank3.read_data_b[14]$_DFF_P_/D; 4 of 20098 endpoints miss, by 0.04686 ns in all
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for linden_rbb_130: run once with --record, and commit it
   SIGNOFF FAIL linden_rbb_130 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Every other group passed: lock, design, size, bench, placement, structure, antenna, grid,
parasitics, electrical, corners, crossings, coverage, macros, equiv, exceptions, constrained,
clocks, sdc, gatesim, mutants, power, routing, ir, rtl, lvs, drc (main rules and density) and
goals. Hold is +0.099 ns at worst (fast corner). Power on the bench's workload at 130 MHz is
76.09 mW (44.27 mW of it in the clock network), and static drop 0.82% on VDD and 0.68% on
VSS. The worst path is the SRAM's own: bank 3's ``B_CLK`` arrives at 2.987 ns with the late
derate, its read register's clock at 2.630 ns with the early one, and the clock to ``B_DOUT``
takes 6.933 ns, with 0.160 ns of common path given back. The ECO's extraction read the same
-0.018 ns, so the estimate and the extraction agree on this path.

The picture of the final layout, ``grade_final.png``, was drawn by ``scripts/layout_image.py``
from this run's final DEF.

Not run
-------

- A release: the one command's sign-off was refused, and the run by hand fails slack and
  record. No record of the grade was written.
- The strict antenna check and the kit's extra DRC rules on this GDS, the archive and the
  hand-off views. They wait for a database that signs off.
