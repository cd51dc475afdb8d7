Integration notes
=================

Linden-RBB is delivered as a complete chip: one flat level, ``linden_rbb``, with its pad ring,
seal ring and metal fill. These notes are for the board and the host software, the tester,
and whoever takes the hand-off views into a package or a larger assembly.

These notes describe release 1.2, in which the 120 MHz part is laid out again from synthesis
with the RTL mends made since release 1.1 to the frame buffer, the search bounds and the
datapath and capture resets. Unlike release 1.1, it is not a metal-only change on release
1.0's masks, but the registers, pads and pinout stay as they were. Figures measured on the
chip come from run 30, which is run 29's routed chip (built from a clean clone of commit
``01ad374``) with the last antenna pass of ``d3549e7``, and from its sign-off at ``d3549e7``,
unless another run is named. Release 1.1's figures are in the record of run
20 (``runs/20-release-1.1.rst``). The last section is about the 130 MHz grade,
which is not released yet.

Pad ring
--------

The ring holds 49 pads: 30 signal pads, five ``VDD`` and five ``VSS`` core supply pads, and
four ``IOVDD`` and five ``IOVSS`` pad ring supply pads. South and north run from west to east,
east and west from south to north. Every pad sits on its own 70 um bond pad
(``bondpad_70x70``), the four corners hold ``sg13g2_Corner`` cells, and I/O fillers separate
every pair of pads, because the kit's supply pads break its rules where they abut another pad.

=====  =================  ==========================  =====  ===============  ========================
south  pad                cell                        east   pad              cell
=====  =================  ==========================  =====  ===============  ========================
1      ``clk_core``       ``sg13g2_IOPadIn``          1      ``scan_out[0]``  ``sg13g2_IOPadOut16mA``
2      ``rst_n``          ``sg13g2_IOPadIn``          2      ``scan_out[1]``  ``sg13g2_IOPadOut16mA``
3      IOVSS              ``sg13g2_IOPadIOVss``       3      VDD              ``sg13g2_IOPadVdd``
4      VDD                ``sg13g2_IOPadVdd``         4      ``scan_out[2]``  ``sg13g2_IOPadOut16mA``
5      ``test_mode``      ``sg13g2_IOPadIn``          5      ``scan_out[3]``  ``sg13g2_IOPadOut16mA``
6      ``scan_en``        ``sg13g2_IOPadIn``          6      IOVSS            ``sg13g2_IOPadIOVss``
7      ``scan_in[0]``     ``sg13g2_IOPadIn``          7      ``mbist_en``     ``sg13g2_IOPadIn``
8      ``scan_in[1]``     ``sg13g2_IOPadIn``          8      VSS              ``sg13g2_IOPadVss``
9      VSS                ``sg13g2_IOPadVss``         9      ``mbist_done``   ``sg13g2_IOPadOut16mA``
10     ``scan_in[2]``     ``sg13g2_IOPadIn``          10     ``mbist_fail``   ``sg13g2_IOPadOut16mA``
11     ``scan_in[3]``     ``sg13g2_IOPadIn``          11     IOVDD            ``sg13g2_IOPadIOVdd``
12     IOVDD              ``sg13g2_IOPadIOVdd``       12     IOVSS            ``sg13g2_IOPadIOVss``
=====  =================  ==========================  =====  ===============  ========================

