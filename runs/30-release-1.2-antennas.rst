Run 30: release 1.2 with the last antenna pass
==============================================

Run 29's GDS failed the strict antenna check, which counts the kit's antenna rules without
crediting a diode on layers below the one where it joins the net. All eight markers lay on
two gates of one buffer input. We traced the net, added a last antenna pass to the flow
after the ECO rounds, ran that pass and the GDS steps on run 29's routed database, and signed
off the result with every check of the project's own, the strict antenna check included.

Cause
-----

The two gates are the input of ``place22711`` (``sg13g2_buf_1``, gate area 0.1807 um2), one
of nine loads of ``u_core.u_host.access_data[25]``, which a register at (1205, 1947) um drives
to register file settings and four buffers across about 500 um. The net runs 417 um on
Metal4 and 254 um on Metal5, with a 50 um Metal4 run beside the buffer, and has no diode. The
driver's diffusion joins the buffer's side of the net only on Metal5, so up to Metal4 the
gate carries the wire alone. The kit's deck and OpenROAD's check agree on every layer from
Metal2 up, but the deck also counts Metal1, and OpenROAD leaves out the gate's own Metal1 pin:

.. code-block:: text

   strict deck   [#m1_ratio] 0.721   [#m2_ratio] 0.807   [#m3_ratio] 3.009   [#m4_ratio] 195.848
                 [#sum_m1_m4] 200.387   [#has_diode] 0
   check_antennas -verbose, place22711/A, Metal4
                 Partial area ratio: 195.85   Cumulative area ratio: 199.67   Required ratio: 200.00

So the flow passed the net at 199.67 against 200, and the GDS failed it at 200.39. The
flow's antenna repairs after global routing work with a margin of 40%, but the routed nets
are judged by the final check without one. The Metal1 input pins of the library add at most
5.3 to a gate's cumulative ratio (``SET_B`` of ``sg13g2_sdfbbp_1``: 2.139 um2 of Metal1 on
0.4069 um2 of gate), so a margin of 5% covers them.

Fix
---

``flow/hooks/antenna_final.tcl`` (``d3549e7``) runs after the ECO rounds, on the best round's
database, which ``eco_rounds.sh`` now writes as ``eco_best.odb``. It reads every pin's ratios
from ``check_antennas -verbose``, puts an ``sg13g2_antennanp`` beside each gate above 190
(``ANTENNA_FINAL_MARGIN`` = 5), clears the decap within 15 um of it, legalizes the diodes with
every other cell held, takes the wires off their nets and routes them again. It repeats while
a gate stays above 190, at most three times, and writes the eco variant's ``6_1_fill.odb``.
``make signoff`` now runs ``make antenna-strict`` beside its other checks.

Run
---

Run 29's database was copied to a clean clone of ``d3549e7``, with ``eco_best.odb`` and its
SDC taken from ECO round 2, the round that run 29's ECO had handed on (byte for byte equal to
its ``6_1_fill.odb``). ``make -o eco-rounds gds`` then ran the antenna pass and the GDS steps
at 8 threads on a 15-core AMD EPYC machine, beside a CI run. A trial of the same script on the
same database, before the commit, wrote a byte-identical ``6_1_fill.odb``.

.. code-block:: text

   Final antenna pass 1: u_core.u_host.access_data\[25\] at place22711, ratio 199.67 against 200.0
   Final antenna pass 1: u_core.u_fifo.g_pointer_sync\[0\].u_read_sync.d at wire24576, ratio 197.17 against 200.0
   ...
   Final antenna pass 1: 14 diodes at a margin of 5%
   Final antenna pass 1: 166 decap cells cleared, diodes moved at most 6.2 um, 13 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   Final antenna pass: 0 gates within the margin after 1 passes
   Final antenna pass: 0 antenna nets after routing

==========================  ==========  ===============================================
stage                       wall time   result
==========================  ==========  ===============================================
last antenna pass           22 min      14 diodes on 13 nets, 0 routing violations
report, GDS, seal ring,     12 min
fill
==========================  ==========  ===============================================

Sign-off and own checks
-----------------------

``make -o gds signoff SIGNOFF_FLAGS="--record -j 12"`` ran in the same clone from 23:29 to
00:58 (1 h 29 min) and ended with exit status 0. The strict antenna check ran beside the
sign-off command, as ``make signoff`` now starts it, and took 1 h 28 min on one core.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 144 s
   PASS  slack        57 of 57 items passed, 304 s
   PASS  lvs          27 of 27 items passed, 2442 s
   PASS  drc          3 of 3 items passed, 2796 s
   figures: ... synth_cells=48308 ... power_mw=69.129 period_ns=8.333 setup_slack_ns=0.57671 hold_slack_ns=0.099802 ...
   SIGNOFF PASS linden_rbb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   ANTENNA PASS: no marker in .../eco/6_final.gds

==================================  =======================  =======================
figure                              run 29                   run 30
==================================  =======================  =======================
strict antenna check                8 markers, FAIL          0 markers, PASS
setup slack, slow corner            +0.578 ns                +0.577 ns
hold slack                          +0.100 ns                +0.100 ns
power of the workload               69.13 mW                 69.13 mW
static drop, VDD and VSS            0.760% and 0.591%        0.760% and 0.591%
cell area                           1.17203 mm2              1.17211 mm2
wire length                         4.08213 m                4.08245 m
``scan_out`` setup in ``shift``     +20.773 ns               +20.540 ns
clock insertion and skew, slow      3.008 ns and 0.574 ns    3.008 ns and 0.574 ns
capture reset clear path, setup     +0.302 ns                +0.303 ns
==================================  =======================  =======================

Every other own check gave run 29's result: floorplan (51.7% planned, 56.5% placed), chains
(2,327, 2,327, 2,327 and 2,326 flops), spares within 220.7 um, and the scan shift,
four-state reset and MBIST simulations on the final netlist (MBIST done after 20,502 cycles,
the planted ``B_DOUT[21]`` fault found). ``--record`` wrote ``runs/signoff.csv`` anew. The
hand-off views were written with ``make -o gds views``.

Not run
-------

- A rebuild of ``d3549e7`` from a clean checkout with one ``make signoff``. It would repeat
  run 29's steps, whose flow inputs are unchanged since ``01ad374``, and then this pass; the
  pass itself gave a byte-identical database twice.
- The kit's extra DRC rules, and an archive of this database.
