Linden-RBB interface specification
==================================

This is what the host, the front-end and the tester see of Linden-RBB: the pads, the SPI
protocol, the registers and the behaviour around resets and conflicting requests. The
function behind the registers is described in the specification.

Pads
----

=============  =====  ============================  ===================================================
pad            dir    cell                          function
=============  =====  ============================  ===================================================
clk_core       in     sg13g2_IOPadIn                core clock, 120 MHz
rst_n          in     sg13g2_IOPadIn                chip reset, active low, asynchronous
smp_clk        in     sg13g2_IOPadIn                sample clock from the front-end, 16.32 MHz
smp_i[3:0]     in     sg13g2_IOPadIn                I sample, two's complement
smp_q[3:0]     in     sg13g2_IOPadIn                Q sample, two's complement
spi_sck        in     sg13g2_IOPadIn                SPI clock, up to 20 MHz
spi_cs_n       in     sg13g2_IOPadIn                SPI chip select, active low
spi_mosi       in     sg13g2_IOPadIn                SPI data in
spi_miso       out    sg13g2_IOPadTriOut16mA        SPI data out, driven only while ``spi_cs_n`` is low
irq            out    sg13g2_IOPadOut16mA           interrupt, active high level
frame_pulse    out    sg13g2_IOPadOut16mA           one ``smp_clk`` cycle high per delivered frame
test_mode      in     sg13g2_IOPadIn                test mode; 0 in operation
scan_en        in     sg13g2_IOPadIn                scan shift enable
scan_in[3:0]   in     sg13g2_IOPadIn                scan chain inputs
scan_out[3:0]  out    sg13g2_IOPadOut16mA           scan chain outputs
mbist_en       in     sg13g2_IOPadIn                runs the memory BIST while high
mbist_done     out    sg13g2_IOPadOut16mA           BIST finished
mbist_fail     out    sg13g2_IOPadOut16mA           BIST found a fault (valid with ``mbist_done``)
=============  =====  ============================  ===================================================

The core is supplied by five ``VDD`` and five ``VSS`` pads, the pad ring by four ``IOVDD`` and five
``IOVSS`` pads. Inputs are specified with a 1 ns transition. The push-pull outputs are specified
into 10 pF of board load. ``spi_miso`` is specified into 9.74 pF of trace and host input,
because its tri-state pad adds 0.2505 pF of its own at the PAD pin (rising edge, slow corner)
and the pad's delay tables end at 10.0 pF.

Port timing
~~~~~~~~~~~

======================  ==========================================================================
interface               budget at the pin
======================  ==========================================================================
sample bus              ``smp_i``, ``smp_q`` valid from 0 to 25 ns after the rising edge of ``smp_clk``
SPI inputs              ``spi_mosi``, ``spi_cs_n`` change 0 to 20 ns after the rising edge of ``spi_sck``
SPI output              ``spi_miso`` is launched on the falling edge of ``spi_sck`` and settles within
                        the half cycle less 10 ns
host events             ``irq``, ``frame_pulse`` change after the rising edge of ``smp_clk`` and settle
                        within the cycle less 30 ns
scan shift              the tester drives ``scan_in``, strobes ``scan_out`` and holds or masks every
                        other pin, as the shift test program in the specification (Scan) sets out
scan inputs             ``scan_in`` changes 5 to 10 ns after the rising edge of ``clk_core`` in
                        every mode
static test inputs      ``test_mode`` changes only while ``rst_n`` is low. ``mbist_en`` may rise at any
                        time, and the chip is reset with ``rst_n`` after MBIST. ``mbist_done`` and
                        ``mbist_fail`` are static levels
======================  ==========================================================================

SPI protocol
------------

The port is an SPI slave in mode 0: data is sampled on the rising edge of ``spi_sck`` and
changes on the falling edge, most significant bit first. A transfer starts when ``spi_cs_n``
falls and ends when it rises. ``spi_cs_n`` must be high for at least 50 ns between transfers
and fall at least 20 ns before the first rising edge of ``spi_sck``. It rises after the last
falling edge of ``spi_sck``, or up to 20 ns after the last rising edge while ``spi_sck`` is still
high.

The first byte is the command: bit 7 is 1 for a read and 0 for a write, bits 6 to 0 are the
register address.