=====  =================  ==========================  =====  ===============  ========================
north  pad                cell                        west   pad              cell
=====  =================  ==========================  =====  ===============  ========================
1      IOVDD              ``sg13g2_IOPadIOVdd``       1      ``smp_i[0]``     ``sg13g2_IOPadIn``
2      VSS                ``sg13g2_IOPadVss``         2      ``smp_i[1]``     ``sg13g2_IOPadIn``
3      ``spi_sck``        ``sg13g2_IOPadIn``          3      ``smp_i[2]``     ``sg13g2_IOPadIn``
4      ``spi_cs_n``       ``sg13g2_IOPadIn``          4      ``smp_i[3]``     ``sg13g2_IOPadIn``
5      VDD                ``sg13g2_IOPadVdd``         5      ``smp_clk``      ``sg13g2_IOPadIn``
6      ``spi_mosi``       ``sg13g2_IOPadIn``          6      ``smp_q[0]``     ``sg13g2_IOPadIn``
7      ``spi_miso``       ``sg13g2_IOPadTriOut16mA``  7      ``smp_q[1]``     ``sg13g2_IOPadIn``
8      IOVSS              ``sg13g2_IOPadIOVss``       8      ``smp_q[2]``     ``sg13g2_IOPadIn``
9      ``irq``            ``sg13g2_IOPadOut16mA``     9      ``smp_q[3]``     ``sg13g2_IOPadIn``
10     ``frame_pulse``    ``sg13g2_IOPadOut16mA``     10     VSS              ``sg13g2_IOPadVss``
11     VDD                ``sg13g2_IOPadVdd``         11     VDD              ``sg13g2_IOPadVdd``
12     VSS                ``sg13g2_IOPadVss``         12     IOVSS            ``sg13g2_IOPadIOVss``
13     IOVDD              ``sg13g2_IOPadIOVdd``
=====  =================  ==========================  =====  ===============  ========================

The supply pads are spread over the four sides like this:

======  ======================  =====  ====  =====  ====  =====
supply  cell                    south  east  north  west  total
======  ======================  =====  ====  =====  ====  =====
VDD     ``sg13g2_IOPadVdd``     1      1     2      1     5
VSS     ``sg13g2_IOPadVss``     1      1     2      1     5
IOVDD   ``sg13g2_IOPadIOVdd``   1      1     2      0     4
IOVSS   ``sg13g2_IOPadIOVss``   1      2     1      1     5
======  ======================  =====  ====  =====  ====  =====

The core runs at 1.2 V and the pad ring at 3.3 V. The sign-off corners run from 1.08 V at
125 C (pads at 3.0 V) to 1.32 V at -40 C (pads at 3.6 V).

Board
-----

=====================================================  ==================================================
item                                                   figure
=====================================================  ==================================================
load on ``irq``, ``frame_pulse``, ``scan_out[3:0]``,   10 pF
``mbist_done``, ``mbist_fail``
load on ``spi_miso``                                   9.74 pF of trace and host input
transition at every input                              1 ns
=====================================================  ==================================================

The push-pull pads' delay tables reach 15 pF, so 10 pF lies well inside them. The tri-state
pad of ``spi_miso`` adds 0.2505 pF of its own at its PAD pin (rising edge, slow corner), and
its tables end at 10 pF. With 9.74 pF on the board its total is 9.99 pF, inside the table. A
heavier MISO trace puts the pad outside its characterized range, so its delay is then unknown.

==============  ================================  ==================================  ==================================
clock           source                            frequency                           note
==============  ================================  ==================================  ==================================
``clk_core``    board oscillator, south-west      120 MHz (8.333 ns) in operation     clean source with its own supply
                corner pad                        and MBIST, 25 MHz from the tester   return near the corner
                                                  in scan shift
``smp_clk``     forwarded by the front-end on     16.32 MHz (61.27 ns)                the sample bus follows it in the
                the west side                                                         pinout order
``spi_sck``     host                              up to 20 MHz (50 ns)                idles low (mode 0). Its last
                                                                                      falling edge may follow the rise
                                                                                      of ``spi_cs_n``
==============  ================================  ==================================  ==================================

The three clocks are asynchronous to each other, so no phase relation is needed on the board.

At power-up the pins must be held as follows:

=================================  ===============================================================
pin                                at power-up and while ``rst_n`` is low
=================================  ===============================================================
``rst_n``                          low until the supplies are stable and both clocks run
``clk_core``                       running at 120 MHz before ``rst_n`` rises
``smp_clk``                        running before ``rst_n`` rises, because the sample domain
                                   leaves reset only on its edges
``spi_cs_n``                       high
``spi_sck``                        low
``spi_mosi``, ``smp_i``,           any level
``smp_q``
``test_mode``, ``scan_en``,        low, and tied low on the board unless a tester drives them
``mbist_en``
``scan_in[3:0]``                   any level, and tied low on the board unless a tester drives them
=================================  ===============================================================

