Run 28: the 120 MHz part laid out again with the frame and search mends
=======================================================================

Release 1.1 carries three faults of the RTL and leaves two sets of paths untimed. We mended
them in the RTL, added a check for each to the chip bench, and laid the 120 MHz part out again
from synthesis, since the mends add registers that a metal-only change on release 1.0's masks
cannot carry.

Faults and mends
----------------

**Frame swapped in during a FRAME_DATA read.** ``word_consumed`` moved the host's pointer
whenever the host owned a frame, even for a word fetched before a swap or a release. A frame
that swapped in between the fetch of a FRAME_DATA word and its first bit therefore lost its
word 0. The frame buffer now keeps a flag with each fetch saying whether the word came from the
frame the host still owns, clears it at a swap or a release, and moves the pointer only on a
consumption with the flag set. The same if-chain dropped a consumption in the cycle of an
overrun; the overrun count now has its own statement.

**FRAME_CONFIG.words rewritten.** The fill ended and the host's reads were bounded by the live
``words`` field. Each frame now takes the count when its header is found, and hands it to the
host's bank at the swap.

**SEARCH_CONFIG rewritten in a search's last pass.** The lanes took the last-block and
last-Doppler flags when a pass loaded, while the reader evaluated its final pass from the live
fields at the pass's last sample. A write between the two ended the search while the reader
ran on, and the reader then ignored the next start. The flags are now registers, set as each
pass begins, which the reader and the lanes both use.

**Assertion paths of capture_reset and datapath_reset.** Both resets assert by clearing
registers at once, and those registers feed ``clk_core`` registers and SRAM pins that the reset
leaves alone. Sign-off times recovery and removal at the clear pins but does not follow the
clear-to-output arcs. ``scripts/clear_paths.tcl`` enables preset and clear arcs and times the
data checks after them in each mode at the slow and fast corners (``make clear-paths``, part of
``make signoff``).

Bench checks
------------

Each check was run on the RTL before the mend (``7f8855d``) and after it (``7fb8b4f``); the
runs were not added, since the bench already has the twelve that sign-off takes.

=====================  =====================  ==================================================
fault                  run                    failure before the mend
=====================  =====================  ==================================================
frame swap in a read   ``reset_cs``           ``FRAME_STATUS at frame 1 = 00000401, expected
                                              00000400``
words, owned frame     ``workload``,          ``FRAME_STATUS after a frame owned across a
                       ``reset_cs``           FRAME_CONFIG.words write = 00000401, expected
                                              00000402``
words, frame filled    ``reset_rst``          ``no frame_ready by sample 7878 with
                                              FRAME_CONFIG.words raised at sample 5766``
search rewritten       ``freeze``             ``SEARCH_CYCLES 34855 after the rewritten search,
                                              34064 stated for one block``
=====================  =====================  ==================================================

With each frame buffer mend taken back out alone, only its own check failed. On the mended RTL
every run passes (``signoff run --only lock,design,bench,mutants,coverage``: bench 17 of 17,
mutants 90% and 90% with the five survivors listed in the README, coverage 3 of 3).

Layout
------

``make gds`` ran in a clean clone of ``12e8b35`` (the mends and the Makefile that builds the
120 MHz part from synthesis) at the flow's pinned 8 threads, on an Intel Xeon Processor at 2.00
GHz with 15 cores, beside the bench and mutant runs above. It started at 06:45 and ended with
exit status 0 after 3 h 48 min. Sign-off and the project's own checks then ran at ``3edc461``
on the same database: the commits between add the bench checks, the documents and
``scripts/clear_paths.tcl``, and change no RTL, constraint or flow file (``git diff 12e8b35
3edc461 -- rtl flow constraints design.json`` is empty).

===================================  ==========  ==============================================
stage                                wall time   result
===================================  ==========  ==============================================
synthesis and floorplan              3 min
placement                            15 min
clock tree and repair                7 min       balance arrivals 2.403 to 3.321 ns (estimate),
                                                 setup +0.08 ns, hold -0.03 ns after repair
global routing and repair            35 min      no overflow; setup -0.93 ns, hold -0.83 ns on
                                                 the router's estimate
detailed routing                     75 min      0 violations after the antenna repairs
final report                         9 min
ECO, two rounds                      72 min      round 1 from setup -0.477 ns and hold -0.766 ns
                                                 on the extraction; round 2 clean: setup +0.090
                                                 ns, hold +0.090 ns, no slew or capacitance pin
                                                 over, no antenna net
report, GDS, seal ring and fill      12 min
===================================  ==========  ==============================================

