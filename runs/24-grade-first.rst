Run 24: the 130 MHz grade's first build
=======================================

The grade ``linden_rbb_130`` was built for the first time from synthesis to the final GDS
in this checkout (``build/linden_rbb_130``), stage by stage, with the flow of commit
``7d8de95``. The ECO's second and third rounds ran with the two changes of ``edc1096`` that
are described below. Every step ran at 8 threads on an Intel Xeon
Processor at 2.00 GHz (15 cores), beside runs 21 to 23 and CI on the same machine.

What sets the grade
-------------------

Release 1.1's sign-off database, timed at 7.692 ns with its own extraction
(``scripts/group_paths.tcl``), shows the five groups that the plan names. Slack, the launch
and capture clock latencies, the cell and net delays of the data path and the setup time are
in ns:

==============  =======  ======  =======  =====  =====  =====  ==========================
group           slack    launch  capture  cells  nets   setup  slowest stage
==============  =======  ======  =======  =====  =====  =====  ==========================
capture read    -0.019   2.867   2.507    6.940  0.001  0.328  SRAM clock to ``B_DOUT``
wipe to slot    -0.258   3.019   2.605    6.966  0.085  0.342  ``a221oi_1``, 1.222 into 87 fF
select to word  -0.238   3.031   2.630    6.558  0.561  0.353  ``buf_1``, 1.192 into 236 fF
slot to dump    -0.039   3.039   2.464    6.552  0.098  0.419  adder chain of small cells
register read   -0.074   2.948   2.662    6.881  0.241  0.361  ``buf_1``, 1.156 into 229 fF
==============  =======  ======  =======  =====  =====  =====  ==========================

In four groups the launch clock comes 0.29 to 0.58 ns after the capture clock, and in three a
single weak cell drives a long wire. The capture read port is the SRAM's own delay: its clock
pin arrives 0.36 ns after its read registers' clock.

Placement
---------

Synthesized with the grade's period and placed as the 120 MHz part, the chip's worst setup at
global placement (ideal clocks, placement estimates) was -0.19 ns, at the tracking channels'
``code_phase[31]``. Everything else had at least +0.05 ns, so the placer's timing-driven mode
already brings the groups above together when it is asked for 7.692 ns.

Placement regions, as the plan proposes for the search front end and for tracking's wipe,
slot and dump registers, were tried as fences that hold only during global placement: the
registers by name, the combinational cells in front of them, up to the next register, with
them (2,793 and 1,524 cells). The global placer cannot place such fences here:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.4600 is too low for the available free area.
   Automatically adjusting to uniform density -0.0600.
   ...   3090 |   1.1400 |  6.249315e+07 |   +1.98% |  1.17e+05 |  (tracking)

The overflow of both regions never fell, their cells ended stacked on one point, and the
placed chip read a worst setup of -244 ns. The regions were taken out again, and the build
went on without them.

Clock tree
----------

The first tree showed two faults. Setup repair after the tree strung 45 ``rebuffer`` cells of
``buf_1`` in a row on the path from ``datapath_run`` to the FIFO head register
``head_number[7]``, which took that path from +4.8 ns to -0.22 ns, and it was the chip's worst
path. ``flow/hooks/rebuffer_chains.tcl`` now takes out every run of four or more such cells,
and the path returned to its old slack (44 cells removed). Second, with the SRAM read clock
pins left out of the balance, they stayed early, and the skew counted with them was 0.758 ns
against 0.6 ns. ``flow/hooks/sram_clock.tcl`` now pads an early pin, as well as moving a late
one up the tree, into a window ahead of its registers.

The second tree, with both fixes and a balance target of 0.25 ns:

.. code-block:: text

   Clock balance: arrivals 2.405 to 3.363 ns, padding below 3.113 ns
   Clock balance: 260 buffers, arrivals 2.998 to 3.522 ns
   SRAM clock u_core.u_capture.u_bank1.u_macro/B_CLK: 2.767 ns, now 3.079 ns, 32 read registers from 3.201 ns
   SRAM clocks: 20 moves up the tree and buffers
   Rebuffer chains: 44 cells removed

