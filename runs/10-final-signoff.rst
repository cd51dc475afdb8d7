Run 10: ECO in locked rounds, new metal fill, and a full sign-off of the final database
=======================================================================================

The ECO stage (``make eco``, ``flow/hooks/hold_eco.tcl`` at commit ``ea74946``) was run again
on the routed database of run 07, then the rest of ``make gds`` (the flow's final report and
GDS of the ``eco`` variant, seal ring, ``scripts/metal_fill.py`` at ``f79b1cd``), then one
full ``signoff run signoff/linden_rbb.toml --record`` on the result and the project's own
checks of ``make signoff``. This database is the final one.

ECO stage
---------

Run 09 legalized its new cells among free neighbours and routed 2,685 nets again, and judged
hold on new nets that had no parasitics. This run keeps every cell that stood before LOCKED
while the new and resized cells are legalized, routes only the nets whose pins changed or
moved, repeats antenna repair until ``check_antennas`` is clean, and extracts (the platform's
OpenRCX rules) after each round, so that each hold round judges the wires of the round
before. The stage's own lines (8 threads, 2 h 40 min, of which six detailed routes took 16 to
27 minutes each):

.. code-block:: text

   ECO start: worst hold -0.092 ns, worst setup 0.171 ns
   Clock balance: arrivals 2.462 to 3.142 ns, padding below 2.692 ns
   Clock balance: 17 buffers, arrivals 2.695 to 3.142 ns
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 40 slew violations.
   [INFO RSZ-0035] Found 52 fanout violations.
   [INFO RSZ-0036] Found 21 capacitance violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 100 buffers in 103 nets.
   ECO placement: 4 cells of before moved, 102 nets to route again
   ECO round 1: antenna repair 1          (27 antenna violations)
   ECO round 1: antenna repair 2          (4)
   ECO round 1 routed and extracted: worst hold -0.097 ns, worst setup -0.524 ns
   ECO round 2: 56 delay cells
   ECO placement: 0 cells of before moved, 36 nets to route again
   ECO round 2: antenna repair 1          (1)
   ECO round 2 routed and extracted: worst hold 0.043 ns, worst setup -0.533 ns
   ECO round 3: 4 delay cells
   ECO placement: 0 cells of before moved, 4 nets to route again
   ECO round 3 routed and extracted: worst hold 0.050 ns, worst setup -0.543 ns
   [INFO ANT-0002] Found 0 net violations.

The four "moved" cells of round 1 are the seven that ``repair_design`` resized. The flow's
final report on the result gives ``wns max -0.54``, ``tns max -3.21``.

What it did not do: ``repair_design`` ran on the SPEF, which it cannot use for its own
estimates (EST-0027), so it judged slew and fanout with wire-load models. It left the long
SRAM input nets (``u_bank1.u_macro/A_MEN`` 1.59 ns against 0.6 ns in its own report), and
on the cloned clock-gate enable net of the lane dump gates it built chains of ``sg13g2_buf_1``
fanout buffers, eight loads each, whose edges of 1.0 to 1.5 ns make the worst setup path
(``slot_process`` to ``u_dump_gate.u_cell_region_1/GATE``, -0.543 ns in the stage's own
timing against +0.171 ns before it). A next round should estimate the routed nets' parasitics
(or keep the extracted ones) for ``repair_design``, and size those buffers up with
``repair_timing`` before the hold rounds.

Metal fill
----------

``scripts/metal_fill.py`` now fills between the wires with bars 1 um wide along each layer's
routing direction (4, 2, then 1 um long, each pass placing its grid per free polygon), and lays
GatPoly squares of 4.8 um at a 5.8 um pitch over the free front-end area as a pattern of
their own beside the Activ squares, as the kit's filler does. It reports its own lowest
800 um window. On this database (1,908 s):

