Linden-RBB specification
========================

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal. It takes 4-bit I and Q samples
from an external RF front-end, searches a frozen half millisecond of them for the outbound
signal of up to six beams, tracks those beams on the live stream, recovers the outbound frames
of the strongest beam and hands them to a host over SPI. It is one chip in IHP SG13G2 with 49
pads, eight SRAMs and about 33,000 standard cells, signed off flat as the single level
``linden_rbb``.

This document is the plan: what each unit computes, exactly enough to build a bit-accurate
model from it, and how the chip is clocked and laid out. The pins, the SPI protocol and the
registers are in the interface specification.

Data flow
---------

.. code-block:: text

   smp_i/smp_q -> sample input -> capture ring (4 SRAMs) -> search reader -> wipeoff -> 16 lanes
                                                                             -> accumulate (2 SRAMs) -> peak
                              -> sample FIFO -> tracking rotation (6 channels) -> loop unit
                                                                 -> frame and beam (2 SRAMs) -> SPI

Every sample has a number, counted modulo 2^32 from the sample domain's reset. The sample
domain leaves reset at the second rising edge of ``smp_clk`` after ``rst_n`` rises or
``CONTROL.capture_reset`` is cleared, and sample 0 is the value on ``smp_i`` and ``smp_q`` at the
third rising edge. Every later rising edge gives the next sample. This holds when the release
comes at least 5 ns away from a rising edge of ``smp_clk``; closer to an edge, sample 0 may be
the value at the fourth edge. Search results,
``FREEZE_COUNT``, ``LIVE_COUNT`` and the channels' start points all use these numbers, so the
host can carry a search result over to tracking.

Numbers
-------

All arithmetic is two's complement. "Wraps" means reduced modulo 2^N for an N-bit field.
``floor`` rounds towards minus infinity and ``trunc`` towards zero.

Sample format
~~~~~~~~~~~~~

``smp_i`` and ``smp_q`` are 4-bit two's complement values (-8 to 7), registered on the rising
edge of ``smp_clk``. A sample is the byte ``{I[3:0], Q[3:0]}``.

Carrier table
~~~~~~~~~~~~~

Both the search and the tracking channels wipe off the carrier with the same 3-bit table. A
32-bit phase ``theta`` selects entry ``k = theta[31:29]``:

=====  ===  ===  ===  ===  ===  ===  ===  ===
k      0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
cos    2    1    -1   -2   -2   -1   1    2
sin    1    2    2    1    -1   -2   -2   -1
=====  ===  ===  ===  ===  ===  ===  ===  ===

The wiped sample is::

   Iw = I * cos + Q * sin
   Qw = Q * cos - I * sin

``Iw`` and ``Qw`` lie in -24 to 24 and are carried as 6-bit values.

Code generator
~~~~~~~~~~~~~~

Each beam's code is a Gold code from two 11-stage Fibonacci shift registers, G1 and G2. The
feedback taps (``CODE_G1_TAPS``, ``CODE_G2_TAPS``), the G1 start state (``CODE_G1_INIT``) and the
code length L in chips (``CODE_LENGTH``, 2 to 2047) are shared. Each beam has its own G2 start
state. One step of a register ``g`` with taps ``t`` is::

   feedback = parity(g & t)
   g        = {g[9:0], feedback}

Chip ``m`` of the code (``m`` from 0 to L-1) is ``G1[10] ^ G2[10]`` after ``m`` steps from the
start states, and chip L is chip 0 again: after L steps both registers reload their start
states. A chip bit of 0 stands for +1 and 1 for -1. ``r(m)`` below means chip ``m mod L``.
A running channel's generator reads these registers as they stand at each step, and it
reloads at any step from a chip count of L-1 or more.

With B1I-style settings (G1 taps 0x7C1, G2 taps 0x59F, start states 0x2AA) and a length of
2046, the code repeats every 8,184 samples, about 0.5 ms.

Sample capture
--------------

The capture ring holds 8,192 samples (2,048 words) in four two-port 512x32 SRAMs. The sample
input packs four consecutive samples into a word: sample ``4w + j`` goes to bits
``[8j+7:8j]`` of word ``w`` (so the packing is aligned to sample numbers). Word ``w`` is written
to ring address ``w mod 2048``, which is bank ``address[10:9]`` and row ``address[8:0]``.

**Freeze.** The ring is frozen while the host's ``CONTROL.freeze`` bit or a running search asks
for it. The sample domain stops writing at the next word boundary, but only once the ring holds
8,192 consecutive samples written since the sample domain's reset or the last unfreeze.
Until then it keeps writing and does not acknowledge. When it stops, it holds the address of
the oldest word and the number of the newest sample in the ring (``FREEZE_COUNT``), then raises
``frozen``, which reaches the core through a synchronizer. The core reads the held pointer and
count only while ``frozen`` is high. When the request drops, ``frozen`` falls and writing resumes
at the next word boundary, and the count of consecutive samples starts again from zero.

So after a reset, a freeze asked for at once completes when sample 8,191 has been written,
and ``FREEZE_COUNT`` is then 8,191. The ring's oldest sample is always ``FREEZE_COUNT - 8191``.

