Integration notes
=================

Linden-RBB is delivered as a complete chip: one flat level, ``linden_rbb``, with its pad ring,
seal ring and metal fill. These notes are for the board and the host software, and for
whoever takes the hand-off views into a package or a larger assembly.

Hand-off views
--------------

``make views`` writes the hand-off views of the final database into
``build/linden_rbb/views``:

======================  ============================================================
file                    contents
======================  ============================================================
``linden_rbb.gds``      merged layout with pads, seal ring and metal fill
``linden_rbb.lef``      abstract of the die, with each port's pin on its bond pad
``linden_rbb.v``        final netlist with scan chains, spare cells and decap
``linden_rbb_pg.v``     the same netlist with supply ports and connections
``linden_rbb_slow.lib`` timing view at the slow corner (1.08 V, 125 C)
``linden_rbb_fast.lib`` timing view at the fast corner (1.32 V, -40 C)
``linden_rbb.spef``     parasitics extracted by the flow from the final database
``linden_rbb_*.sdc``    constraints of the ``func``, ``shift`` and ``mbist`` modes
======================  ============================================================

Each timing view is written in an OpenROAD session of its own with only its corner's Liberty
loaded. With both corners loaded, the fast view got the slow delays (11.95 ns from
``smp_clk`` to ``frame_pulse`` against 6.00 ns), which would hide hold misses at the board.
The timing views cover the functional mode only, so the scan and MBIST ports carry no arcs.
Their output tables reach 15 pF, beyond the 10 pF at which the tri-state pad's own table
ends. The extraction is one set of parasitics at the rules' typical values, the same set
that the flow's final report uses.

Board
-----

The outputs are 16 mA pads and are specified into 10 pF. The input pads are specified with a
1 ns transition. ``clk_core`` should come from a clean 120 MHz source with its own supply
return near the south-west corner, where the pad sits. ``smp_clk`` and the sample bus come
from the front-end on the west side, in the order of the pinout.

Power-up and reset
------------------

1. Apply the core and I/O supplies with ``rst_n`` low, and start ``clk_core`` and ``smp_clk``.
2. Release ``rst_n`` with ``spi_cs_n`` high. The SPI port accepts its first command at the
   next falling edge of ``spi_cs_n``.
3. Read ``ID`` (0x00); it returns 0x4C524242.
4. Program the code, search, tracking and frame registers, then ``IRQ_ENABLE`` and
   ``CONTROL.frame_enable``.

``test_mode``, ``scan_en`` and ``mbist_en`` must be tied low on the board unless a tester
drives them.

Host software
-------------

A typical acquisition goes like this. The host writes ``COMMAND.search_start``; the chip
freezes the ring as soon as it holds 8,192 samples and runs the search. On ``search_done``
the host reads the result, computes the code phase at the ring's oldest sample
(``FREEZE_COUNT - 8191``) as ``P0 + bin / 4`` chips, and derives the sample number at which the
code next starts its chip 0. It writes that number to ``CH_START``, the Doppler word to
``CH_CARRIER`` and sets ``CH_CONTROL.enable`` with both loops. The channel starts at that
sample. Frames then arrive with ``frame_ready``; the host reads ``FRAME_STATUS``, bursts the
frame out of ``FRAME_DATA`` and writes ``COMMAND.frame_release``.

The sample numbers wrap after 2^32 samples (about 263 s). ``CH_START`` compares as a signed
difference, so a start number up to 2^31 samples in the past starts the channel at once.

Test
----

Scan shift runs at 25 MHz on ``clk_core`` with ``test_mode`` and ``scan_en`` high: the clock
muxes put every flop on ``clk_core``. There are four chains from ``scan_in[3:0]`` to
``scan_out[3:0]``.

Memory BIST runs with ``mbist_en`` high and ``clk_core`` running; ``smp_clk`` and ``spi_sck``
may run meanwhile. ``mbist_done`` rises after about 20,500 cycles, with ``mbist_fail`` valid.
Drop ``mbist_en`` and pulse ``rst_n`` before functional use.