.. code-block:: text

   layer        before    after
   Metal2        16.1%    38.5%
   Activ         33.6%    36.0%
   GatPoly       10.8%    18.7%
   lowest 800 um window (800 um windows in steps of 400 um from the die's corner)
   Metal2        26.1% at (1200, 800)
   Metal3        29.5% at (1200, 1200)
   Metal4        30.1% at (1200, 800)

Run 08's fill gave GatPoly 14.3% and windows down to 19% (by the same window count on
run 09's GDS).

Own checks on the final database
--------------------------------

.. code-block:: text

   clk_core, extracted, constraints/func.sdc
   corner   min (ns)   max (ns)  skew (ns)
   slow        2.591      3.150      0.559
   fast        1.175      1.418      0.243
   largest flop to spare distance 223.7 um (... to spare_2_0), limit 300.0 um
   SCAN PASS 6_final: chains of 2322, 2322, 2321, 2321 flops shift 512 bits each
   RESET PASS 6_final: every control output known in 466 cycles from 4 cycles into reset
   MBIST PASS 6_final: mbist_done after 20502 cycles and mbist_fail 0 with no fault
   MBIST PASS 6_final: mbist_done after 20502 cycles and mbist_fail 1 with B_DOUT[21] of u_capture.u_bank2 stuck at 1

``scripts/check_floorplan.py`` passed on the placed database.

Sign-off
--------

``signoff run signoff/linden_rbb.toml --out build/signoff/final --record`` on the final
database, in all three modes and at all three corners (commit ``ea74946``, with the pending
list of ``714088d``), 1 h 48 min:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 146 s
           fail pending/nets: nothing fails under the pending row linden_rbb:antenna:nets: remove the row
   FAIL  electrical   10 of 29 items passed, 187 s
   FAIL  slack        60 of 64 items passed, 202 s
           fail pending/hold/*: nothing fails under the pending row linden_rbb:slack:hold/*: remove the row
           fail setup/func/slow_1p08V_125C: -1.2245 ns (at least 0), u_core.u_tracking.slot_process$_DFF_P_/Q
                to u_core.u_tracking.u_dump_gate.u_cell_region_1/GATE; 32 of 20029 endpoints miss, by 16.02 ns in all
           fail output_setup/shift/slow_1p08V_125C: -0.85926 ns (at least 0), ...spi_miso$_DFF_NN0_/Q to spi_miso
           fail setup/mbist/slow_1p08V_125C: -1.2245 ns (at least 0), the same path
   OPEN  clocks       16 of 18 items passed, 317 s
           fail port_skew/shift/slow_1p08V_125C/clk_core: 1.8049 ns (at most 1.2), ...u_collar_a.bist_enable$_DFF_PN0_/CLK at 4.768, mean 2.963
           fail port_skew/shift/typ_1p20V_25C/clk_core: 1.2816 ns (at most 1.2), ...spi_miso$_DFF_NN0_/CLK at 3.184, mean 1.903
   PASS  ir           2 of 2 items passed, 1351 s
   FAIL  routing      5 of 9 items passed, 1933 s
           fail rules/Min_Area/Metal2: 8428 in .../routing/violations.txt
           fail rules/Min_Area/Metal3: 1104, rules/Min_Area/Metal4: 394, rules/Metal_Spacing/Metal2: 6
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   PASS  lvs          27 of 27 items passed, 2298 s
   OPEN  drc          6502 s
           fail rule/GFil.j 2733, rule/M2.d 45693, rule/M3.d 7246, rule/M4.d 2377, rule/M2.b 3,
                rule/M2Fil.b 90, M3Fil.b 96, M4Fil.b 18, M5Fil.b 3,
                metal1/3/4/5_filler_Offgrid 14248, 25368, 46568, 32068
   figures: ... cell_area_um2=1.1553e+06 wire_length_um=4.123e+06 power_mw=69.236 period_ns=8.333
            setup_slack_ns=-1.2245 hold_slack_ns=0.045756 timed_endpoints=71155
   SIGNOFF FAIL linden_rbb (not signed off): 23 passed; failed: routing, antenna, slack, electrical;
            open: drc, clocks; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, bench, placement, structure, parasitics, corners, equiv, grid,
coverage, crossings (18 of 18), exceptions, constrained, sdc, macros, gatesim, mutants (27 of
30 and 18 of 20, the same five survivors as run 08), power (69.24 mW on the workload), ir
(0.708% on VDD, 0.550% on VSS), rtl, lvs and goals. ``record`` wrote 15 figures to
``runs/signoff.csv``.

================================  ==========================  ==============================
figure                            run 08, before the ECO      run 10, final
================================  ==========================  ==============================
setup, func and mbist, slow       -0.407 ns (12 endpoints)    -1.225 ns (32 endpoints)
hold, every mode and corner       -0.066 ns (7 endpoints)     +0.046 ns (pass)
spi_miso output, shift            -0.611 ns                   -0.859 ns
port skew, shift, slow            1.562 ns                    1.805 ns
slew pins over, slow              93                          50
capacitance pins over, slow       25                          14
fanout                            5 pins over                 pass
grid, IR drop                     1,664 open pins, no run     pass, 0.708% / 0.550%
antenna                           pass                        pass
routing                           pass                        14,932 markers (no patches)
DRC                               density only                density passes; fill and patches
LVS                               pass                        pass
================================  ==========================  ==============================

Diagnosis of the misses:

- Routing and the minimum-area DRC markers: the ECO extracted parasitics in its own session
  after each routed round (``extract_parasitics``), which drops every routing patch, and wrote
  the database afterwards. The base database kept its patches and passed. The next ECO must
  extract from a written copy in another process, or write the database before extracting. A
  plain ``detailed_route`` on the final database, tried by hand afterwards to restore the
  patches, stopped at once with ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on net
  ``net1272`` (Metal2, at 2124.5, 2028.4 um), so that net's wire must be destroyed and routed
  again first.
- Setup: the chains of ``sg13g2_buf_1`` that the ECO's ``repair_design`` built on the cloned
  clock-gate enable net, described above. Swapping five of them for ``sg13g2_buf_4`` in the
  flow's own timing of this database, without routing, moved its worst setup from -0.54 to
  +0.11 ns.
- Fill: each free polygon got its own grid origin (``fill_region`` with no origin). That
  raised the density but put filler off the 5 nm grid, and grids of neighbouring polygons
  came closer than 0.42 um. The GatPoly pattern was laid over the Activ squares without
  regard to them, so where a GatPoly square partly covers an Activ square it does not extend
  0.18 um past it (GFil.j). The fix is grids with origins on the 5 nm grid (several origins
  in turn, each on what the last left) and a tile whose GatPoly squares either cover an
  Activ square with margin or keep clear of it.
- Hold now passes at every corner and mode: the rounds judged routed, extracted wires.
- The shift-mode items and spi_miso's pad load are as in run 08.

The pending list was brought up to this run after it: the rows for hold, antennas and fanout,
which the run asked to remove, are gone, and the routing and DRC rows give this run's figures.
The stricter antenna deck (the kit's antenna deck with the diode credit removed, written at run
time outside the repository) was run by hand on this GDS in 89 minutes and reported no marker
in any of its rules; it has not been seen to fail on a bad input, so it counts for nothing.

``make views -o gds`` then wrote every hand-off view from this database in about two minutes
(GDS 125 MB, LEF, both netlists, Liberty at the slow and fast corners, SPEF and the three mode
SDC files; the views session reported ``worst slack min 0.05``). A first ``make views``
without ``-o gds`` began to rebuild the ECO stage and was stopped before it wrote anything.

CI (``.ci/run`` in a clean clone with an empty HOME) passed on ``ea74946`` in 1,467 s, run
beside the sign-off.
