Run 20: the release run of release 1.1
======================================

Release 1.1 is release 1.0 with the beam change interrupt (``IRQ_STATUS[3]`` and
``IRQ_ENABLE[3]``), made on release 1.0's masks with spare cells and new metal only. We built
it from a clean clone of commit ``146823e``, with the locked limits beside it:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--record"

It started at 22:22:44 with 8 threads, beside run 17's sign-off, run 18's ECO and a router
experiment, and ended at 23:58:06 with exit status 0: 1 h 35 min in all.

=============================================  ===========  ==========
stage                                          ended        wall time
=============================================  ===========  ==========
synthesis of the new RTL                       22:24:22     1 min 38 s
archive read, patch edits                      22:24:52     30 s
patch route, 34 nets, others held              22:28:36     3 min 44 s
wire comparison, constraints                   22:29:32     56 s
extraction and slack of the patched database   22:31:06     1 min 34 s
final report                                   22:39:11     8 min 5 s
GDS, seal ring, fill, picture                  22:44:13     5 min 2 s
sign-off with ``--record``                     23:47:57     1 h 3 min
own checks                                     23:58:06     10 min 9 s
=============================================  ===========  ==========

The patch
---------

The patch stage reads ``release/1.0/linden_rbb.def.xz`` and nothing else of release 1.0. It
finds the nets it needs by the archived names and checks the cell behind each, then moves
pins. The new RTL's synthesis gives the two new registers and three changed cones: the next
state of ``beam_change`` and of ``beam_change_enable``, ``irq_level``'s next state, and bit 3
of the read value ahead of the answer register. They were mapped by hand onto the three
spare groups nearest the register file, with unused inputs left on their tie cells:

==========================  =======  ===================================================================
spare                       group    function and nets
==========================  =======  ===================================================================
``spare_4_7_flop0``         4,7      ``beam_change_enable`` (IRQ_ENABLE[3]), D from the mux, scan after
                                     ``read_data[6]``
``spare_4_7_flop1``         4,7      ``beam_change`` (IRQ_STATUS[3]), scan after flop0
``spare_4_7_mux2_1``        4,7      enable's next state: ``access_data[3]`` when the IRQ_ENABLE clock
                                     gate's enable is high, else the flop itself
``spare_4_7_nor2_2``        4,7      inverter (B tied low): ``access_data[3]`` inverted
``spare_4_7_o21ai_1``       4,7      keep term, low when the bit is set and not cleared: ``_05234_``
                                     (IRQ_STATUS write, inverted), the inverted data bit, the bit
``spare_4_7_nand2_2``       4,7      ``beam_change`` next state from the set and keep terms
``spare_4_7_a21oi_1``       4,7      ``irq_level``'s old next state ``_00102_`` or both new bits,
                                     inverted
``spare_4_7_inv_2``         4,7      drives ``irq_level``'s D pin
``spare_5_6_inv_2``         5,6      ``frame_enable`` again, from its inverted copy ``_18082_``
``spare_5_6_nand2_2``       5,6      set term: ``restart`` and ``frame_enable``, inverted
``spare_4_6_a21oi_1``       4,6      old read bit ``net19317`` or ``beam_change`` with the IRQ_STATUS
                                     read select, inverted
``spare_4_6_nand2_2``       4,6      ``beam_change_enable`` with the IRQ_ENABLE read select, inverted
``spare_4_6_o21ai_1``       4,6      nand2 (A2 tied low): the new read bit, into ``_66612_`` pin B1
==========================  =======  ===================================================================

Both flops take the core reset and ``scan_en`` from the ``irq_level`` register's own leaves.
The chain that passes the register file, chain 3, took them between two frame bank registers
and grew from 2,321 to 2,323 flops, so the four chains still differ by one flop at most and
no flop had to move between chains. Every flop of the groups already hung on ``clk_core``,
so the clock tree is unchanged. Of each group's cells, ``buf_2`` and ``xor2_1`` stay unused
in 4,7, and 4,6 and 5,6 keep both flops and five gates each.

34 nets changed pins: 13 new, the 9 tie nets that lost pins, and 12 existing nets that gained
or lost a load. Every other signal net was made special for the run, with a copy of its
shapes as fixed obstacles:

.. code-block:: text

   Patch route: 55879 nets held, 34 to route on Metal2-Metal5
   Patch route: 34 nets in 218.7 s, peak memory 2657 MB, 0 DRC violations, 0 antenna nets, 0 unrouted
   compare_wires: 55947 nets, 34 listed, 34 changed, 4671348 wire entries held, 156304 cells, 0 spacing findings near the routed nets
   compare_wires: PASS, only listed nets changed
   ECO round patch routed and extracted: worst hold 0.098 ns, worst setup 0.383 ns
   ECO round patch routed and extracted: 0 pins over a slew or capacitance limit

The new wiring is 4,864 um long (Metal2 1,689 um, Metal3 2,276 um, Metal4 894 um, Metal5
4 um) with 329 vias. No net broke the antenna ratio, so no second pass on Metal3 to Metal5
was needed. No spare buffer was needed for hold or slew either: the worst hold and setup of
the chip are those of release 1.0, on paths the patch does not touch.

Sign-off
--------

