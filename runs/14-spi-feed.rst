Run 14: the SPI tree fed from the tap, and room for the ECO's cells
===================================================================

Run 13 left the shift port skew at 1.729 ns against 1.2 ns, because the SPI test mux took
``clk_core`` from a leaf of the core tree, and its ECO stage did not produce a final database.
This run rebuilt the chip from the clock tree with a feed of its own for the SPI mux, and
found and fixed why the ECO's routed hold fell so far below its edit step.

The SPI mux's feed
------------------

In shift, chain 0 begins with the ``spi_miso`` register, which takes the falling edge of
``clk_core``. The clock pad passes a falling edge 1.115 ns after a rising one at the slow
corner (``u_pad_clk_core/p2c``, 0.116 ns rising and 1.231 ns falling into a 1 ns edge), so
that register is late by that much against every rising-edge port register, whatever the tree
does. Below a leaf of the core tree it also carried the mux and the SPI tree's three levels,
and it came 1.73 ns after the mean. ``clock_trunk.tcl`` now takes the mux's ``clk_core``
input off the core sinks and drives it from the tap through buffers of its own, spaced like
the trunk (``CLOCK_FEED_MUXES``):

.. code-block:: text

   Clock feed 0: 3 buffers to u_core.u_clocks.u_spi_clock_mux.u_cell over 1254 um

The clock tree was built again on run 13's placement (commit ``044ec1f``, 6 min 20 s). The
arrivals of the eight shift port registers at the slow corner, from placement estimates with
the shift constraints, by a probe script that was not kept:

=====================================================  =================  =================
register                                               run 13's tree      with the feed
=====================================================  =================  =================
``u_spi_port.spi_miso`` (falling edge, chain 0 head)   4.714 ns (+1.523)  3.847 ns (+0.736)
the other seven (rising edge)                          2.892 to 3.021 ns  2.924 to 3.053 ns
mean                                                   3.191 ns           3.111 ns
=====================================================  =================  =================

The core tree did not change: the balance step padded the same early leaves, and setup and
hold after the tree's repair were +0.21 ns and -0.09 ns (run 13: +0.29 ns and -0.09 ns).

Global routing and the route stage
----------------------------------

Global routing took 47 min 4 s with no overflow, and ended at -0.27 ns setup and -0.83 ns hold
on its estimates (run 13: -0.32 ns and -0.96 ns). The route stage now repairs antennas twice
after the first detailed route instead of five times, since run 13's last three repairs left
the same net over the ratio and took 54 minutes. Here the first route left 18 nets over the
ratio and one repair cleared them all, so the stage took 1 h 36 min against run 13's 2 h 41 min.

The ECO stage
-------------

``make gds`` on this tree at commit ``86b9a0d`` (the ECO of run 13's fifth attempt: decap
room of 15 um, the clock slew step on sink pins only), 19:06 to 20:32, 8 threads:

.. code-block:: text

   ECO round 1 start: worst hold -0.476 ns, worst setup -0.272 ns
   Clock slew: 3997 nets, 11 drivers sized up, 7 buffers added
   Clock balance: 15 buffers, arrivals 2.692 to 3.142 ns
   ECO round 1: 23 cells sized for slew and capacitance, 1 for setup
   ECO round 1: 237 delay cells
   ECO round 1 edited: worst hold 0.100 ns, worst setup 0.077 ns
   ECO round 1: 2946 decap cells (90.4 pF) cleared around 654 new or resized cells
   ECO round 1 legalization: 35 dlygate4sd1 cells moved over 20 um, farthest 108.3 um
   ECO round 1 routed and extracted: worst hold 0.010 ns, worst setup 0.244 ns
   ECO round 2: 63 delay cells
   ECO round 2 routed and extracted: worst hold 0.098 ns, worst setup 0.272 ns
   ECO round 2: 0 antenna nets, 0 before the round

Both rounds routed without an antenna repair. The stage, with the base's final report, the
seal ring, the GDS and the metal fill, took 1 h 27 min.

Sign-off of the final database
------------------------------

``signoff run signoff/linden_rbb.toml -D variant=run14`` with every group but ``drc`` and
``lvs`` (21 min), and those two in a run of their own beside it:

.. code-block:: text

   figures: setup_slack_ns=0.27176 hold_slack_ns=0.097545 power_mw=70.173 cell_area_um2=1.1659e+06
   PASS  lock, design, size, placement, bench, structure, equiv, crossings, parasitics,
         corners, grid, coverage, macros, gatesim, constrained, exceptions, sdc, power,
         mutants, rtl, ir, routing, goals
   pass  port_skew/shift/slow_1p08V_125C/clk_core: 0.64138 ns (at most 1.2),
         u_core.u_host.u_spi_port.spi_miso$_DFF_NN0_/CLK at 3.477, mean 2.835
   pass  slew/func/typ_1p20V_25C (clocks): 110.68 ps (at most 150)
   pass  drop/VDD 0.70767 % (at most 1.6), drop/VSS 0.55592 %
   fail  record: setup_slack_ns 0.27176, recorded as -1.2245; timed_endpoints 67437,
         recorded as 71155; exceptions 40, recorded as 33
   OPEN  electrical   16 of 28 items passed
        fail slew/func/slow_1p08V_125C: 11 pins over; worst u_core.u_capture.u_bank0.u_macro/A_DIN[13] 1.287 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core.u_search.u_wipeoff.word[1]$_DFFE_PP_/Q 307.3 fF (at most 300)
   slack, clocks, antenna: every item passes; their only failures are pending rows with
         nothing left under them, which this record's commit removes