After its repair the worst setup was -0.08 ns (``u_peak.sum[31]``) and the skew 0.421 ns at
the slow corner and 0.225 ns at the fast one (placement estimates, ``scripts/clock_report.tcl``),
against 0.533 ns and 0.304 ns extracted in release 1.1.

Global and detailed routing
---------------------------

Global routing with its repairs took 27 min and left no overflow. On its own estimates at
sign-off's RC corners (``scripts/stage_timing.tcl``) setup was -0.306 ns (tracking's
``late_magnitude[23]``, ``u_peak.sum[31]`` and ``code_phase``), with a total of -5.47 ns, and
hold -0.364 ns at SRAM inputs. That is within 5% of the period, so detailed routing started.
On the same estimates the core tree spread 0.704 ns, because the balance was done on
placement estimates, which read the clock wires slower and less evenly than the routed ones.
The ECO's first round balances the tree again on the extraction.

Detailed routing took 1 h 44 min: 59 min for the first route and two antenna repairs, each
with a route of its own (37 nets, then 3).

ECO
---

=====  ========  =========  ==========  ==========  ======================================
round  ended     setup      hold        electrical  what limits
=====  ========  =========  ==========  ==========  ======================================
start            -1.699     -0.886                  ``nand4_1`` into 161 fF (register read)
1      06:24:26  -0.538     -0.521      8
2      06:52:13  -0.013     -0.206      4           capture bank 2 read; sample inputs' hold
3      07:19:06  -0.013     +0.100      4           capture bank 2 read; ``slot_sums[51]`` slew
=====  ========  =========  ==========  ==========  ======================================

Slack is the ECO's own extraction at sign-off's RC corners, with the flow's constraints. The
first round balanced the extracted tree again (arrivals 2.629 to 3.321 ns, padded to 3.024
to 3.321 ns), set the SRAM read clocks, and sized cells for setup, one cell a pass, from
-1.699 ns to -0.246 ns in eight passes. Two faults were found in it and mended before the
second round started:

- The register read path was limited by a ``nand4_1``, which the library has in one drive
  only, so sizing could not touch it. Setup sizing now puts a buffer after such a cell when
  its edge is slower than 0.5 ns, and keeps it only if the endpoint gains. On the routed
  database two passes took the worst setup from -1.699 ns to -0.095 ns this way.