Sign-off and own checks
-----------------------

``make -o gds signoff SIGNOFF_FLAGS="--record -j 12"`` at ``3edc461`` on run 28's database
started at 10:35 and ended at 11:48 with exit status 2.

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 180 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.clk_spi/X 16 (at most 8)
   PASS  slack        57 of 57 items passed, 199 s
   PASS  lvs          27 of 27 items passed, 2308 s
   PASS  drc          3 of 3 items passed, 2954 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=47660 ... power_mw=70.9 period_ns=8.333 setup_slack_ns=0.089543 hold_slack_ns=0.090113 ...
   SIGNOFF FAIL linden_rbb (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The fanout miss is the same pin in every mode and corner: the SPI clock tree's root buffer
drives 11 level-4 tree buffers and five ``clock_slew_*`` buffers that ``clock_slew.tcl`` hangs
on the root net at the clock tree stage, 16 pins against the SDC's 8. It is there from
``4_1_cts.odb`` on, and the ECO does not repair fanout. Every other group passed: setup +0.090
ns and hold +0.090 ns over every mode and corner, equivalence with the new RTL's synthesis,
crossings, bench, gate simulation, mutants, coverage, power 70.9 mW, static drop 0.74% on VDD
and 0.60% on VSS, antenna, routing, DRC (main rules and density) and LVS.

==================================  ==================================================
own check                           result
==================================  ==================================================
floorplan                           pass: 51.7% planned, 56.4% placed
chains                              pass: 2,327 flops on each of the four, 128 unused
                                    spare flops left out
clock tree (``clock_report.tcl``)   pass: insertion 3.135 ns, skew 0.452 ns slow;
                                    1.398 ns, 0.228 ns fast
spare distance                      pass: 222.4 um
scan shift, reset, MBIST            pass; MBIST done after 20,502 cycles, and the planted
                                    ``B_DOUT[21]`` fault found
clear paths (``make clear-paths``)  fail in ``func`` and ``mbist``, see below
==================================  ==================================================

Clear paths
-----------

=================  ======  =====  =========  ==========  ==================================
reset              corner  check  endpoints  slack (ns)  worst endpoint
=================  ======  =====  =========  ==========  ==================================
capture_reset      slow    setup  476        -3.439      ``u_tracking.slot_terms[14]``
capture_reset      slow    hold   337        +2.231      ``u_tracking.slot_sums[10]``
capture_reset      fast    setup  476        +3.818      ``u_tracking.slot_terms[14]``
capture_reset      fast    hold   337        +0.832      ``u_tracking.slot_sums[10]``
datapath_reset     slow    setup  3,829      -3.676      ``g_channel[2].code_phase[31]``
datapath_reset     slow    hold   3,827      +1.419      ``g_channel[3].sums[30]``
datapath_reset     fast    setup  3,829      +3.637      ``g_channel[2].code_phase[31]``
datapath_reset     fast    hold   3,827      +0.509      ``g_channel[3].sums[30]``
=================  ======  =====  =========  ==========  ==================================

These are ``func``; ``mbist`` gives the same for ``datapath_reset`` and holds the capture
reset constant, and ``shift`` holds both. The worst capture path:

.. code-block:: text

   2.95   2.95   clock network delay at CONTROL.capture_reset
   0.61   3.56 ^ g_setting[0].value[2]/Q
   1.03   4.59 ^ hold25026/X (sg13g2_dlygate4sd3_1, from hold repair)
   0.45   5.04 v _53527_/Y (the AND that forms capture_raw_n)
   0.39   5.43 v u_capture_reset.stage[1]/Q (clear to output)
   2.15   7.58 v reset mux and tree (inv_1, o21ai_1, buf_4, buf_1, buf_1)
   0.51   8.09 v u_fifo.head_number[0]/Q (clear to output)
   5.87  13.96 ^ u_tracking.slot_terms[14]/D (FIFO head and tracking logic)
         10.52   required

The path spends 5.9 ns in the FIFO head and tracking logic after the second clear, so even
with the capture register, synchronizer and tree at their fastest it cannot reach the slot
terms within one cycle at the slow corner. Timing the assertion through the clear arcs
therefore does not close on this design, and the mend that remains is to assert the core
side synchronously, as a synchronous clear from a ``clk_core`` register in the registers
that feed logic outside the reset. That is an RTL change and a new layout, not made here;
``clear_paths`` stays in ``signoff/pending``.

Not run: the strict antenna check and the kit's extra DRC rules on run 28's GDS, the archive
of its database, and the hand-off views.