Sign-off ran beside run 17's and took 1 h 3 min, as long as its longest check, DRC. Every group
passed in ``func``, ``shift`` and ``mbist``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 300 s
   PASS  slack        57 of 57 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  clocks       18 of 18 items passed, 592 s
   PASS  frozen       13 of 13 items passed, 708 s
           note: netlist: frozen.except allows 16 changes
   PASS  rtl          6 of 6 items passed, 2116 s
   PASS  lvs          27 of 27 items passed, 2899 s
   PASS  drc          3 of 3 items passed, 3808 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=512 bench_track_latency_cycles=7 synth_cells=47381 die_area_um2=6.3001e+06
     core_area_um2=3.1832e+06 cell_area_um2=1.1662e+06 wire_length_um=4.066e+06 power_mw=70.171 period_ns=8.333
     setup_slack_ns=0.38307 hold_slack_ns=0.097545 timed_endpoints=67453 exceptions=40 excepted_endpoints=966
     max_delays_ns=127.94
   SIGNOFF PASS linden_rbb: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` compared the patched database with the archive's: no cell added, removed,
resized or moved, the base layers, ports, pins, pin order, outline and clock tree equal, no
change on TopVia1, TopMetal1, TopVia2 or TopMetal2, and the netlist equal but for the 16
cells that the configuration names (13 spares, ``irq_level``'s register, the read
multiplexer ``_66612_`` and the chain member ``read_data[9]``). Its ``nets_rerouted`` figure
is 34, the patch's net list. ``equiv`` proved the patched netlist equal to the synthesis of
the new RTL, register by register.

==========================  =================  =================
figure                      release 1.0        release 1.1
                            (run 16)           (run 20)
==========================  =================  =================
setup slack, slow corner    +0.383 ns          +0.383 ns
hold slack                  +0.098 ns          +0.098 ns
power, workload             70.17 mW           70.17 mW
static drop VDD / VSS       0.708% / 0.556%    0.708% / 0.556%
synthesised cells           47,310             47,381
logic cells                 37,440             37,561
registers                   9,287              9,289
wire length                 4,062,924 um       4,066,010 um
mutants caught              90% / 90%          90% / 90%
line / branch coverage      99.2% / 97.3%      99.3% / 97.5%
==========================  =================  =================

The synthesised and logic cell counts are those of the new RTL's own synthesis, which
``equiv`` compares against; the chip's placed cells are release 1.0's. The record in
``runs/signoff.csv`` is this run's.

Own checks
----------

The project's own checks ran on the same patched database after sign-off, and all passed:

.. code-block:: text

   PASS chains:spares: 2 used spare flops, 126 unused ones left out
   PASS chains:3: 2323 flops from scan_in[3] to scan_out[3]
   PASS chains:balance: lengths 2322 2322 2322 2323
   PASS chains:coverage: 9289 of 9289 scan flops on a chain
   PASS base layers of build/linden_rbb/results/ihp-sg13g2/linden_rbb/patch/6_final.def and
     build/linden_rbb/results/ihp-sg13g2/linden_rbb/patch/6_final.gds match release/1.0/base.digest:
     156304 components, 20 layers
   slow        2.569      3.102      0.533
   fast        1.121      1.425      0.304
   PASS clock tree, insertion at most 3.5 ns, skew at most 0.6 ns
   largest flop to spare distance 221.0 um (... to spare_4_4), limit 300.0 um
   SCAN PASS 6_final: chains of 2322, 2322, 2322, 2323 flops shift 512 bits each in 2321, 2322, 2322, 2323 cycles
   RESET PASS 6_final: every control output known in 466 cycles from 4 cycles into reset, ...
   MBIST PASS 6_final: mbist_done after 20502 cycles and mbist_fail 0 with no fault
   MBIST PASS 6_final: mbist_done after 20502 cycles and mbist_fail 1 with B_DOUT[21] of u_capture.u_bank2 stuck at 1

The chain check leaves out the 126 spare flops that no patch uses, by name, since their
inputs stay on tie cells. Run on the archive itself with the same list of used flops, it
failed as it should: ``chains:enable`` (2 of 9,289 scan flops not on ``scan_en``) and
``chains:coverage`` (9,287 of 9,289 on a chain). The digest check shows that the fill script,
which draws the front-end fill again from the same cell outlines, gave the archive's
front-end layers exactly. ``make views -o patch-gds`` then wrote the thirteen hand-off views
from this database in 2 min 26 s.

Not done or not checked
-----------------------

- ``make antenna-strict`` ran by hand on this GDS, beside sign-off: ``ANTENNA PASS: no marker``
  (1 h 33 min). It is not part of ``make signoff``.
- The kit's extra DRC rules were not run, as in runs 15 to 17.
- No spare buffer was needed, so the stage has no step that places one. A later patch whose
  nets miss hold or slew would need it.
- The patch stage was built for this archive: it names its cells and nets and stops if one
  is missing or is another cell.
- Sign-off recorded this run's figures (``--record``). A sign-off of the same database with
  ``--release`` followed in the same checkout (``--out build/signoff/release``, 48 min) and
  gave ``SIGNOFF PASS linden_rbb: 31 passed; not applicable: rebuilt, levels, faults``, with
  ``record`` 17 of 17 against this run's record. It was run by hand, not by ``make signoff``.
