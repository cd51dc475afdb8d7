Run 08: first full sign-off
===========================

``signoff run signoff/linden_rbb.toml -D variant=base`` was run in full on the routed
database of run 07 (``base/6_final.odb``), with its GDS merged with the seal ring and metal
fill by the same steps that ``make gds`` applies to the final database. All three modes
(``func``, ``shift``, ``mbist``) were timed at the slow, typical and fast corners with
extracted parasitics. The commit was ``0dbc434`` with the flow settings of run 07. The
ECO stage that ``make gds`` runs after routing did not finish in this session (see below),
so this is the routed database before the ECO.

Results
-------

Passed: lock, design, size, bench, placement, structure, antenna, parasitics, corners,
coverage, equiv, crossings (18 items), macros, exceptions, constrained, sdc, gatesim, mutants,
power, rtl, routing and lvs (27 items, with the SRAMs and pad cells as the kit's black boxes).
The failures, each now a row of ``signoff/pending``:

.. code-block:: text

   FAIL  grid         10 of 11 items passed
           fail pins: 1664 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_7_7_tie4/VDD, ...
   FAIL  electrical   10 of 28 items passed
           fail slew/func/slow_1p08V_125C: 93 pins over; worst u_core.u_host.u_register_file.g_setting[38].u_clock_gate.u_cell/GATE 4.663 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 25 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04), fanout25086/X 448.6 fF (at most 300)
           fail slew/func/fast_1p32V_m40C: 12 pins over; worst u_core.u_capture.u_bank1.u_macro/B_BIST_ADDR[4] 0.7022 ns (at most 0.38)
   FAIL  slack        54 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.40736 ns, g_setting[16].value[0]$_DFF_PN0_/Q to u_core.u_tracking.u_dump_gate.u_cell_region_1/GATE; 12 of 20029 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.066327 ns, u_core.u_capture.u_bank1.read_data_a[29]$_DFF_P_/Q to ...read_data_a[30]$_DFF_P_/SCD; 7 of 19987 endpoints miss
           fail hold/func/typ_1p20V_25C: -0.011685 ns, ...u_collar_b.bist_address[6]$_DFF_P_/Q to u_core.u_frame.u_bank1.u_macro/A_BIST_ADDR[6]; 3 endpoints
           fail output_setup/shift/slow_1p08V_125C: -0.61086 ns, u_core.u_host.u_spi_port.spi_miso$_DFF_NN0_/Q to spi_miso
   FAIL  clocks       16 of 18 items passed
           fail port_skew/shift/slow_1p08V_125C/clk_core: 1.5615 ns (at most 1.2), u_core.u_capture.u_bank0.u_collar_a.bist_enable$_DFF_PN0_/CLK at 4.309, mean 2.747
   ERROR ir           0 of 1 items passed
           error run: the current of spare_7_7_tie4, spare_7_7_tie3, spare_7_7_tie1 and 829 more cannot be counted, since their supply pins are on no supply net

Causes
------

**Spare supplies.** The spare gates and ties are marked dont_touch so that repair leaves
them alone, and ``global_connect`` passes over dont_touch instances. Every one of the 832
marked spares kept its supply pins open through the whole flow, which fails ``grid`` and
stops ``ir``. ``spares.tcl`` and ``hold_eco.tcl`` now lift the mark around
``global_connect``. That was seen on the routed database: with the marks lifted, one
``global_connect`` left 0 of the 1,664 pins open.

**Clock-gate enables.** The register file's gated settings and the tracking dump gate have
clones in each region of their registers (``clock_gates.tcl``), and one enable net runs to
all of them. The longest of these nets has a 4.66 ns edge at the slow corner and sets the
setup miss of -0.407 ns at the far clones. The ECO stage buffers every such load that lies
more than 100 um from its driver.

**SRAM input edges and hold.** Capture SRAM BIST inputs are driven across their channel
and see 0.70 ns edges at the fast corner against the 0.38 ns that the SRAM's table allows.
The hold misses are small (-0.066 ns) and lie on scan inputs of the DOUT registers and on a
BIST address that crosses to a frame SRAM. Both are the ECO stage's work.