**Sample FIFO.** Every sample is also written into an 8-entry FIFO, whose read side in the
core domain delivers the samples in order to tracking. ``LIVE_COUNT`` is the number of samples
delivered since the sample domain's reset, which is also the number of the next sample to be
delivered. The FIFO keeps delivering (and tracking discards) while the datapath is in reset.
Tracking takes a sample every six core cycles at most and samples arrive every 7.35 core
cycles, so the FIFO stays nearly empty. The reader may stop for up to five samples (about 40
core cycles) without a loss. A sample that arrives while the FIFO is full is dropped, and later
samples then carry numbers one too low.

Acquisition search
------------------

A search looks for one beam's code in the frozen ring over 1,024 code-phase bins and a range of
Doppler bins. Let ``t`` be the sample index in the ring counted from the oldest sample (0 to
8,191), ``C`` the number of correlator lanes and ``G = ceil(1024 / C)`` the number of code
groups. ``C`` is the RTL parameter ``CORRELATORS``, which may lie from 16 to 48; the chip is
built with 16, the count that brought synthesis nearest its planned size, so ``G`` is 64.
Results do not depend on ``C``, only the number of passes does.

**Passes.** The search runs these loops, outermost first: Doppler bin ``d`` from 0 to
``D - 1``, block ``n`` from 0 to ``N - 1`` and code group ``g`` from 0 to ``G - 1``, where ``D``
and ``N`` come from ``SEARCH_CONFIG`` (N from 1 to 16 blocks of 512 samples). One pass covers
one ``(d, n, g)``: it reads samples ``512n`` to ``512n + 511`` of the ring, one per cycle,
wipes off the carrier and correlates them with the code in all ``C`` lanes at once.

**Carrier.** The Doppler word of bin ``d`` is ``f = DOPPLER_START + d * DOPPLER_STEP`` (32 bits,
wraps). In each pass the phase starts at zero: sample ``s`` of the block (0 to 511) uses
``theta = s * f`` (wraps).

**Code.** Lane ``k`` of group ``g`` serves bin ``b = g*C + k``. Its code for ring sample ``t`` is::

   c_b(t) = r(P0 + floor((t + b) / 4))

where ``P0`` is ``SEARCH_CODE.start_chip``. Bin ``b`` is therefore the code advanced by ``b``
samples (a quarter chip per bin), and the 1,024 bins cover 256 chips. If the received code
has chip ``m`` at the ring's oldest sample, the peak shows at ``b = 4 * (m - P0)`` (modulo
the code period), within a bin.

**Lanes.** Each lane sums over the block::

   I_b = sum over s of c_b(t) * Iw(s),   Q_b = sum over s of c_b(t) * Qw(s)

in 16-bit accumulators, which cannot overflow (at most 512 * 24). At the end of the block all
lanes pass their sums to dump registers in the same cycle and start the next pass without a
gap.

**Non-coherent sum.** Each bin's magnitude is ``|I_b| + |Q_b|``. Bin ``b`` is kept in word
``b >> 1`` of the even SRAM (``b`` even) or the odd SRAM. Block 0 of each Doppler bin writes
the magnitude; later blocks add it to the stored word (32 bits). Lanes with ``b > 1023`` (only
when ``C`` does not divide 1,024) are left out of the write, the peak and the sum.

**Peak.** During the last block of a Doppler bin the bins' final sums ``S_b`` pass a peak
detector in ascending order of ``b``. It finds:

- the peak: the largest ``S_b`` and its bin; the lowest bin wins a tie;
- the second: the largest ``S_b`` over the bins that are not the peak or next to it
  (``|b - peak| > 1``; bins do not wrap round), 0 if there is none;
- the sum of all 1,024 ``S_b`` (32 bits, wraps).

The detector works on the stream with this rule, which gives exactly that result: keep the
running peak ``(p, P)``, the running second ``Q`` and the largest value ``M`` among bins
``0 .. b-2``. For each bin ``b`` with value ``v``: if ``v > P``, the new second is ``M``, and
``(p, P) = (b, v)``; otherwise, if ``b != p + 1``, ``Q = max(Q, v)``. Then ``M`` takes in bin
``b - 1``.

At the start of each Doppler bin ``P``, ``Q``, ``M`` and ``p`` are 0. Bin sums are at most
16 * 24,576, so they are kept in 19 bits and the upper bits of each SRAM word are 0.

**Result.** After each Doppler bin, its peak, bin, second and sum replace the search's best if
it is the first Doppler bin or its peak is strictly larger than the best so far. The best is
copied to the result registers when the search completes, with the Doppler index ``d`` of the
kept bin, so an aborted search leaves the previous result in place.

**Code positioning and timing.** Lane ``k`` needs the code ``k`` samples ahead of lane 0, so the
lanes are fed from a delay line of ``C`` taps. A second code generator prepares the next pass
while the current one runs: it starts from a saved generator state (the state at the search's
first sample for a new Doppler bin, at the block's first group for a new block, or at the
current pass for the next group), steps forward to the next pass's first sample (``C``
samples, 512 samples or none), then shifts the next pass's first ``C`` code values into a
shadow register, which loads into the delay line in parallel at the pass boundary. The reader
never waits between passes, so the interval between the starts of consecutive passes is 512
cycles in every case, including a change of block or Doppler bin (the limit is 527). Only the
first pass of a search waits, for the ring to be frozen and for the generator to step from its
start state to chip ``P0``, and the two waits overlap. With the ring already frozen, the first
read comes ``P0 + C + 7`` cycles after the start command.