- **Write.** 32-bit words follow the command. Each complete word is written to the address,
  and the address then moves to the next register (0x7F is followed by 0x00), except on
  ``FRAME_DATA``. A partial word at the end of a transfer is discarded.
- **Read.** One turnaround byte follows the command, in which ``spi_miso`` is 0 and the first
  word is fetched. Then words are shifted out; after each word the address moves on as for
  writes. The next word is fetched while the current one is shifted out. A fetch has no side
  effect: only ``FRAME_DATA`` changes state on a read, and only for words whose first bit the
  host has sampled.

``spi_miso`` is driven at 0 from the fall of ``spi_cs_n`` and stays 0 through a write. In a
read it changes on falling edges of ``spi_sck``. It is released when ``spi_cs_n`` rises.

Example: reading ``STATUS`` (address 0x03) sends 0x83, then 8 clocks of turnaround, then 32
clocks in which ``STATUS`` is shifted out, 48 clocks in all.

Registers
---------

Addresses are word addresses (7 bits). Reserved bits read as 0 and ignore writes. Unlisted
addresses read as 0 and ignore writes. RW registers reset to 0 unless stated, and read-only
registers to 0 (ID aside).

Global
~~~~~~

=====  ==============  ======  ===========================================================================
addr   name            access  fields
=====  ==============  ======  ===========================================================================
0x00   ID              RO      0x4C524242
0x01   CONTROL         RW      [0] freeze, [1] datapath_reset, [2] capture_reset, [3] frame_enable,
                               [4] beam_force, [7:5] forced_beam (0 to 5)
0x02   COMMAND         WO      [0] search_start, [1] search_abort, [2] frame_release; reads as 0
0x03   STATUS          RO      [0] frozen, [1] search_busy, [2] host_full, [3] beam_valid,
                               [6:4] selected_beam, [7] bit_locked, [13:8] channel running
0x04   IRQ_STATUS      RW1C    [0] search_done, [1] frame_ready, [2] frame_overrun, [3] beam_change
0x05   IRQ_ENABLE      RW      same bits as IRQ_STATUS
0x06   FREEZE_COUNT    RO      number of the newest sample in the frozen ring; 0 while not frozen
0x07   LIVE_COUNT      RO      number of the next sample to be delivered to tracking
0x08   CODE_G1_TAPS    RW      [10:0] G1 feedback taps
0x09   CODE_G2_TAPS    RW      [10:0] G2 feedback taps
0x0A   CODE_G1_INIT    RW      [10:0] G1 start state
0x0B   CODE_LENGTH     RW      [10:0] code length in chips, 2 to 2047
=====  ==============  ======  ===========================================================================

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. ``STATUS.selected_beam``
is meaningful only while ``beam_valid`` is set. After a deselection it keeps the last beam, and
``datapath_reset`` and MBIST set it to 0. ``STATUS.bit_locked`` is set while a beam is selected
and bit sync has found its bit edge (at once with one dump per bit).

Search
~~~~~~

=====  ==================  ======  =====================================================================
addr   name                access  fields
=====  ==================  ======  =====================================================================
0x10   SEARCH_CONFIG       RW      [3:0] blocks minus one (1 to 16 blocks), [15:8] Doppler bins minus one
0x11   SEARCH_CODE         RW      [10:0] G2 start state of the searched beam, [26:16] start_chip P0
0x12   DOPPLER_START       RW      Doppler word of bin 0
0x13   DOPPLER_STEP        RW      Doppler word step between bins
0x14   RESULT_PEAK         RO      peak sum
0x15   RESULT_INDEX        RO      [9:0] peak bin, [23:16] Doppler index
0x16   RESULT_SECOND       RO      largest sum outside the peak and its neighbours
0x17   RESULT_SUM          RO      sum of all bins of the kept Doppler bin
0x18   SEARCH_PASS_CYCLES  RO      [15:0] longest interval between pass starts in the last search
0x19   SEARCH_CYCLES       RO      cycles from the start command to the end of the last search
=====  ==================  ======  =====================================================================

Tracking
~~~~~~~~