In return the chip drives ``irq``, ``frame_pulse``, ``mbist_done`` and ``mbist_fail`` low,
releases ``spi_miso`` while ``spi_cs_n`` is high, and shows on each ``scan_out`` pin the last
flop of its chain, which is known from reset on. The four-state reset simulation on the
final netlist of run 30 (``make reset-sim``) checked these outputs over 466 cycles from four
cycles into reset and found none unknown.

Reset
-----

The power-up sequence is:

1. Apply the core and I/O supplies with ``rst_n`` low, and start ``clk_core`` and ``smp_clk``.
2. Release ``rst_n`` with ``spi_cs_n`` high. The SPI port ignores its pins until ``spi_cs_n``
   has been high for 50 ns, counted from the later of the rises of ``rst_n`` and
   ``spi_cs_n``, and accepts its first command at the next fall of ``spi_cs_n``.
3. Read ``ID`` (0x00). It returns 0x4C524242.
4. Program the code, search, tracking and frame registers, then ``IRQ_ENABLE`` and
   ``CONTROL.frame_enable``.

From release 1.1, ``IRQ_STATUS[3]`` (``beam_change``) is set whenever the selected beam
changes while ``CONTROL.frame_enable`` is set: a first selection, an automatic or forced
replacement, or the loss of the selected channel. It tells the host that frames now come from
another beam or from none and that bit sync and the header search have restarted, so the host
need not poll ``STATUS``. ``IRQ_ENABLE[3]`` routes it to ``irq``. Clearing ``frame_enable``,
``datapath_reset`` and MBIST do not set it. Release 1.0 reads both bits as 0, so host software
that enables them also runs on release 1.0, where the interrupt never comes.

The host can also reset one domain alone. The interface specification gives the full rules.
What the host sees is:

============================  ================================================  ================================================
reset                         while it is applied                               after it ends
============================  ================================================  ================================================
``rst_n``                     the whole chip is in reset                        sample 0 is the value at the third rising edge
                                                                                of ``smp_clk``, and the SPI port waits as in step 2
``CONTROL.capture_reset``     resets the sample side at once, even with         the core side is held through the first
                              ``smp_clk`` stopped, and the core side (the       ``clk_core`` edge after the bit is cleared, and
                              FIFO's read side and the ring's core-side state)  the sample side is released two ``smp_clk`` edges
                              at every ``clk_core`` edge from the second after  after it is cleared. Sample numbers and
                              the bit is set. ``frozen`` falls and a running    ``LIVE_COUNT`` start again from 0, and a freeze
                              search stops as if aborted, with no interrupt.    completes only once 8,192 new samples are in
                              Registers, tracking, frames, ``irq`` and
                              ``frame_pulse`` are left alone
``CONTROL.datapath_reset``    search, tracking and frame units are held in      the units are held through the first ``clk_core``
                              reset at every ``clk_core`` edge from the second  edge after the bit is cleared. Channels whose
                              after the bit is set. Results and channel status  ``CH_CONTROL.enable`` is set then re-arm at once
                              read as their reset values, and the host's frame  and start by their ``CH_START`` rule. A new
                              is lost. The FIFO keeps delivering and            search must be started
                              ``LIVE_COUNT`` counts on
``spi_cs_n`` high             the SPI bit counter, shift register and command   the next transfer starts at the fall of
                              decode are held and ``spi_miso`` is released.     ``spi_cs_n``. A partial word of a write is
                              Requests on their way to the core are kept        discarded
============================  ================================================  ================================================

Neither ``capture_reset`` nor ``datapath_reset`` makes ``irq`` or ``frame_pulse`` move. After
MBIST the chip must be reset with ``rst_n`` before functional use.

Timing at the pins
------------------

The budgets are those of the interface specification and of the shift test program in the
specification. The slack is the worst over the three corners, with extracted parasitics and
5% OCV, as run 30's sign-off at ``d3549e7`` reported it (``scripts/pin_timing.py`` on its
timing tables).
Setup includes recovery at asynchronous resets, and hold includes removal.

Functional mode (``func``):