``SEARCH_PASS_CYCLES`` reports the longest interval between consecutive pass starts of the last
search, and ``SEARCH_CYCLES`` the cycles from the start command to the end of the search. With
the ring already frozen, a search takes ``512 * D * N * G + P0 + 2C + 19`` cycles. Both are
updated up to an abort.

**Start, abort and freeze.** A start while a search runs is ignored. A start holds the ring
frozen for the whole search, whatever ``CONTROL.freeze`` says, and the first pass begins only
once ``frozen`` is high. An abort stops the search within a few cycles, leaves the result
registers as they were and raises no interrupt. If ``frozen`` falls during a search (a capture
reset), the search stops as if aborted. The search and code registers are read as they stand
during the search, so changing them mid-search gives meaningless results. The block and
Doppler counts of ``SEARCH_CONFIG`` are read once as each pass begins, and both the reader and
the accumulation take the search's end from that reading. A search rewritten in its last pass
therefore ends as a whole, and the next search is an ordinary one. A count written below the
block or Doppler bin in progress makes the search run on until its counters come round to it,
at most 16 * 256 blocks of ``G`` passes. With ``CONTROL.freeze`` clear, the ring unfreezes when
a search ends, so a new start searches a new capture once 8,192 new samples are in. To search
one capture several times, keep ``CONTROL.freeze`` set.

A complete search of ``D`` Doppler bins and ``N`` blocks takes ``D * N * G`` passes. At 16
lanes, 16 blocks and one Doppler bin that is 1,024 passes, 524,288 cycles or 4.4 ms.

Tracking
--------

Six channels, one per beam, share one datapath. Each delivered sample is processed for
channels 0 to 5 in six consecutive cycles (the rotation). A channel's state is held in flops.

**Channel state.** Carrier phase ``theta`` and carrier rate ``fc`` (32 bits each, in cycles per
sample times 2^32); code phase ``phi`` (32 bits, fraction of a chip) and code rate ``fk``
(chips per sample times 2^32, nominally 0x40000000); the code generator (G1, G2, chip count)
and three chip bits: previous ``cl``, prompt ``cp`` and next ``cn``; six 24-bit accumulators;
a dump counter; two loop integrators; the pending rates; the C/N0 averages.

**Start.** A channel whose ``CH_CONTROL.enable`` is set is armed. It starts with the first
delivered sample whose number ``n`` satisfies ``n - CH_START >= 0`` as a signed 32-bit
difference. At the start ``theta = 0``, ``phi = 0``, ``fc = CH_CARRIER``, ``fk = CH_CODE_RATE``,
the generator is at its start states, ``cp = cl = `` chip 0, ``cn =`` chip 1, the accumulators,
dump counter and integrators are zero. Clearing ``enable`` stops the channel at once; setting
it again re-arms it.

**Per sample.** For a running channel and a delivered sample ``(I, Q)``:

1. Wipe off the carrier with ``theta`` (carrier table) to get ``Iw``, ``Qw``.
2. Code chips: prompt is ``cp``; early is ``cn`` if ``phi[31]`` is 1, else ``cp``; late is ``cp``
   if ``phi[31]`` is 1, else ``cl``. Early and late are thus half a chip (two samples) from
   prompt.
3. Each accumulator adds ``chip * Iw`` or ``chip * Qw`` (24 bits, wraps).
4. ``theta = theta + fc`` and ``phi = phi + fk`` (both wrap). If the code phase addition carries
   out of bit 31, the code moves one chip: ``cl = cp``, ``cp = cn``, the generator steps and
   ``cn`` becomes the following chip.
5. The dump counter counts the sample. When it reaches ``TRACK_DUMP`` (at least 64), or at the
   next sample if a smaller value was written while the count was already past it, the
   channel dumps: the six sums, including this sample, go to the loop unit and the frame unit,
   the accumulators clear and the counter restarts.

If a pending rate update exists when the channel dumps, ``fc`` and ``fk`` take the pending
values from the next sample on. At a channel's first dump nothing is pending; at dump
``j >= 1`` the rates computed from dump ``j - 1`` go into use. So the rates computed from dump
``j`` are used from the first sample after dump ``j + 1``: the loops have one dump of delay.

**Latency.** From the first cycle in which a sample is readable at the FIFO's head to the
cycle in which channel 5's accumulators hold it, at most 12 cycles pass (the limit is 12).
The latency is 7 cycles for a sample that finds the rotation free and at most 12 for one
that waits behind the previous sample. ``TRACK_LATENCY`` reports the longest latency seen
since reset.

**Loop unit.** At each dump the loop unit computes, for that channel:

- Costas discriminator ``Dc = Qp`` if ``Ip >= 0``, else ``-Qp`` (24 bits).
- Early-minus-late discriminator: ``E = |Ie| + |Qe|``, ``Lm = |Il| + |Ql|``;
  ``Dk = trunc((E - Lm) * 2^15 / (E + Lm))``, saturated to 32767, and 0 when ``E + Lm = 0``
  (16 bits, so -32768 to 32767).