=====  ==============  ======  ===========================================================================
addr   name            access  fields
=====  ==============  ======  ===========================================================================
0x20   TRACK_DUMP      RW      [15:0] dump length in samples; reset value 1024, values below 64 act as 64
0x21   LOOP_GAINS      RW      [4:0] carrier KP, [12:8] carrier KI, [20:16] code KP, [28:24] code KI
0x22   CN0_CONFIG      RW      [3:0] averaging shift
0x23   TRACK_LATENCY   RO      [3:0] longest latency in cycles from a sample at the FIFO head to channel
                               5's accumulators since ``rst_n`` or ``datapath_reset``, measured at
                               channel 5's slot whether or not channel 5 runs
=====  ==============  ======  ===========================================================================

Each channel ``c`` (0 to 5) has eight registers at ``0x40 + 8c``:

======  ==============  ======  ==========================================================================
offset  name            access  fields
======  ==============  ======  ==========================================================================
+0      CH_CONTROL      RW      [0] enable, [1] carrier_loop, [2] code_loop, [26:16] G2 start state
+1      CH_START        RW      sample number at which the channel starts
+2      CH_CARRIER      RW      base carrier rate
+3      CH_CODE_RATE    RW      base code rate; reset value 0x40000000 (a quarter chip per sample)
+4      CH_STATUS       RO      [0] running, [1] cn0_valid, [31:16] C/N0 estimate (8.8)
+5      CH_PROMPT       RO      [31:16] Ip[23:8], [15:0] Qp[23:8] of the last dump
+6      CH_CARRIER_NOW  RO      carrier rate in use
+7      CH_CODE_NOW     RO      code rate in use
======  ==============  ======  ==========================================================================

While a channel is stopped, its read-only fields other than ``running`` are unspecified, and a
dump it made before it stopped or restarted may still update its ``CH_PROMPT`` and estimate.

Frame and beam
~~~~~~~~~~~~~~

=====  ==============  ======  ===========================================================================
addr   name            access  fields
=====  ==============  ======  ===========================================================================
0x28   FRAME_CONFIG    RW      [7:0] words minus one (1 to 256 words), [11:8] dumps per bit minus one,
                               [20:16] header length minus one (1 to 32 bits)
0x29   SYNC_HEADER     RW      header bits, the last bit received in bit 0
0x2A   BEAM_CONFIG     RW      [15:0] hysteresis, [23:16] bit sync threshold
0x2B   FRAME_STATUS    RO      [8:0] host read pointer, [11:9] host frame's beam, [12] host frame
                               inverted, [23:16] overruns. [12:9] are meaningful only while
                               ``STATUS.host_full`` is set
0x2C   FRAME_DATA      RO      next word of the host's frame (see below)
=====  ==============  ======  ===========================================================================

**Reading a frame.** After ``frame_ready``, the host owns a bank holding one frame of ``W`` words.
``FRAME_DATA`` returns word ``FRAME_STATUS.pointer`` of it, and a burst on ``FRAME_DATA``
returns consecutive words. The pointer moves on by one at the rising edge of ``spi_sck`` at
which the host samples the first bit of a word, so a word that was fetched but not shifted
out is returned again by the next read. A word fetched before a frame swaps in or before a
release is shifted out as it was fetched (0 if the host owned no frame) and does not move the
pointer, so the next frame is read from its word 0. Past the last word, while the host owns no
frame and while the frame unit is held in reset, ``FRAME_DATA`` returns 0 and the pointer stays.
``COMMAND.frame_release`` gives the bank back and clears the pointer.

Resets
------

``rst_n`` resets the whole chip. Each domain can also be reset alone:

===================  ========================================  ============================================
reset                resets                                    leaves alone
===================  ========================================  ============================================
CONTROL              the sample domain: packing, ring          registers, search, tracking, frames;
.capture_reset       pointers, freeze state, sample numbers,   ``irq`` and ``frame_pulse``
                     both sides of the FIFO, ``LIVE_COUNT``