==================================  ==============================================  =========  =========
pins                                budget at the pin                               setup      hold
==================================  ==============================================  =========  =========
``smp_i``, ``smp_q``                valid 0 to 25 ns after ``smp_clk`` rises        +32.784    +0.241
``spi_mosi``                        changes 0 to 20 ns after ``spi_sck`` rises      +27.173    +0.151
``spi_cs_n``                        changes 0 to 20 ns after ``spi_sck`` rises      +4.813     +0.716
``spi_miso``                        settles within the half cycle from the falling  +6.923     +0.889
                                    edge of ``spi_sck``, less 10 ns
``irq``, ``frame_pulse``            settle within the ``smp_clk`` cycle less 30 ns  +23.217    +2.462
``scan_in[3:0]``                    changes 5 to 10 ns after ``clk_core`` rises     +17.764    +2.501
``rst_n``                           asynchronous (bounded at one core period)       +6.060     none
``scan_out``, ``mbist_done``,       static levels (bounded at one sample period)    +51.513    none
``mbist_fail``
==================================  ==============================================  =========  =========

MBIST mode (``mbist``) keeps the SPI, ``scan_in`` and test output budgets of the functional
mode, with the same slack except ``rst_n`` (+5.876 ns). The sample domain is held in reset
and runs on ``clk_core``, so the sample bus and the event outputs are bounded by one sample
period instead of their budgets:

==================================  ==============================================  =========  =========
pins                                budget at the pin                               setup      hold
==================================  ==============================================  =========  =========
``smp_i``, ``smp_q``                within one sample period, into registers held   +31.223    none
                                    in reset
``irq``, ``frame_pulse``            within one sample period                        +25.521    none
==================================  ==============================================  =========  =========

Scan shift mode (``shift``) times only the pins that the tester drives and strobes:

==================================  ==============================================  =========  =========
pins                                budget at the pin                               setup      hold
==================================  ==============================================  =========  =========
``scan_in[3:0]``                    changes 5 to 10 ns after ``clk_core`` rises     +10.282    +2.501
``scan_out[3:0]``                   settles 10 ns before the next rising edge       +20.540    +2.864
==================================  ==============================================  =========  =========

