Run 12: rebuild with the registered dump gate enable, the shift test program and the new ECO
============================================================================================

A rebuild of the chip from synthesis with the fixes that run 10's sign-off asked for, all in
one run: the tracking dump gate's enable registered one cycle early (``rtl/tracking_unit.sv``,
the specification's RTL freeze section), scan chains that end on the core clock tree, a last
``repair_design`` on routed estimates and an antenna ratio margin at global routing, the
rewritten ECO stage (run 11), and the tiled metal fill. Flow at commit ``0987e60`` up to
routing (``make route``, started 02:34), the ECO and GDS at ``b39051a`` with ``make gds
ECO_ROUNDS=1``. Every stage ran with 8 threads, beside the ECO trial of run 11 and the
helpers' tests until 05:30, so the route stage's time is an upper bound.

Stage times
-----------

======================  ============  ============================================================
stage                   wall time     note
======================  ============  ============================================================
synthesis               1 min 21 s    47,337 cells (9,287 flops)
floorplan               1 min 6 s
placement               17 min 50 s   global placement 11 min 41 s
clock tree              7 min 3 s     setup +0.15 ns, hold -0.07 ns after repair (estimates)
global routing          25 min 2 s    setup -0.04 ns, hold -0.32 ns; 1 antenna net left
detailed routing        2 h 7 min     59 min, then two antenna repairs of 30 and 28 min
final report, base      9 min 30 s    flow's extraction: setup -0.096 ns, hold -0.491 ns
ECO, one round          1 h 27 min    three detailed routes of 32, 16 and 17 min
GDS and fill            14 min        final report, stream, fill (4 min)
======================  ============  ============================================================

Before the ECO
--------------