**Shift mode.** In ``shift`` the SPI and sample trees are ``clk_core`` behind the test
muxes, so their registers arrive later than the core tree's. ``spi_miso`` then misses its
output budget by 0.61 ns and the capture collars' port registers sit 1.56 ns from the mean.
These need the test clock paths balanced against the core tree, which the flow does not do
yet.

**spi_miso's load.** The board's 10 pF plus the bond pad and its wire come to 10.25 pF,
beyond the end of the tri-state pad's delay table at 10 pF. The output pads are listed under
``[[timing.macro_pin]]``, which holds their load to that range.

The project's own scripts on the same database:

.. code-block:: text

   clk_core, extracted, constraints/func.sdc
   corner   min (ns)   max (ns)  skew (ns)
   slow        2.345      2.993      0.648
   FAIL skew 0.648 ns at slow above 0.6 ns
   fast        1.059      1.348      0.290
   largest flop to spare distance 223.7 um (... to spare_2_0), limit 300.0 um
   PASS spare distance
   FLOORPLAN PASS: 0 items failed
   SCAN PASS 6_final: chains of 2322, 2322, 2321, 2321 flops shift 512 bits each in 2321, 2322, 2321, 2321 cycles
   RESET PASS 6_final: every control output known in 466 cycles from 4 cycles into reset, spi_miso released with spi_cs_n high, ID 4c524242
   MBIST PASS 6_final: mbist_done after 20502 cycles and mbist_fail 0 with no fault
   MBIST PASS 6_final: mbist_done after 20502 cycles and mbist_fail 1 with B_DOUT[21] of u_capture.u_bank2 stuck at 1

The skew on routed wires is 0.14 ns wider than on placement estimates (0.505 ns in run 07).

ECO stage
---------

The ECO stage (``flow/hooks/hold_eco.tcl``) read the routed database with its SPEF and
started from -0.09 ns hold and +0.17 ns setup. It padded the early clock leaves with 17
buffers (arrivals 2.462 to 3.142 ns became 2.695 to 3.142 ns), added 246 buffers on slow
edges and 80 delay cells for hold, which left -0.00 ns hold and +0.24 ns setup before
routing. Detailed placement then moved enough cells that 2,685 nets had to be routed again.
The incremental route went from 11,911 violations to none and the antenna pass after it to
none as well, but the run stopped in its last lines, because the script was edited while it
ran (the spare supply fix above). It has been started again. No database after the ECO
has been signed off yet.

DRC
---

The kit's decks ran on the merged GDS with seal ring and fill (``metal_fill.py`` took
2,142 s and raised Metal2 from 16.1% to 35.4% and GatPoly from 10.9% to 14.3% of the die).
The density deck took 2,362 s and found the fill short in two ways:

.. code-block:: text

   'GFil.g'   Global Density Violation
   'M2Fil.h'  Local Density Window Violation   (1200,400;2000,1200) and three more
   'M3Fil.h'  Local Density Window Violation   (1200,800;2000,1600), (1200,1200;2000,2000)
   'M4Fil.h'  Local Density Window Violation   (1200,800;2000,1600)

GatPoly is 14.3% against a minimum of 15%, and the 800 um windows over the dense logic east
of the capture column have less than 25% of Metal2 to Metal4, where the wires leave little
room for the 1 um fill squares.

The DRC check ended after 6,990 s with 3 of its 7 items passed, and the four density rules
as its only failures:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 6990 s
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1255.00, 1255.00) in linden_rbb
           fail rule/M2Fil.h: 4 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ... [%]: 25.00' at (1600.00, 800.00) ...
           fail rule/M3Fil.h: 2 of '5.18. M3Fil.h: ...' at (1600.00, 1200.00), (1600.00, 1600.00)
           fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: ...' at (1600.00, 1200.00)

Its back-end report also holds 645 markers of the recommended rule Pad.fR (metal exit from
a bond pad at least 7 um), a 70 um strip at the inner edge of each of the 49 bond pads where
it meets its pad cell, which the check does not count as failures. The verdict of the run:

.. code-block:: text

   SIGNOFF FAIL linden_rbb (not signed off): 23 passed; failed: grid, ir, drc, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` had no row yet; run 09 wrote it.

Not run or not judged: the stricter antenna deck was not run, and IR drop was not measured
by sign-off (see above).