The port registers of each clock arrive within the skew that sign-off allows them. In shift,
where all four chains run on ``clk_core``, they spread by 0.820 ns at the slow corner against
1.2 ns (run 30's sign-off).

Test program
------------

**Scan.** Every flop is on one of four chains, from ``scan_in[3:0]`` to ``scan_out[3:0]``,
with 2,327, 2,327, 2,327 and 2,326 flops (run 30, as traced from the final netlist).
Release 1.1 had 2,322, 2,322, 2,322 and 2,323 (run 20). The tester shifts at 25 MHz on
``clk_core``, so one load of the chains takes 2,327 cycles (93 us). The full test program is
given in the specification, under Scan. In short, the tester holds these pins static for the
whole shift:

======================================================  =====
pin                                                     level
======================================================  =====
``test_mode``, ``scan_en``, ``rst_n``, ``spi_cs_n``     1
``mbist_en``, ``smp_clk``, ``spi_sck``, ``smp_i``,      0
``smp_q``, ``spi_mosi``
======================================================  =====

It drives ``scan_in[3:0]`` in every cycle, changing 5 to 10 ns after each rising edge of
``clk_core``, and strobes ``scan_out[3:0]`` 10 ns before the next rising edge. It masks
``spi_miso``, ``irq``, ``frame_pulse``, ``mbist_done`` and ``mbist_fail``.

``make scan-sim`` shows this on a netlist. It traces the chains from the netlist, resets the
chip, then drives ``scan_in`` 8 ns after each rising edge and samples ``scan_out`` 10 ns
before the next one, with the other pins held as above. It shifts 512 bits through each
chain (walking one, walking zero and random bits) and compares every bit. On the final
netlist of run 30 it printed:

.. code-block:: text

   SCAN PASS 6_final: chains of 2327, 2327, 2327, 2326 flops shift 512 bits each in 2326, 2327, 2327, 2326 cycles

**Memory BIST.** After a reset with ``rst_n``, the tester keeps ``test_mode`` and ``scan_en``
low and ``clk_core`` at 120 MHz, and raises ``mbist_en``. ``smp_clk`` and ``spi_sck`` may run
meanwhile. The sequencer runs a March C- test over every SRAM port, as the specification
describes. ``mbist_done`` rises when the test ends, and ``mbist_fail`` rises with it if any
read differed. Both stay until ``mbist_en`` falls. On the final netlist of run 30 the test
took 20,502 cycles from ``mbist_en`` to ``mbist_done``, about 171 us. The tester then drops
``mbist_en`` and pulses ``rst_n`` before functional use.

``make mbist-sim`` runs the test twice on a netlist with ``smp_clk`` running, once without a
fault and once with bit 21 of port B's data output of capture SRAM 2 stuck at 1. It checks
that ``mbist_done`` and ``mbist_fail`` stay low until the end and then hold their levels. On
the final netlist of run 30:

.. code-block:: text

   MBIST PASS 6_final: mbist_done after 20502 cycles and mbist_fail 0 with no fault
   MBIST PASS 6_final: mbist_done after 20502 cycles and mbist_fail 1 with B_DOUT[21] of u_capture.u_bank2 stuck at 1

Host software
-------------

A typical acquisition goes like this. The host writes ``COMMAND.search_start``, and the chip
freezes the ring as soon as it holds 8,192 samples and runs the search. On ``search_done``
the host reads the result, computes the code phase at the ring's oldest sample
(``FREEZE_COUNT - 8191``) as ``P0 + bin / 4`` chips, and derives the sample number at which
the code next starts its chip 0. It writes that number to ``CH_START``, the Doppler word to
``CH_CARRIER`` and sets ``CH_CONTROL.enable`` with both loops. The channel starts at that
sample. Frames then arrive with ``frame_ready``. The host reads ``FRAME_STATUS``, bursts the
frame out of ``FRAME_DATA`` and writes ``COMMAND.frame_release``.

The sample numbers wrap after 2^32 samples (about 263 s). ``CH_START`` compares as a signed
difference, so a start number up to 2^31 samples in the past starts the channel at once.

**Tracking latency.** From the cycle in which a sample is readable at the FIFO's head to the
cycle in which channel 5's accumulators hold it, 7 cycles (58.3 ns) pass when the sample finds
the rotation free, and at most 12 cycles (100 ns) when it waits behind the previous sample.
The host calibrates this latency out of its ranging. ``TRACK_LATENCY`` reports the longest
latency seen since reset. The chip bench's workload run measured 7 cycles (run 30's
sign-off), so no sample in that run waited behind another.

Power
-----