``signoff run signoff/linden_rbb.toml --only slack,clocks,electrical -D variant=base``
(12 min) on the routed database before the ECO:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.8009 ns (at least 0), u_core.u_tracking.u_loop.write_select[3]$_DFFE_PN0P_/Q
        to u_core.u_tracking.u_loop.operand_b[11]$_SDFF_PN0_/D; 16 of 20014 endpoints miss, by 6.592 ns in all
   fail hold/func/slow_1p08V_125C: -0.53191 ns, u_core.u_capture.write_data[1]$_DFFE_PP_/Q to
        u_core.u_capture.u_bank1.u_macro/A_DIN[1]; 24 of 19973 endpoints miss
   fail pending/output_setup/shift/*: nothing fails under the pending row ...: remove the row
   fail pending/port_skew/shift/*: nothing fails under the pending row ...: remove the row
   fail slew/func/typ_1p20V_25C (clocks): 346.69 ps (at most 150), u_core.u_capture.u_bank3.u_collar_a.bist_memory_enable$_DFF_PN0_/CLK
   fail slew/func/slow_1p08V_125C: 100 pins over; worst ...g_setting[39].u_clock_gate.u_cell_region_3/GATE 3.611 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst u_core.u_capture.u_bank1.u_macro/A_CLK 0.6467 ns (at most 0.476)
   fail capacitance/func/slow_1p08V_125C: 13 pins over; worst place19877/X 385.5 fF (at most 300)

The dump gate is no longer among the misses: no path to ``u_dump_gate`` is in the failing
set. The shift test program and the chain ends close the shift output budget and the shift
port skew (both pending rows now have nothing under them). The capacitance items no longer
include the ``spi_miso`` pad.

Setup still misses by 0.80 ns at the slow corner, at 16 endpoints elsewhere: in the tracking
loop (``write_select`` to ``operand_b``, through a ``sg13g2_nand3_1`` that drives 203 fF with
a 2.7 ns edge and an ``sg13g2_a21oi_1`` that drives 103 fF) and at the enables of other
cloned clock gates (``g_setting[28]`` to ``u_rotation_gate.u_cell_region_12``, through four
``sg13g2_buf_1`` fanout buffers of 230 to 313 fF each). The flow's own timing of the same
database read -0.096 ns: its repairs judged these nets on estimates that sign-off's
extraction at the slow corner reads about 0.7 ns slower, so the weak drivers stayed. The
issue is the flow's choice of the smallest cells on long routed nets, not the RTL.
The item "the routed database before any ECO meets setup" is therefore not met.

ECO and final database
----------------------

``make gds ECO_ROUNDS=1`` (one round, so that the sign-off below fitted the working day; the
committed default is two) ran the rewritten stage on this database: 1 h 27 min, of which
three detailed routes took 32, 16 and 17 minutes with 5 minutes of pin access before each,
then the flow's final report, the GDS and ``scripts/metal_fill.py`` (4 min):

.. code-block:: text

   ECO round 1 start: worst hold -0.491 ns, worst setup -0.096 ns
   Clock slew: 3938 nets, 11 drivers sized up, 70 buffers added
   Clock balance: 15 buffers, arrivals 2.690 to 3.137 ns
   ECO round 1: 27 delay cells
   [INFO RSZ-0034] Found 45 slew violations.
   [INFO RSZ-0035] Found 37 fanout violations.
   [INFO RSZ-0038] Inserted 91 buffers in 74 nets.
   [INFO RSZ-0094] Found 16 endpoints with setup violations.
   ECO round 1 edited: worst hold 0.023 ns, worst setup 0.346 ns
   ECO round 1: 372 diodes on long changed nets
   ECO round 1 placement: 15 cells of before moved, 176 nets to route again
   [INFO ANT-0002] Found 6 net violations.     (32 in run 11 without the diodes)
   ECO round 1: antenna repair 1
   ECO round 1: antenna repair 2
   ECO round 1 routed and extracted: worst hold -0.108 ns, worst setup -0.401 ns

No EST-0027 line appeared. Sign-off of the final database, every class but DRC, LVS,
mutants and coverage (``signoff run ... --only lock,design,bench,gatesim,size,equiv,rtl,
structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,goals -j 8``):

.. code-block:: text

   PASS  clocks       18 of 18 items passed, 626 s
   PASS  antenna      1 of 1 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  crossings    18 of 18 items passed, 183 s
   OPEN  electrical   13 of 28 items passed, 423 s
           fail slew/func/slow_1p08V_125C: 15 pins over; worst ...g_setting[25].u_clock_gate.u_cell_region_1/GATE 2.75 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 15 pins over; worst fanout25756/X 373.2 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 3 pins over; worst u_core.u_capture.u_bank1.u_macro/A_ADDR[6] 0.5259 ns (at most 0.476)
           fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_core.u_capture.u_bank1.u_macro/A_ADDR[6] 0.4235 ns (at most 0.38)
   FAIL  slack        46 of 57 items passed, 426 s
           fail hold/func/slow_1p08V_125C: -0.11749 ns, u_core.u_capture.write_data[17]$_DFFE_PP_/Q to
                u_core.u_capture.u_bank1.u_macro/A_DIN[17]; 2 of 19973 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.067833 ns, same path; 52 of 19973 endpoints miss
           fail setup/func/slow_1p08V_125C: -1.1426 ns, u_core.u_tracking.u_loop.write_select[4]$_DFFE_PN0P_/Q to
                u_core.u_tracking.u_loop.operand_b[11]$_SDFF_PN0_/D; 25 of 20014 endpoints miss, by 6.935 ns in all

The other classes of that run passed: routing (6 of 6, 1,220 s), IR drop (0.712% at
69.4 mW), power, grid, gate-level simulation (22 of 22), equivalence, RTL match, crossings,
structure, macros, placement, parasitics, corners, sdc, constrained, exceptions, bench and
goals: ``SIGNOFF FAIL linden_rbb (not signed off): 23 passed; failed: slack; open:
electrical; not run: coverage, mutants, drc, lvs``. Mutants and coverage passed in CI on the
same RTL (commit ``3de1fcf``). DRC and LVS were not run on this GDS in the time left.

The project's own checks on the same database:

.. code-block:: text

   FAIL chains:0: a falling-edge flop follows a rising-edge one        (placed database)
   slow        2.596      3.343      0.747
   FAIL skew 0.747 ns at slow above 0.6 ns
   fast        1.153      1.534      0.381
   largest flop to spare distance 219.4 um, limit 300.0 um
   SCAN PASS 6_final: chains of 2322, 2322, 2322, 2321 flops shift 512 bits each in 2321, 2322, 2322, 2321 cycles
   RESET PASS 6_final: every control output known in 466 cycles from 4 cycles into reset
   MBIST PASS 6_final: mbist_done after 20502 cycles and mbist_fail 0 with no fault

Before and after
----------------

=====================================  ======================  =====================  ======================
item (slow corner unless named)        run 10, final           run 12, before ECO     run 12, final
=====================================  ======================  =====================  ======================
setup, func and mbist                  -1.225 ns (32)          -0.801 ns (16)         -1.143 ns (25)
hold, worst corner                     +0.046 ns               -0.532 ns (24)         -0.117 ns (2; 52 fast)
``spi_miso`` output budget, shift      -0.859 ns               masked                 masked
port-register skew, shift              1.805 ns                pass                   pass
clock-pin slew, typical                pass                    347 ps (1 pin)         pass
slew pins over                         50                      100                    15
capacitance pins over                  14 (pad 10.25 pF)       13 (pad off the list)  15
routing rules                          9,932 violations        n/a                    pass
clock skew (own script)                0.559 ns                n/a                    0.747 ns
=====================================  ======================  =====================  ======================

Causes and what comes next
--------------------------

**Setup.** The dump gate is closed at its cause: its enable is one register now, and no path
to its copies is among the misses. What is left is the flow's choice of weak cells on long
routed nets. The worst path runs through an ``sg13g2_nand3_1`` into 201 fF (2.2 ns) and an
``sg13g2_a21oi_1`` into 103 fF (2.2 ns), and the ECO's own fanout repair added an
``sg13g2_buf_1`` with 15 loads and 246 fF. All three repairs (placement, global route, ECO)
judged these nets on estimates, which read them far lighter than the extraction. The ECO
needs a sizing step judged on the extraction (the resizer refuses a SPEF, so this is a
``replace_cell`` loop along the failing paths, as the hold step already inserts cells on the
extraction), and the flow's fanout repair should not use ``sg13g2_buf_1`` on routed nets.

**Hold.** One round left 52 endpoints at the capture SRAM inputs between -0.07 and -0.12 ns,
the paths whose clock the ECO's clock slew step had changed after hold was judged. The
committed two rounds judge them again on the first round's extraction.

**Clock skew.** The 70 clock slew buffers of the ECO moved the latest leaves to 3.343 ns, and
the skew by the project's script rose to 0.747 ns at the slow corner (insertion delay stays
under 3.5 ns). The padding must follow the slew step on arrivals that include it; here it ran
on the same extraction, with the new buffers unannotated.

**Chain 0.** This build moved a core flop ahead of the SPI port's falling-edge flops, which
the floorplan check rejects. ``scan_stitch.tcl`` now leaves the falling-edge flops at the
head (commit ``3de1fcf``); the scan shift simulation passes on this database, since its depth
counts each run of falling-edge flops.

**Metal fill.** The kit's decks through ``signoff run ... --only drc -D variant=filltest``
(5,954 s) on run 10's layout with the new fill: GFil.j, MxFil.b and the off-grid markers are
gone (2,733, 207 and 118,252 in run 10), and density passes. What is left is run 10's
database: ``M2.b`` 3, ``M2.d`` 45,693, ``M3.d`` 7,246, ``M4.d`` 2,377, the minimum-area
patches that its ECO lost and that run 11's ECO keeps. The fill's own report on that layout:

.. code-block:: text

   layer       before   after  rule     lowest window           highest window          rule     result
   Activ        33.6%   40.2%  35-55%    36.8% at (1200, 1200)   44.6% at (1600, 1600)  25-65%   pass
   GatPoly      10.8%   22.9%  >=15%     21.1% at (0, 1600)      27.1% at (1200, 400)   none     pass
   Metal2       16.1%   39.1%  35-60%    27.2% at (1200, 800)    44.6% at (0, 1600)     25-75%   pass
   Metal3       34.2%   49.0%  35-60%    30.5% at (1200, 1200)   58.3% at (1600, 1600)  25-75%   pass

**Time.** The rebuild's stages came to: synthesis to the routed database 3 h 1 min, the base
final report 10 min, the ECO 1 h 27 min, the GDS and fill 14 min; the sign-off subsets above
took 12 to 25 minutes each, and DRC, which was not run here, about 1 h 50 min in run 10.
Detailed routing and its antenna repairs (four routes of 16 to 59 minutes here) are most of
it. A full ``make signoff`` at this state would take about 7 hours.