Setup (+0.272 ns), hold (+0.098 ns), the shift port skew (0.641 ns), the clock slew and the antennas pass in every
mode and corner. The slew misses are the ECO's diodes at SRAM inputs, which started at the
SRAM's origin (run 13's record has the case). The three capacitance misses are drivers that
the edit step left just under 300 fF on the extraction and that the routed nets put 1 to 2%
over. ``runs/signoff.csv`` still holds run 10's figures, so the record check fails until a run
that signs off renews it. The project's own checks on the same database all pass:

=====================================  ==========================================================
check                                  result
=====================================  ==========================================================
``scripts/clock_report.tcl``           insertion 3.082 ns, skew 0.513 ns at the slow corner
                                       (0.292 ns fast)
``scripts/spare_distance.py``          221.0 um at most
``make scan-sim``                      four chains of 2,322, 2,322, 2,322 and 2,321 flops shift
``make reset-sim``                     every control output known 466 cycles after reset
``make mbist-sim``                     done after 20,502 cycles, fail 0 without a fault and 1
                                       with ``B_DOUT[21]`` of ``u_bank2`` stuck at 1
=====================================  ==========================================================

DRC and LVS
-----------

The decks' run on this GDS (``--only drc,lvs``) started at 20:33 beside the other groups.
LVS passed after 43 min (27 of 28 items; the one failure is the pending row that this
record's commit removes), with the SRAMs and the kit's pad cells as black boxes. DRC passed
after 1 h 55 min:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6898 s
        fail pending/*: nothing fails under the pending row linden_rbb:drc:*: remove the row
        note: not counted: 645 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

So the fill on die-anchored grids and the ECO that keeps the router's patches hold on a
whole chip: run 10's GDS had 176k markers. DRC and LVS were not run on run14b's GDS.

The ECO again, without diodes at SRAM inputs
--------------------------------------------

The stage was run once more on this run's routed database at commit ``faefc79``, which
skips SRAM and pad inputs in the diode step (``make gds`` on a copy of the tree, from 20:20).
Its first round, against the same round of the run above:

.. code-block:: text

   ECO round 1: 346 diodes on long changed nets                           (360)
   ECO round 1 legalization: 13 antennanp cells moved over 20 um, farthest 59.5 um   (27, 268.9 um)
   ECO round 1 routed and extracted: worst hold -0.059 ns, worst setup 0.230 ns      (+0.010, +0.244)

On its extraction one SRAM data pin was over its slew limit at the slow corner
(``u_bank2``'s ``A_DIN[9]``, 0.65 ns against 0.60 ns), where the same step of the run above
had six, up to 1.15 ns. The second round needed one antenna repair and ended at hold
+0.098 ns and setup +0.270 ns with no antenna net; the stage took 1 h 55 min in all, beside
the sign-off above. ``signoff run ... --only slack,electrical,clocks,antenna -D
variant=run14b`` on its final database (4 min):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       18 of 18 items passed
   OPEN  electrical   22 of 28 items passed
        fail slew/func/slow_1p08V_125C: 5 pins over; worst place20431/A 2.525 ns (at most 2.507), _53562_/B 2.525 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _53251_/Y 303.9 fF (at most 300), u_pad_spi_miso/pad 1e+04 fF (at most 1e+04)
   figures: period_ns=8.333 setup_slack_ns=0.2703 hold_slack_ns=0.097545

No SRAM pin is over its limit any more. The five slew pins are the loads of one net whose
driver sits 0.7% over at the slow corner, and the capacitance items are a driver 1.3% over
and the ``spi_miso`` pad, whose 9.75 pF of board load, its own pin and the short wire to its
bond pad come to just above its table end of 10 pF. The typical and fast corners pass. DRC,
LVS and the other groups were not run on this database. (The bond pad's wire has no extracted
parasitics: the excess is the pad pin's own 0.2505 pF, as ``15-release.rst`` shows.)

Figures
-------

======================================  =================  ====================  ===================
item (slow corner unless named)         run 13, final      run 14, before ECO    run 14, final
======================================  =================  ====================  ===================
setup slack                             +0.105 ns          -0.272 ns             +0.272 ns
hold slack, worst corner                +0.095 ns          -0.476 ns             +0.098 ns
shift port skew                         1.590 ns           not measured          0.641 ns
clock insertion / skew (own script)     3.197 / 0.602 ns   not measured          3.082 / 0.513 ns
slew pins over                          15                 not measured          11
capacitance pins over                   1 (pad at 10 pF)   not measured          3
antenna nets                            0                  0                     0
route stage wall time                   2 h 41 min         1 h 36 min            
======================================  =================  ====================  ===================

Run 13's final is the fifth ECO attempt on run 13's routed database (its record). Run 14's
figures before the ECO are the ECO stage's reading of the extraction.
