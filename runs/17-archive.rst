Run 17: release 1.0 rebuilt and archived
========================================

Release 1.0 is commit ``3284e08``, and its masks are those of run 16's final database. That
database was no longer at hand when release 1.1 was started, so we rebuilt the release
commit from a clean clone, with the locked limits beside it, and archived the rebuild once
its sign-off record was seen to equal run 16's:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release"

It started at 18:39:36 at 8 threads and ended at 23:37:45 with exit status 0 (4 h 58 min),
side by side with run 18 (the same command in a second
clone, at a lower priority) on a 15-core machine.

=============================================  ===========  ==========
stage                                          ended        wall time
=============================================  ===========  ==========
synthesis                                      18:40:25     49 s
floorplan, placement, spares, scan chains      18:50:38     10 min 13 s
clock tree                                     18:54:38     4 min 0 s
global routing                                 19:28:42     34 min 4 s
detailed routing, fill cells, final report     20:55:57     1 h 27 min
ECO round 1, with its extraction               21:33:49     37 min 52 s
ECO round 2, with its extraction               22:05:51     32 min 2 s
final report, GDS, seal ring, fill, picture    22:15:04     9 min 13 s
sign-off with ``--release``                    23:23:23     1 h 8 min
own checks                                     23:37:45     14 min 22 s
=============================================  ===========  ==========

The first detailed route left 18 nets over the antenna ratio, as in runs 14 and 16, so the
stage repaired them and routed again. The ECO started and ended at the figures of runs 15
and 16:

.. code-block:: text

   ECO round 1 start: worst hold -0.476 ns, worst setup -0.271 ns
   ECO round 1: 36 cells sized for slew and capacitance, 2 for setup
   ECO round 1: 237 delay cells
   ECO round 1 routed and extracted: worst hold -0.098 ns, worst setup 0.354 ns
   ECO round 2: 2 cells sized for slew and capacitance, 0 for setup
   ECO round 2: 71 delay cells
   ECO round 2 routed and extracted: worst hold 0.098 ns, worst setup 0.383 ns
   ECO round 2 routed and extracted: 0 pins over a slew or capacitance limit

Sign-off took longer than run 16's 45 min because run 20's sign-off and run 18's ECO ran
beside it (DRC alone 68 min). It ended with every figure of the record equal to run 16's,
which is what made run 17 the archive:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4086 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pass_cycles=512 bench_track_latency_cycles=7 synth_cells=47310 die_area_um2=6.3001e+06
     core_area_um2=3.1832e+06 cell_area_um2=1.1662e+06 wire_length_um=4.0629e+06 power_mw=70.17 period_ns=8.333
     setup_slack_ns=0.38311 hold_slack_ns=0.097545 timed_endpoints=67437 exceptions=40 excepted_endpoints=966
     max_delays_ns=127.94
   SIGNOFF PASS linden_rbb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks on the same database gave the README's figures again: floorplan PASS, spare
distance 221.0 um, insertion 3.102 ns and skew 0.533 ns at the slow corner, the scan chains
at 2,322, 2,322, 2,322 and 2,321 flops, the reset known after 466 cycles, and MBIST done
after 20,502 cycles, with ``mbist_fail`` raised for the planted fault.

The archive
-----------

``release/1.0/linden_rbb.def.xz`` is run 17's ``eco/6_final.def`` (71.1 MB), compressed
with ``xz -9`` to 5.4 MB. ``release/1.0/base.digest`` was written from it and from run 17's
final GDS by ``scripts/base_digest.py`` (29 s): 156,304 components (56,140 logic cells, 960
spare-group cells, 22,657 decap, 73,214 fill, 3,089 diodes, 8 SRAMs, 102 pads and 134 pad
fillers), hashed whole and in a 10 x 10 grid of tiles, and 20 front-end layers of the GDS,
hashed cell by cell through the hierarchy. The patch stage of release 1.1 starts from this
DEF and no other database.

The digest check was seen to fail on a bad input: ``make digest-cases`` moves one component
of a small layout by one site (0.48 um) and names its tile, and changes one Activ shape.