- ``load_new_nets``, which gives each net that an ECO makes a wire load, used ``set_load
  -wire_load``, and OpenSTA drops that option for nets (STA-0465, 1,001 times in this round
  and 552 times in run 17's first round). So every ECO round so far, release 1.0's included,
  timed its new nets without wires. The load is now set on the net.

Rounds 2 and 3 ran with both changes. A third fault showed in round 2: ``slot_sums[51]`` kept a
2.70 ns edge against 2.51 ns, because the electrical step refused a buffer after its one-drive
driver whose pin had less than 0.3 ns of setup slack. That rule was changed after round 3 had
started, so it did not act in this run.

The ECO ended with round 3, its best, which left 14 setup endpoints below zero, all read
registers of capture bank 2, and four pins over their slew limit
(``eco_left_*.rpt``). The final GDS with seal ring and fill followed. From synthesis to the
GDS the build took 3 h 28 min of wall time: 51 min to global routing, 1 h 44 min of detailed
routing, 6 min of final report, 1 h 29 min of ECO and 10 min of GDS, fill and picture
(``scripts/stage_times.py`` on the flow logs, and the ECO's own time stamps).

Sign-off
--------

The final database was signed off in two runs side by side with ``--only``, one with the
layout, timing and power checks and one with DRC, LVS, the netlist bench, mutants and
coverage, since a whole run would not have ended within this session.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 101 s
           fail nets: 1 nets break an antenna rule: _25440_ on Metal2 at _61441_/A1 (ratio 291.02, at most 200.00)
   FAIL  electrical   25 of 28 items passed, 144 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_tracking.slot_sums[51]$_DFF_P_/D 2.706 ns (at most 2.507)
   FAIL  slack        55 of 57 items passed, 148 s
           fail setup/func/slow_1p08V_125C: -0.01334 ns (at least 0), u_core.u_capture.u_bank2.u_macro/B_DOUT[24]
           to u_core.u_capture.u_bank2.read_data_b[24]$_DFF_P_/D; 14 of 20099 endpoints miss, by 0.08772 ns in all

Hold passed in every mode at every corner (+0.100 ns at worst), and so did ``clocks`` (port
register skew, clock slew 97.5 ps typical), ``sdc``, ``constrained``, ``exceptions`` and
``crossings`` with the grade's 7.692 ns bounds, ``equiv``, ``rtl``, ``structure``,
``routing``, ``grid``, ``placement``, ``goals``, ``coverage``, ``gatesim``, ``mutants`` and
``lvs`` (27 of 27 items, SRAMs and the kit's pad cells as black boxes) and ``drc`` with the
kit's main rules and density (3 of 3 items, 50 min; the 645 Pad.fR markers inside the kit's
pad cells are not counted, as in release 1.1).
On the bench's workload at 130 MHz the chip takes 76.93 mW (45.06 mW of it in the clock
network), against 70.17 mW for release 1.1 at 120 MHz, and the static drop is 0.819% on VDD
and 0.68% on VSS against the 1.6% limit at the workload's own power. ``record`` could not run,
since ``runs/signoff.csv`` holds no row of the grade yet.

The five groups, on sign-off's extraction at the slow corner:

==============  ===========  ==========  ======  =======  =====  =====  =====
group           release 1.1  this build  launch  capture  cells  nets   setup
==============  ===========  ==========  ======  =======  =====  =====  =====
capture read    -0.019       -0.013      3.226   2.865    6.934  0.000  0.316
wipe to slot    -0.258       +0.553      3.175   2.852    6.257  0.048  0.365
select to word  -0.238       +0.872      3.164   2.961    5.810  0.466  0.354
slot to dump    -0.039       +0.747      3.298   2.913    5.998  0.141  0.331
register read   -0.074       +0.351      3.387   2.904    6.224  0.110  0.377
==============  ===========  ==========  ======  =======  =====  =====  =====

Four groups are won by placement at the grade's period and by repair, with the weak cells on
long wires gone. The capture read port still misses at bank 2: the ECO's first round set its
clock pin 0.093 ns ahead of its registers on the ECO's extraction, but with the 5% derate,
late on the SRAM's clock and early on the registers', sign-off reads its clock 0.36 ns after
theirs, of which 0.16 ns comes back as common-path pessimism. The grade's lead is now 0.1 ns.

Own checks
----------

==================================  ====================================================
check                               result
==================================  ====================================================
``scripts/check_floorplan.py``      FLOORPLAN PASS, placed utilization 56.4%
``--chains``                        CHAINS PASS, 2,323, 2,322, 2,322 and 2,322 flops,
                                    128 spare flops left out
``scripts/clock_report.tcl``        FAIL: insertion 2.843 to 3.522 ns, skew 0.679 ns at
                                    the slow corner (limits 3.5 and 0.6 ns); 1.239 to
                                    1.592 ns, skew 0.352 ns, at the fast one
``scripts/spare_distance.py``       PASS, 223.3 um at most
``make scan-sim``                   SCAN PASS, four chains shift 512 bits each
``make reset-sim``                  RESET PASS, every control output known after reset
``make mbist-sim``                  MBIST PASS, done after 20,502 cycles, fail 0 without a
                                    fault and 1 with ``B_DOUT[21]`` of bank 2 stuck at 1
==================================  ====================================================

The tree fails the specification's insertion and skew limits on the final database. Its
first ECO round balanced it on the extraction, but the padding buffers' new nets were timed
without their wires (the ``load_new_nets`` fault above), so every padded branch came out later
than planned: the latest register moved from 3.321 ns to 3.522 ns. With the loads now set, the
balance sees its own buffers' wires.

Not done in this run: a single whole sign-off run, the strict antenna check and the kit's
extra DRC rules on this GDS,
the archive, ``--release``, and the hand-off views. This is not release 2.0.