- For each loop a proportional and an integral term from the discriminator ``D`` and the
  shifts of ``LOOP_GAINS``: ``term(D, K) = floor(D * 256 / 2^K)`` reduced to 32 bits.
  The integrator first adds ``term(D, KI)`` (wraps), and the pending rate is then
  ``base + integrator + term(D, KP)`` (wraps) with the updated integrator, where ``base`` is ``CH_CARRIER`` or
  ``CH_CODE_RATE`` as it stands at that moment. With the loop's enable bit clear, the
  integrator is cleared and the pending rate is ``base``.
- The C/N0 averages, with ``a = |Ip|`` and ``z = |Qp|`` and ``S = CN0_CONFIG.shift``: at the
  channel's first dump ``sig = a`` and ``noise = z``; at later dumps
  ``sig = sig + floor((a - sig) / 2^S)`` and the same for ``noise``. The estimate is
  ``min(65535, floor(sig * 256 / max(noise, 1)))``, the ratio of the prompt's in-phase to its
  quadrature amplitude in 8.8 fixed point. Since ``Qp`` holds only noise once the carrier is
  locked, this ratio rises with C/N0; the host converts it with the dump length.

A channel's estimate is invalid from its start until its first dump has been processed, and
its pending rates exist once the loop unit has processed one dump since the start. The frame
unit takes each dump once the loop unit has processed it, in the order of the dumps, so the
C/N0 estimates it reads include that dump and every earlier one, and no later one.

One sequential divider serves both divisions. The loop unit takes dumps in order of arrival
and finishes all six channels well within the minimum dump length of 64 samples (470 cycles).
It writes a channel's pending rates only in cycles that are not that channel's slot.

Frame and beam
--------------

**Beam selection.** Frame recovery runs while ``CONTROL.frame_enable`` is set; while it is
clear no beam is selected. Only channels that are running and have a C/N0 estimate (at least
one dump) take part. With ``CONTROL.beam_force`` set, the selected beam is
``CONTROL.forced_beam`` as soon as that channel takes part; until then the selection stays as
it is, and a ``forced_beam`` of 6 or 7 never takes part. Otherwise, at each dump of any channel, if no beam is selected, the
channel with the largest estimate is selected (the lowest channel wins a tie); if one is
selected and no frame is being filled, a channel whose estimate exceeds the selected one's by
more than ``BEAM_CONFIG.hysteresis`` replaces it (the largest such, lowest on a tie). A beam that
stops running is deselected. While a frame is being filled the automatic choice is held, so a
frame never mixes two beams. A forced change, or the loss of the selected beam, discards a
partial frame. Any change of the selected beam restarts bit sync and the header search. At each
dump, beam selection runs first, and the dump then goes to bit sync if it comes from the beam
selected after that step.

**Beam change interrupt.** ``IRQ_STATUS.beam_change`` is set when ``STATUS.beam_valid`` or
``STATUS.selected_beam`` changes while ``CONTROL.frame_enable`` is set. That covers a first
selection, an automatic or forced replacement, and a deselection because the selected channel
stopped running. Each of these restarts bit sync and the header search, so the bit tells the
host that frames now come from another beam or from none. The deselection that follows a host
clear of ``frame_enable`` does not set it, nor do ``datapath_reset`` and MBIST entry and exit,
which hold beam selection in reset. The bit is set one cycle after ``STATUS`` shows the change.