On the peak workload (a full search with all six channels tracking and frames streaming out
over SPI, with the activity of the chip bench's workload run) the chip takes 69.13 mW
(run 30's sign-off, typical corner), 38.4 mW of it in the clock network. The specification
allows a static drop of 2% per rail at 1.25 times that power, which is 1.6% at the workload's
own power. The static IR drop at 69.13 mW, fed from the five pads of each rail, was:

====  ===========  =======
rail  static drop  limit
====  ===========  =======
VDD   0.760%       1.6%
VSS   0.591%       1.6%
====  ===========  =======

Hand-off views
--------------

``make views`` writes the hand-off views of the final database into
``build/linden_rbb/views``. ``make -o gds views`` at ``d3549e7`` wrote all thirteen of them
from run 30's final database, the one that its sign-off reads, in 2 min 55 s.

=========================  ============================================================
file                       contents
=========================  ============================================================
``linden_rbb.gds``         merged layout with pads, seal ring and metal fill
``linden_rbb.lef``         abstract of the die, with each port's pin on its bond pad
``linden_rbb.v``           final netlist with scan chains, spare cells and decap
``linden_rbb_pg.v``        the same netlist with supply ports and connections
``linden_rbb_slow.lib``    timing view at the slow corner (1.08 V, 125 C)
``linden_rbb_typ.lib``     timing view at the typical corner (1.20 V, 25 C)
``linden_rbb_fast.lib``    timing view at the fast corner (1.32 V, -40 C)
``linden_rbb_slow.spef``   parasitics at maximum RC, for the slow corner
``linden_rbb_typ.spef``    parasitics at nominal RC, for the typical corner
``linden_rbb_fast.spef``   parasitics at minimum RC, for the fast corner
``linden_rbb_*.sdc``       constraints of the ``func``, ``shift`` and ``mbist`` modes
=========================  ============================================================

Each timing view is written in an OpenROAD session of its own with only its corner's Liberty
and its corner's SPEF loaded. With two corners loaded, the fast view got the slow delays,
which would hide hold misses at the board. The timing views cover the functional mode only,
so the scan and MBIST ports carry no arcs. Their output tables reach 15 pF, beyond the 10 pF
at which the tri-state pad's own table ends, so the ``spi_miso`` load must be kept to its
9.74 pF by the board and not by the view. The three SPEF files come from one nominal
extraction with the kit's rules. The slow and fast files scale its wire capacitance by 1.12
and 0.88, the RC corners at which sign-off reads the chip.

The 130 MHz grade
-----------------

``linden_rbb_130`` is a second grade of release 1.1: the same function, registers, pinout,
pads and package, built again on a mask set of its own to run the core at 130 MHz. Its first
release will be release 2.0.

**Board.** The grade keeps the footprint, but the board fits a 130 MHz core oscillator
(7.692 ns) on ``clk_core`` in place of the 120 MHz one. A 120 MHz part must never be fitted
with a 130 MHz oscillator, since it is timed only to 8.333 ns. A grade fitted with a 120 MHz
oscillator works but gains nothing. Scan shift stays at 25 MHz from the tester, MBIST runs on
the board's core clock, and ``smp_clk``, ``spi_sck`` and every other board figure above are
unchanged.

**Host software.** Both grades read the same ``ID`` and registers, so the host cannot tell
them apart from the chip. The board's configuration must tell the host which grade it drives,
and the host converts every count of core cycles into time with the board's core clock.
Everything counted in cycles is unchanged, and what it means in time scales with the clock:

==================================  ==================  ==================
figure                              120 MHz part        130 MHz grade
==================================  ==================  ==================
one-bin search pass (512 cycles)    4.27 us             3.94 us
tracking latency, 7 cycles          58.3 ns             53.8 ns
tracking latency, at most 12        100 ns              92.3 ns
MBIST, 20,502 cycles                171 us              158 us
==================================  ==================  ==================

Software that assumed 120 MHz on a 130 MHz board would calibrate 100 ns of tracking latency
out of its ranging where the grade gives at most 92.3 ns, about 2.3 m of range.

**Timing at the pins.** The budgets at the pins are those of the 120 MHz part. The slack
below is the worst over the three corners in run 26's sign-off of the grade
(``scripts/pin_timing.py``). That run is not signed off: four internal read registers of a
capture SRAM miss setup by 0.018 ns, and no pin is involved. ``spi_cs_n`` has 1.16 ns less
than in release 1.1 of the 120 MHz part (+4.443 ns in run 20), 0.641 ns of it because its
bound is 20 ns plus one core period.

==================================  =================  =================  =================
pins                                ``func`` setup     ``func`` hold      ``mbist`` setup
==================================  =================  =================  =================
``smp_i``, ``smp_q``                +32.872            +0.220             +31.263
``spi_mosi``                        +27.095            +0.189             +27.095
``spi_cs_n``                        +3.283             +0.909             +3.283
``spi_miso``                        +7.030             +0.909             +7.030
``irq``, ``frame_pulse``            +23.392            +2.465             +25.685
``scan_in[3:0]``                    +17.565            +2.440             +17.565
``rst_n``                           +4.483             none               +4.580
``scan_out``, ``mbist_done``,       +50.804            none               +50.804
``mbist_fail``
==================================  =================  =================  =================

In ``mbist`` the hold slack equals ``func``'s where a pin is timed, and the sample bus and
event outputs carry none. In ``shift``, ``scan_in`` has +10.168 ns of setup and +2.440 ns of
hold, and the strobed outputs +20.114 ns and +2.886 ns.