CONTROL              search, tracking, frame and beam,         registers, capture ring, FIFO (keeps
.datapath_reset      frame banks (the host's frame is lost)    delivering), ``LIVE_COUNT``, ``irq``
``spi_cs_n`` high    SPI bit counter, shift register,          requests in flight to the core, read data
                     command decode, ``spi_miso``              held for the SPI side
===================  ========================================  ============================================

- ``capture_reset`` asserts at once in the sample domain, even with ``smp_clk`` stopped, and is
  released through the sample domain's reset synchronizer two ``smp_clk`` edges after the bit
  is cleared. The FIFO's read side and the capture ring's core side are reset at ``clk_core``
  edges, from the second edge after the bit is set to the first edge after it is cleared.
  Sample numbers start again from 0. A search in progress stops as if aborted, since ``frozen`` falls.
- ``datapath_reset`` holds the units in reset at every ``clk_core`` edge from the second edge
  after the bit is set to the first edge after it is cleared. Results and channel
  status read as their reset values meanwhile. The search results stay 0 until a search
  completes, and a ``search_start`` while the bit is set is ignored. Channels must be
  re-armed afterwards (their ``CH_CONTROL`` bits are kept, so a channel with ``enable`` set
  re-arms at once and starts with its ``CH_START`` rule).
- After ``rst_n`` rises, the SPI port ignores all input until ``spi_cs_n`` has been high for
  at least 50 ns, counted from the later of the rises of ``rst_n`` and ``spi_cs_n``. It accepts
  commands from the next fall of ``spi_cs_n``, so the rest of a transfer that ``rst_n``
  interrupted is ignored. A transfer that starts sooner than that is either ignored or taken,
  always whole.
- No reset of one domain produces an event on another: ``frame_pulse`` and ``irq`` do not move
  because of ``capture_reset`` or ``datapath_reset``.
- In test mode every internal reset follows ``rst_n`` directly.

Requests that meet
------------------

============================================  ==========================================================
case                                          outcome
============================================  ==========================================================
SPI write to ``IRQ_STATUS`` and a hardware     the set wins: a bit set by hardware in the same cycle as
event on the same bit in one cycle             the host clears it stays set
SPI write to ``CH_CARRIER`` or                 the loop unit reads the base at the dump it processes; a
``CH_CODE_RATE`` while the loop runs           write takes effect in the pending rate of the next dump
                                               after it, and in use one dump later
``LOOP_GAINS``, ``CN0_CONFIG`` or a            each step reads the register as it stands, so that dump
channel's loop bits written while the loop     may mix old and new values across its loops, terms and
unit works on a dump                           C/N0 averages, and a loop bit may reach the pending rate
                                               and not the integrator, or the reverse. The next dump
                                               uses the new value throughout
``TRACK_DUMP``, ``CODE_G1_TAPS`` to            each channel takes the write at its own slot
``CODE_LENGTH`` or a channel's G2 start
state written while channels run
loop update and the channel's rotation slot    the loop unit writes pending rates only outside the
                                               channel's slot; they are put in use at the channel's next
                                               dump, so the order is fixed
frame bank swap and a host burst               no swap while the host owns a frame; a frame completing
                                               then is dropped and counted. After ``frame_release`` the
                                               next completed frame swaps in
freeze and a running search                    the ring stays frozen until the search ends, whatever
                                               ``CONTROL.freeze`` says; a start with the ring not yet frozen
                                               waits for ``frozen``
``search_start`` while a search runs           ignored
``search_start`` and ``search_abort`` in one   abort wins; nothing starts
write
``capture_reset`` during a search              the search stops as if aborted, with no interrupt
``datapath_reset`` during a search or frame    the search stops, the frame and the host's bank are lost
CH_CONTROL enable cleared and set again        the channel restarts from its start state
automatic beam change during a frame           held until the frame ends or is dropped
forced beam change during a frame              the partial frame is discarded; bit sync and the header
                                               search restart on the new beam
``frame_release`` as a frame completes        the release comes first, so that frame swaps in
``FRAME_CONFIG`` written while a frame is      that frame keeps its ``W``, and the new ``W`` applies
filled or owned                                from the next header
``CONTROL.frame_enable`` cleared              no beam is selected and a partial frame is discarded;
                                              the host's frame and the overrun count are kept, and
                                              ``IRQ_STATUS.beam_change`` is not set
``datapath_reset``, MBIST entry or exit        beam selection is reset with no
with a beam selected                           ``IRQ_STATUS.beam_change``
============================================  ==========================================================