**Bit sync.** The selected beam's dumps give bits of ``B = FRAME_CONFIG.dumps_per_bit`` dumps.
With ``B = 1`` every dump is a bit and bit sync is immediate. Otherwise bit sync counts, for
each dump position ``j = i mod B`` (``i`` counts the beam's dumps since the restart, from 0),
the dumps whose ``Ip`` sign (``Ip < 0`` against ``Ip >= 0``) differs from that of the dump
before; dump 0 has no predecessor and is never counted. The first position whose count reaches
``BEAM_CONFIG.bitsync_threshold`` is the bit edge (a count is compared only when it rises, so a
threshold of 0 acts as 1). If the edge is found at dump ``i``, every ``B`` dumps from dump
``i + B`` on form a bit. The bit is 1 if the sum of the ``B`` prompt values
``Ip`` is negative, else 0.

**Header search.** The last 32 bits are kept in a shift register, newest in bit 0. With
``H = FRAME_CONFIG.header_length``, the header is found when the last ``H`` bits equal
``SYNC_HEADER[H-1:0]`` (upright) or its complement (inverted, the Costas loop's 180 degree
ambiguity). The shift register takes every bit, frame bits included, and only a restart
clears it, so a header needs ``H`` bits since the restart and may end in the first bits after
a frame. The header is searched only while no frame is being filled.

**Frame.** The ``32 * W`` bits after a header (``W = FRAME_CONFIG.words``, 1 to 256) are the
frame. ``W`` is taken when the header is found and stays with the frame until the host
releases it. Each is inverted if the header was found inverted, and they are packed into words
first bit in bit 31, written to the filling bank. When the last bit is in:

- if the host owns no frame, the banks swap: the filled bank becomes the host's, with the
  beam and polarity it came from, ``IRQ_STATUS.frame_ready`` is set and ``frame_pulse`` gives one
  ``smp_clk`` pulse;
- otherwise the frame is dropped, ``FRAME_STATUS.overruns`` counts it (saturating at 255) and
  ``IRQ_STATUS.frame_overrun`` is set.

Either way the header search starts again with the next bit. The host reads its frame through
``FRAME_DATA`` and gives the bank back with ``COMMAND.frame_release``.

Memory BIST
-----------

With ``mbist_en`` high, the datapath and the sample domain are held in reset, the sample tree
takes ``clk_core``, and the sequencer runs a March C- test (``up w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; up r0``) on every SRAM port through the macros' BIST pins: port A and then port
B of each capture SRAM, and the single port of the four others, all SRAMs in step (addresses
past 255 are skipped on the 256-word ones). The data background is all zeros and all ones.
The single-port memories are tested during the port-A pass. The test makes 20,480 accesses
and takes about 20,500 ``clk_core`` cycles from ``mbist_en`` to ``mbist_done``. ``mbist_done``
rises when the test ends and ``mbist_fail`` with it if any read differed. Both stay until
``mbist_en`` falls, which resets the sequencer. If ``mbist_en`` falls before the end, the test
stops and the memory contents are undefined. After MBIST the chip must be reset
with ``rst_n`` before functional use.

Clocks and resets
-----------------

===========  ============================  ===========  ===========================================
clock        source                        period       domain
===========  ============================  ===========  ===========================================
clk_core     pad at the south-west corner  8.333 ns,    search, tracking, frame, registers, MBIST
                                           7.692 ns in
                                           the grade
smp_clk      forwarded by the front-end    61.27 ns     sample input, capture write, FIFO write,
                                                        ``irq`` and ``frame_pulse``
spi_sck      host                          50 ns        SPI shift register and command decode
===========  ============================  ===========  ===========================================

The 130 MHz grade (``linden_rbb_130``) is the same design run at a 7.692 ns core period, see
Speed grade below. The three clocks are mutually asynchronous. In test mode (``test_mode`` = 1) a clock mux at
the root of the sample tree and one at the root of the SPI tree select ``clk_core``, so every
flop shifts on ``clk_core`` (25 MHz in shift). With ``mbist_en`` the sample tree's mux also
selects ``clk_core``.

Timing modes: ``func`` (functional), ``shift`` (``test_mode`` = 1, ``scan_en`` = 1, 40 ns) and
``mbist`` (``mbist_en`` = 1). Setup is signed off at ``slow_1p08V_125C`` and hold at every
corner, with 250 ps setup and 50 ps hold uncertainty and 5% OCV.

``rst_n`` resets everything, asynchronously, and is released through a reset synchronizer in
each domain. The domain resets that the host can apply alone are described in the interface
specification, together with what each one leaves alone.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

=====================  ===============  ========================================================
from, to               signal           scheme
=====================  ===============  ========================================================
sample to core         FIFO pointer     Gray code, two-flop synchronizer
sample to core         frozen           level, two-flop synchronizer; qualifies the held
                                        oldest-word address and ``FREEZE_COUNT``
core to sample         freeze request   level, two-flop synchronizer
core to sample         capture reset    sample side asserted at once by clearing the sample
                                        reset synchronizer, even with ``smp_clk`` stopped, and
                                        released two ``smp_clk`` edges after the bit is cleared
core                   capture reset    core side (the FIFO's read side and the capture buffer's
                                        core-side state) a synchronous ``clk_core`` reset from
                                        the second edge after the bit is set to the first edge
                                        after it is cleared
core to sample         FIFO pointer     Gray code, two-flop synchronizer
core to sample         irq level        two-flop synchronizer
core to sample         frame toggle     two-flop synchronizer and edge detect
SPI to core            request toggle   two-flop synchronizer; qualifies the held command,
                                        address and write data
pad to core            spi_cs_n         two-flop synchronizer, for the port's enable after reset
core to SPI            spi_enable       with ``spi_cs_n``, the asynchronous reset of the SPI shift
                                        logic; changes only while ``spi_cs_n`` is high
SPI to core            consumed toggle  two-flop synchronizer
core to SPI            read-valid       two-flop synchronizer on ``spi_sck``; qualifies the
                       toggle           held read data
=====================  ===============  ========================================================

Toggles that cross between domains, and their receiving flops, are reset by ``rst_n`` only, so
a reset of one domain never shows as an event on the other side.

``datapath_reset`` is a synchronous ``clk_core`` reset of the search, tracking and frame
units, taken from a register (``datapath_run``) that follows the bit and BIST. ``rst_n``
still clears these units at once. Because both the datapath and the core side of the capture
reset are synchronous, every path from them into the rest of ``clk_core`` is an ordinary data
path. The only reset that the host can assert at once is the sample side of the capture
reset, and its paths from ``CONTROL.capture_reset`` through the cleared sample registers into
``clk_core`` registers (the first stages of the FIFO pointer and frozen synchronizers) run
through clear-to-output arcs, which static timing follows only when preset and clear arcs
are enabled. They are timed by ``scripts/clear_paths.tcl`` (``make clear-paths``) in every
mode at the slow and fast corners on the extracted final database, which also reports that
``datapath_run`` reaches no clear pin. The run records give the slack.

Memories
--------

==============  ====================================  =====  ====================  ==========
use             macro                                 count  port A                port B
==============  ====================================  =====  ====================  ==========
capture ring    RM_IHPSG13_2P_512x32_c2_bm_bist       4      write, sample tree    read, core
bins            RM_IHPSG13_1P_512x32_c2_bm_bist       2      read and write, core
frame buffer    RM_IHPSG13_1P_256x32_c2_bm_bist       2      read and write, core
==============  ====================================  =====  ====================  ==========

Every SRAM sits behind a wrapper with its MBIST collar. ``A_DLY`` and ``B_DLY`` are tied to 1 and
the bit masks to all ones. Each port's BIST clock pin is driven by the net of its functional
clock pin. ``BIST_EN`` changes only with ``MEN`` and ``BIST_MEN`` low for one cycle on each side.
At the slow corner clock-to-``DOUT`` is 6.4 to 6.9 ns, about 7.2 ns with the 5% derate, which
leaves about 0.8 ns of the 8.333 ns period and about 0.25 ns of the grade's. ``DOUT`` therefore
goes straight into a register placed at the pins, and a read address in cycle ``c`` gives data
in that register in cycle ``c + 2``. In the grade the clock tree also clocks each SRAM read
port 0.1 to 0.25 ns ahead of the registers at its ``DOUT`` pins.
Input hold times reach 0.9 ns at the slow corner, so every SRAM input comes from a register,
through at most one gate (the capture ring's bank decode of the read enable).

The bin SRAMs are each read every other cycle during the accumulate walk, so the read of a bin
and the write of its new sum are three cycles apart, an odd number.

Floorplan
---------

The outline is square and follows from the area at a starting utilization of 52%. The eight
SRAMs take 861,017 um2. The frozen netlist (see RTL freeze below) has 784,300 um2 of standard
cells before scan, so the core needs (861,017 + 784,300) / 0.52 = 3.164 mm2, a side of
1,778.8 um. The flow rounds the side up to whole 30.24 um steps (the least common multiple of
the 0.48 um site and the 3.78 um row), 1,784.16 um, and puts the core 362.88 um inside the die
edge, which leaves room for the 180 um pads, the bond pads, the seal ring and a 40 um core
ring. The die is 2,510 um square. Scan, the clock tree and repair then raise the placed
utilization to about 56%. The trial netlist of run 01 (772,800 um2) gave the same rounded
side, so the floorplan did not move at the freeze.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``6f0f708``. Its synthesis gives 47,520 cells, of which 37,562
are logic cells (9,286 flops and 118 clock gates), 9,901 buffers and ties, eight SRAMs and 49
pads, with 784,300 um2 of standard cells. The outline that this fixes is the one above: a
2,510 um square die and a 1,784.16 um square core whose south-west corner lies at (362.88,
362.88) um. A later RTL change needs a reason from a report, a review finding or a failing
test, and is listed with it here and in the run records.

**Dump gate enable.** The full sign-off of run 10 missed setup by 1.225 ns at the slow corner
at the cloned clock gates of the tracking unit's dump gate (``u_dump_gate``). Their enable was
formed in the slot stage from ``slot_process``, the channel enables and the slot registers,
and that one net ran across the die to gates that sample it early in the clock tree. The
enable is now registered one cycle earlier, in the wipe stage, as ``slot_dump_enable``, so
one register with no logic after it drives the gates. It sees the channel enable one cycle
sooner than before. When the host clears a channel's enable in the very cycle of that
channel's slot, the dump registers therefore load once more than they used to. That load is
harmless, because ``dump_valid`` still follows the slot stage and the loop unit reads the
dump registers only while ``dump_valid`` is set, so nothing at the pins changes. The change
adds one flop, and the outline stays as fixed above. It is covered by the chip testbench and
the tracking unit bench, and by the slow-corner setup of run 12, in which no path to the
dump gate misses.

**Beam change interrupt.** Release 1.1 adds ``IRQ_STATUS[3]`` (``beam_change``) and its enable
``IRQ_ENABLE[3]``, because the change request for that release asks that the host learn of a
change of beam without polling ``STATUS``. The beam selector's registered ``restart`` pulse
already marks every such change, so the register file takes it, gated by
``CONTROL.frame_enable``, into a new flop, and the enable bit is a second flop with a write
enable outside the clock-gated ``IRQ_ENABLE`` register. Both feed ``irq`` and the read data.
The change is made on release 1.0's masks with spare cells and new metal only, so the outline
and every placed cell stay as they are. It is covered by the chip testbench's beam change
runs, the register file's unit bench, and the sign-off of release 1.1.

The SRAMs are placed from the data flow (coordinates from the core's south-west corner,
in um):

==================  ============  =============  ===========  ==============================
SRAMs               x             y              orientation  reason
==================  ============  =============  ===========  ==============================
capture 0 to 3      0             380, 740,      MX, R0,      west edge, next to the sample
                                  1,040, 1,399   MX, R0       pads; two face-to-face pairs
bins even, odd      871, 1,368    0              MX           south edge, under the lanes'
                                                              dump end, pins facing north
frame 0, 1          871, 1,368    1,665          R0           north edge, under the frame
                                                              unit, near the SPI pads
==================  ============  =============  ===========  ==============================

A capture SRAM is 685 x 220 um with all its pins on one long edge. Each pair faces its pins
across a 140 um channel that holds the write logic, the DOUT registers and the collars. The
halo is 10 um on the pin faces inside the channels, which leaves 120 um of rows, and 40 um
elsewhere, so the column ends at y = 1,619 um. The south-west corner, 760 by 340 um, holds no
SRAM, so the clock trunk from the ``clk_core`` pad has a free path to the logic. The SRAMs
use Metal1 to Metal4 and are never rotated, only mirrored. Signals route on Metal2 to Metal5.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the south-west pad, so the tree starts with a trunk of
``sg13g2_buf_16`` every 450 um that runs diagonally through the free corner and then to a tap
at the centroid of the core registers (1,415.6, 1,221.2 um in run 13). From the tap, each
quadrant gets a buffered branch to the centroid of its sinks, and the tree builder makes the
tree below each branch end, with clusters of at most eight sinks within 60 um, because
Liberty's fanout limit of 8 also binds the clock nets. Clock gates whose registers spread
wider than 250 um are cloned per region before the tree is built. After the tree, slow clock
edges are split, and early leaves are padded with buffers until every register arrives
within 0.4 ns of the latest one. A buffer in front of every load of a net is placed beside
the net's driver, so that it adds a cell delay and no wire, and a buffer in front of a few
early registers at their centroid. A buffer stays only if no register on the net it hangs
from then arrives after the latest one.

The sample and SPI trees hang behind their test muxes. The sample mux takes ``clk_core`` from
the core tree like any other sink. The SPI mux takes it from the tap through three buffers of
its own. In shift the first register of chain 0 is the SPI port's falling-edge ``spi_miso``
register, and the clock pad passes a falling edge about 1.1 ns later than a rising one at the
slow corner. Hung below a leaf of the core tree, that register arrived 1.73 ns after the mean
of the shift port registers in run 13, against a limit of 1.2 ns. With the feed from the tap it
comes 0.64 ns after the mean on run 14's final database.

Scan
----

Every flop is a scan flop. Four chains run from ``scan_in[3:0]`` to ``scan_out[3:0]``, cut
from one order into lengths that differ by one flop at most. The order puts the falling-edge
flops first and then the flops of each clock tree along a serpentine of 60 um bands, so that
shift paths cross between trees only a few times. Every chain ends on a rising-edge flop of
the core clock tree, and every chain but the first also begins on one, which the flow moves
to the chain's ends when it cuts the order. In shift the sample and SPI trees run on
``clk_core`` behind the test muxes and arrive later than the core tree, so this keeps most
registers that meet ``scan_in`` and ``scan_out`` on one tree. The first chain begins with the
SPI port's falling-edge flops, because a falling-edge flop placed after a rising-edge one
would take its bit in the same cycle and shorten the chain by one shift. No chain ends on a
synchronizer's first stage or on a flop whose reset is tied off.

Shift test program
~~~~~~~~~~~~~~~~~~

The tester shifts at 25 MHz on ``clk_core`` (a 40 ns cycle). It sets the held pins before the
first shift cycle and keeps them static until the last one. Only ``scan_in`` and ``scan_out``
are timed, and the shift constraints follow this table.

==========================  =======  ==============================================================
pin                         tester   level, timing or reason
==========================  =======  ==============================================================
``test_mode``               held     1, so the clock muxes put the sample and SPI trees on
                                     ``clk_core``
``scan_en``                 held     1, so every flop takes its scan input
``mbist_en``                held     0
``rst_n``                   held     1 (in test mode every internal reset follows ``rst_n``)
``smp_clk``, ``spi_sck``    held     0, since the test muxes take ``clk_core`` in their place
``smp_i``, ``smp_q``,       held     0. They reach only functional data pins, which a flop
``spi_mosi``                         ignores while ``scan_en`` is 1
``spi_cs_n``                held     1, which keeps the ``spi_miso`` driver off
``scan_in[3:0]``            driven   changes 5 to 10 ns after each rising edge of ``clk_core``
``scan_out[3:0]``           strobed  10 ns before the next rising edge of ``clk_core``
``spi_miso``                masked   not driven, since ``spi_cs_n`` is held high, and its register
                                     is a chain member
``irq``, ``frame_pulse``    masked   the event registers shift as chain members, so these pins
                                     carry chain data and not events
``mbist_done``,             masked   the MBIST controller's flops shift with the chains
``mbist_fail``
==========================  =======  ==============================================================

Power
-----

The core ring is on TopMetal1 and TopMetal2, with TopMetal1 vertical and TopMetal2 horizontal
straps over the core and Metal1 rails under the rows. Metal5 straps cross the SRAMs' Metal4
supply pins and are tied up to the top grid. Five ``VDD`` and five ``VSS`` pads feed the ring
from all four sides. Static drop must stay within 2% per rail at 1.25 times the power of the
peak workload, so within 1.6% at the workload's own power. The peak workload is a full search
with all six channels tracking and frames streaming out over SPI, which the bench's
``workload`` run performs.

Timing closure
--------------

Sign-off extracts the routed chip with the kit's rules and reads the slow corner at maximum RC
and the fast corner at minimum RC, with wire capacitance 12% above and below the nominal
extraction. The platform's wire figures and the flow's own extraction are nominal, so
``flow/hooks/rc_corners.tcl`` scales them in the same way for every estimate and every
extraction that the flow reads, from placement to the ECO stage. Without that, the flow's
timing of run 12's routed chip read a setup slack of -0.10 ns where sign-off read -0.80 ns,
and its repairs left weak drivers on long nets.

The repair margins cover what the estimates still miss against the routed wires: setup
repair aims at 0.1 ns of slack after the clock tree and after global routing, hold repair at
0.1 ns, and slew and capacitance repair at 10% inside the Liberty limits. The smallest buffer
(``sg13g2_buf_1``) is not used from global routing on.

The ECO stage works on the routed and extracted database, in rounds. Each round sizes cells on
the extraction first (a cell on a failing path, or one that drives a pin over its slew or
capacitance limit, is swapped for the next stronger cell of the same function, which leaves
every net and its wires as they were), then puts a delay cell in front of each endpoint that
misses hold, legalizes only the changed cells, routes only the changed nets and extracts the
result in a process of its own. The first round also sizes and splits clock nets whose edges
are slow, and pads early leaves of the core tree. On the routed chip only the clock pins of
registers, clock gates and SRAMs count as slow loads, and a split buffer goes beside its
load, since a point halfway between two capture channels lies on the SRAM keep-outs. Decap
fills the free rows, so before the new and resized cells are legalized, decap within 15 um
of each gives way; without that, run 13's legalizer put delay cells up to 950 um from their
loads. Long rerouted nets get a diode at each standard-cell input, and the SRAM inputs keep
the diodes placed before global routing.

A last antenna pass (``flow/hooks/antenna_final.tcl``) follows the rounds. OpenROAD's antenna
check leaves out the Metal1 of a gate's own pin, which the kit's deck counts, and the largest
input pin of the library adds 5.3 to the cumulative ratio of 200. The pass therefore puts a
diode beside every gate whose ratio in the flow's check is above 190 (5% under the limit),
clears the decap within 15 um of it, and routes only those nets again. It repeats this up to
three times while such a gate remains. On run 29's routed chip one buffer input stood at 199.67
in the flow and at 200.39 in the kit's deck without diode credit.

Speed grade
-----------

``linden_rbb_130`` is a 130 MHz grade of release 1.1 for terminals that need a shorter
acquisition. Its RTL, registers, bench and cycle counts are those of ``linden_rbb``, and it
keeps the die, the pad ring with every pad on its site, the pinout and the eight SRAMs, but it
is implemented again on a mask set of its own. A one-bin search pass of 512 cycles takes 3.94
us at 130 MHz against 4.27 us at 120 MHz, so a search over the same Doppler bins ends about 8%
sooner. Scan shift stays at 25 MHz, and the sample and SPI clocks and every port budget are
unchanged.

The core period lives in one variable, ``CORE_PERIOD_NS``, which each level sets: 8.333 ns
in ``flow/config.mk`` and in every mode of ``signoff/linden_rbb.toml``, 7.692 ns in
``flow/config_130.mk`` and in every mode of ``signoff/linden_rbb_130.toml``. Every crossing
bound of one core period follows it, and so does the bound on ``spi_cs_n``, its 20 ns budget
plus one core period (27.692 ns in the grade). The grade's design file,
``design_130.json``, runs the bench at 7.692 ns, so power and static drop are judged on the
workload at 130 MHz. ``make LEVEL=linden_rbb_130`` selects the grade's flow settings, its flow
variants (``grade`` and ``grade_eco``) and its build folder.

Every target of the specification holds for the grade as for the 120 MHz part. Only what
lies inside the core ring may change: placement, the clock tree and its balance, repair and
ECO settings and the routing plan. A change of combinational RTL needs a reason from the
grade's timing reports and must keep every register with its name and next-state function,
so that release 1.1's equivalence check still passes on the same RTL. A path that would need a
new register is reported with its figures and not changed.

The SRAM read paths set the grade. Clock to ``DOUT`` of the two-port capture SRAMs is 6.45 to
6.86 ns at the slow corner before derate, so the read registers have about 0.25 ns of the
7.692 ns period for the wire, their setup and the uncertainty. The grade's tree therefore
leaves the SRAM read clock pins out of its balance and then sets each of them 0.1 to 0.25 ns
ahead of the earliest register at its ``DOUT`` pins (``flow/hooks/sram_clock.tcl``), by
moving a late pin up past its leaf buffer or padding an early one. The rest of the tree is
balanced to 0.25 ns instead of 0.4 ns, so that the skew with the SRAM pins counted stays
inside the 0.6 ns limit. Setup repair after the tree and after global routing can leave runs
of dozens of one-load buffers on a side path, and those runs are taken out again
(``flow/hooks/rebuffer_chains.tcl``).

The ECO rounds stop at a clean round, at a round that gains less than 5 ps of margin without
fewer electrical misses, or at a fixed count, three in the grade. The best round, by margin
and then by electrical misses, is handed on, and what it leaves is listed in
``eco_left_setup.rpt``, ``eco_left_hold.rpt`` and ``eco_left_electrical.rpt``, so that sign-off
judges it and the release records it. The grade sizes for setup to 0.1 ns instead of 0.05 ns.
Where a cell on a failing path comes in one drive only and drives a slow edge, setup sizing
puts a buffer after it, and an electrical miss gets one in the same way. Each buffer stays only
if no slack drops.
