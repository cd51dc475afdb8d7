Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and
the plan, and a second set of cases came from a later reading of both. The last table holds
faults that the full sign-off of the routed chip showed. Each finding below was
worked through on a concrete case. The fix is now part of the specification, and the last
column names the test or run that covers it. Bench runs are named by their ``+test=`` argument
(``tb/linden_rbb_tb.sv``); unit benches by their make target.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-word write raises the request toggle at SCK edge 40 and the host may raise
       ``spi_cs_n`` 25 ns later, before the core has taken the held fields. Chip select also
       cleared the toggle, which the core saw as a second request (register 0, data 0) after
       every transfer with an odd number of words, and cleared the read-valid receiver so
       the next read could return the previous read's data.
     - high
     - Chip select resets only the bit counter, shift register, command decode and MISO
       register. Toggles, held fields and their synchronizers are reset by ``rst_n`` alone.
     - bench ``spi``; ``unit-host``
   * - R2
     - Lane k needs the code k samples ahead, so a new group or Doppler bin needs 31 code
       values in the delay line before the first sample. A serial refill makes such a pass
       543 cycles (559 at 48 lanes) against 527.
     - high
     - A second generator, positioned during the current pass from saved states, fills a
       shadow tap register that loads in parallel at the boundary. Only the first pass of a
       search waits for the initial positioning.
     - bench ``workload`` (``pass_cycles``); ``unit-search``
   * - R3
     - Only 16 and 32 of the allowed lane counts divide 1,024. At 28 lanes, 37 groups reach
       bin 1,035, whose words wrap onto bins 0 to 11, and the peak reports bin 1,030 as 6.
     - medium
     - ceil(1,024 / lanes) groups; lanes past bin 1,023 are kept out of the write, the peak
       and the sum.
     - ``unit-search`` at 28 and 32 lanes against the model
   * - R4
     - Freeze and search start in one write: the freeze takes up to seven sample clocks to
       act, so the ring writes two more words after the reader took its first word, and the
       recorded count is 8 samples off.
     - medium
     - The sample domain returns a frozen level with the held pointer and count, and the
       reader starts only after it.
     - bench ``freeze``
   * - R5
     - The next word of a burst is fetched before the current one ends. Reading a bank as
       two bursts of 128 loses word 128 if the fetch moves the pointer.
     - medium
     - Fetches have no side effect; the pointer moves on a consumed toggle from the SPI side.
     - bench ``spi``; ``unit-host``
   * - R6
     - After an odd number of frames the frame toggle and its receiver hold 1.
       ``datapath_reset`` cleared the toggle, and ``frame_pulse`` fired with no frame;
       ``capture_reset`` did the same from the other side.
     - medium
     - Crossing toggles and their receivers are reset by ``rst_n`` only.
     - bench ``reset_datapath``, ``reset_capture``
   * - R7
     - ``datapath_reset`` stopped the FIFO's only reader while samples kept coming: 2 us of
       reset overflows the 8-entry FIFO. A synchronized ``capture_reset`` with ``smp_clk``
       stopped reset only the read side, which then read 13 entries from 8.
     - medium
     - The FIFO keeps delivering during ``datapath_reset``; ``capture_reset`` asserts
       asynchronously on both sides and is released through synchronizers.
     - bench ``reset_datapath``, ``reset_capture``; ``unit-infra``
   * - R8
     - ``smp_clk`` kept writing port A during MBIST, which the datasheet forbids around a
       ``BIST_EN`` change, and port-A BIST reads at 120 MHz were an untimed crossing.
     - medium
     - ``mbist_en`` holds the sample domain in reset and switches the sample tree to
       ``clk_core``. BIST clock pins share their functional clock's net. ``BIST_EN`` changes
       with ``MEN`` and ``BIST_MEN`` low for a cycle each side.
     - the ``mbist`` timing mode; bench ``mbist`` with ``smp_clk`` running; ``unit-infra``
   * - R9
     - At 15 pF the 16 mA pads break their Liberty limits (2.1 to 2.2 pF, 1.2 ns), and the
       tri-state pad's tables end at 10 pF.
     - medium
     - 10 pF board load and 16 mA pads, with their PAD pins held to their tables' range
       (``spi_miso`` was later set to 9.75 pF and then 9.74 pF, see F1 and F9).
     - sign-off ``electrical`` and ``sdc`` in ``func`` and ``mbist``
   * - R10
     - With 40 um halos on both faces, each 120 um capture channel kept 40 um of rows, half
       of it taken by DOUT registers and hold cells before the collars and about 700 pins.
     - medium
     - 10 um halos on the pin faces inside the channels, 40 um elsewhere.
     - ``check-floorplan`` in CI; placed utilization of the channels

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The host reads only word 0 of a frame. The next word is loaded into the shift
       register at edge 48, before ``spi_cs_n`` rises, so a consumed signal raised at load
       time moves the pointer past word 1, and the next burst starts at word 2.
     - medium
     - The consumed toggle flips at the rising edge at which the host samples a word's first
       bit.
     - bench ``spi``; ``unit-host``
   * - S2
     - Beam 4 overtakes beam 2 half way through a frame. With the selection free to move,
       the rest of the frame comes from beam 4 and the host gets a spliced frame with no
       error.
     - medium
     - Automatic changes wait until no frame is being filled. A forced change or a lost beam
       discards the partial frame. Any change restarts bit sync and the header search.
     - bench ``beams``; ``unit-host``
   * - S3
     - Unfreezing and freezing again 100 us later gives a ring of 1,632 new and 6,560 old
       samples, whose code phases disagree, and the host aligns the wrong peak with the new
       count. The first freeze after reset reads unwritten memory.
     - medium
     - A freeze completes only once 8,192 consecutive samples have been written since reset
       or the last unfreeze.
     - bench ``freeze``; ``unit-infra``
   * - S4
     - ``rst_n`` pulses with the last byte of word 1 and all of word 2 of a write still to
       come. The bit counter restarts, the byte is taken as a command, and word 2 is written
       to whatever register it names.
     - medium
     - After ``rst_n`` the SPI port ignores its pins until ``spi_cs_n`` has been high.
     - bench ``spi``; ``unit-host``

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A shift-register code generator only steps forward. If bin ``b`` meant the code
       delayed by ``b`` samples, each new group would need the generator about 136 chips
       back, that is 1,910 steps forward, far beyond a 512-cycle pass.
     - high
     - Bin ``b`` is the code advanced by ``b`` samples, so group, block and Doppler changes
       all step forward from saved states (at most 128 chips).
     - bench ``workload`` (``pass_cycles``); ``unit-search``
   * - D2
     - A loop update written "in any cycle outside the channel's slot" takes effect at a
       sample that depends on when samples cross from ``smp_clk``, so no model can say which
       sample first uses it.
     - medium
     - The loop unit writes pending rates, which are put in use at the channel's next dump.
     - ``unit-tracking`` against the model; bench ``workload`` channel registers
   * - D3
     - The pass start and the rotation latency cannot be seen at the pins, so a bench that
       may not look inside the chip cannot measure ``pass_cycles`` or the 12-cycle latency.
     - low
     - ``SEARCH_PASS_CYCLES`` and ``TRACK_LATENCY`` report them; the bench also times the
       whole search itself.
     - bench ``workload``
   * - D4
     - ``spi_sck`` runs only during transfers. A reset synchronizer on it releases the SPI
       shift logic two edges into the first transfer after ``rst_n``, losing two command bits.
     - medium
     - The shift logic is reset only by ``spi_cs_n`` and the core's enable; the ``spi_sck``
       synchronizer serves only the toggles, which act from edge 8 at the earliest.
     - bench ``reset_chip``, ``spi``
   * - D5
     - Search results depend on which pin value becomes sample 0, and the plan left that to
       the reset synchronizer's timing.
     - low
     - Sample 0 is the pin value at the third rising edge of ``smp_clk`` after ``rst_n``
       rises.
     - bench ``workload`` (results equal the model's); ``unit-infra``
   * - D6
     - During MBIST the functional ports of the core-clock SRAMs stayed live, so a search
       could drive ``MEN`` around a ``BIST_EN`` change.
     - medium
     - ``mbist_en`` also holds the datapath in reset.
     - bench ``mbist``
   * - D7
     - The port's enable after reset gated the shift logic's reset directly. A host that
       lowers ``spi_cs_n`` just as the core sets the enable releases the shift logic between
       two ``spi_sck`` edges, so the command loses its first bits and a wrong register can be
       written.
     - medium
     - The shift logic is reset by ``spi_cs_n`` and the core's reset alone; the enable is
       sampled once at a transfer's first edge and first used at its eighth, so a transfer
       is taken or ignored whole.
     - bench ``reset_rst``, ``spi``; ``unit-host``

Found in the full sign-off
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Run 10 saw 10.25 pF at the ``spi_miso`` pad against the end of the tri-state pad's
       delay table at 10 pF. The 10 pF board load did not count the 0.25 pF that the pad adds
       at its PAD pin, so the pad's delay was read past its table. The push-pull pads' tables
       reach 15 pF, so no other output is affected.
     - medium
     - ``spi_miso`` is specified into 9.75 pF of trace and host input, in the constraints and
       in the sign-off configuration's port load. The other outputs stay at 10 pF.
     - sign-off ``electrical``, capacitance items; the fix fell 0.5 fF short, see F9
   * - F2
     - Run 10 timed every pin in ``shift`` as a tester pin strobed at 10 ns. ``spi_miso``, whose
       register sits on the SPI tree behind the test mux, missed by 0.859 ns, and the
       port-register skew was 1.805 ns against 1.2 ns, because port registers on the sample
       and SPI trees arrive later than the core tree.
     - medium
     - The shift test program in the specification holds the static pins, drives
       ``scan_in``, strobes ``scan_out`` and masks ``spi_miso``, ``irq``, ``frame_pulse``,
       ``mbist_done`` and ``mbist_fail``, each with its reason. Every chain ends, and
       every chain but the first begins, on a flop of the core clock tree; the first begins
       with the SPI port's falling-edge flops.
     - sign-off ``slack`` and ``clocks`` in ``shift``: both pass in run 12
   * - F3
     - Run 10 missed setup by 1.225 ns at the slow corner at the cloned clock gates of the
       tracking unit's dump gate. Their enable was a function of ``slot_process``, the
       channel enables and the slot registers, one net across the die to gates that sample
       it early in the clock tree.
     - high
     - The RTL registers the enable one cycle earlier, in the wipe stage
       (``slot_dump_enable``), so one register with no logic after it drives the gates. The
       dump registers may then load once more than before when the host disables a channel
       in that very cycle, which is harmless because ``dump_valid`` still follows the slot
       stage and the loop unit reads the dump registers only when ``dump_valid`` is set.
     - every bench run; ``unit-tracking``; slow-corner setup of run 12, where no path to
       the dump gate misses (other paths still do, see ``signoff/pending``)
   * - F4
     - The ECO of run 10 extracted its parasitics in the session that then wrote the
       database, which dropped the router's minimum-area patches: the routing rules found
       9,932 violations and the decks 45,693 ``M2.d`` markers on the final layout.
     - high
     - Each ECO round writes its routed database first and extracts a written copy in a
       process of its own (``eco_extract.tcl``).
     - sign-off ``routing`` on run 11's and run 13's ECO output
   * - F5
     - The flow timed the routed chip of run 12 at a setup slack of -0.10 ns, sign-off at
       -0.80 ns. Sign-off reads the slow corner at maximum RC (12% more wire capacitance
       than the nominal extraction) and the fast corner at minimum RC, and every estimate
       and extraction in the flow was nominal. Repairs therefore left weak drivers on long
       nets, and the ECO's own repairs made setup worse.
     - high
     - ``rc_corners.tcl`` scales the flow's wire capacitance to the same corners from
       placement to the ECO, and the ECO sizes cells on the extraction instead of repairing
       on placement estimates.
     - run 13: the flow's timing of run 12's routed database equals sign-off's (-0.801 ns,
       -0.532 ns); the ECO trial on it signs off at +0.146 ns setup
   * - F6
     - The metal fill of run 10 broke ``GFil.j`` 2,733 times and the filler spacing 207
       times, and left fill off the 5 nm grid (up to 46,568 markers a layer), because each
       free polygon got a grid of its own.
     - medium
     - The fill runs in passes on one grid anchored to the die, on the manufacturing grid,
       with filler spacing kept across passes and GatPoly squares over their Activ squares.
     - the kit's decks on run 10's layout with the new fill (runs/12): no fill marker
   * - F7
     - Run 13 put the SPI port's falling-edge ``spi_miso`` register first in chain 0, as the
       specification asks, and its shift port skew was 1.729 ns against 1.2 ns. The tree
       builder drove the SPI test mux from a leaf of the core tree, so the SPI tree hung a
       full core-tree depth late, and the clock pad passes a falling edge 1.1 ns after a
       rising one at the slow corner.
     - medium
     - ``clock_trunk.tcl`` feeds the mux's ``clk_core`` input from the tap through buffers of
       its own (``CLOCK_FEED_MUXES``), so the SPI tree runs early enough to absorb the pad's
       falling-edge delay.
     - sign-off ``clocks``, ``port_skew/shift``: passes on run 14's final database
   * - F8
     - The ECO's routed hold fell 0.5 to 0.9 ns below what its edit step had predicted (run
       13). Decap filled every free row, so with the old cells locked the legalizer put new
       buffers and delay cells up to 950 um from their loads. Clock slew buffers set halfway
       between two capture channels landed on the SRAM keep-outs and were moved back beside
       their drivers, and diodes for SRAM inputs started at the SRAM's origin.
     - high
     - Decap within 15 um of each new or resized cell gives way before legalization. On the
       routed chip the clock slew step judges only sink clock pins and puts its buffer beside
       the load. SRAM and pad inputs get no ECO diode, since they have theirs from before
       global routing.
     - run 13's fifth ECO attempt and run 14: routed hold +0.095 ns and +0.098 ns after two
       rounds (after the first, -0.012 ns and +0.010 ns against +0.100 ns in its edit step)
   * - F9
     - The fix of F1 left ``spi_miso``'s pad at 10,000.5 fF in every sign-off since (runs 12
       to 14), because the pad's PAD pin has a rise capacitance of 0.2505 pF at the slow
       corner, not 0.25 pF. The sign-off lists only its two worst pins, so the pad stood
       unnoticed behind larger capacitance misses until run 13. The ECO sized drivers only
       once they were over their limit on the extraction before its own routing, which then
       added 1 to 2%, and cells without a stronger drive (``nand3``, ``o21ai`` and others)
       could not be sized at all: run 14 ended 0.7% over a slew limit and 1.3% over a
       capacitance limit.
     - medium
     - ``spi_miso`` is specified into 9.74 pF, for 9.99 pF at the pad. The ECO sizes every
       driver within 5% of a slew or capacitance limit, buffers the output of one that has no
       stronger drive, and runs another round while any pin other than a pad's is over.
     - sign-off ``electrical`` on run 14c and run 15: no pin over at any corner

Release 1.1 review
------------------

The plan for release 1.1, the beam change interrupt as a metal-only change on release 1.0's
masks, was read against the released RTL and the runs of release 1.0 before the change was
made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - The first proposal set a ``lock_lost`` bit when ``STATUS.bit_locked`` falls. Bit lock
       clears only when bit sync restarts, that is on a change of beam, so a selected beam
       that fades into noise keeps ``bit_locked`` at 1 and the bit never sets, while an
       automatic switch to a stronger beam sets it with frames still flowing. A real loss
       detector needs counters and comparators far beyond the spare groups.
     - high
     - ``IRQ_STATUS.beam_change`` is set on each change of ``beam_valid`` or
       ``selected_beam`` while ``frame_enable`` is set, from the beam selector's registered
       ``restart`` pulse.
     - bench ``beam_change`` (first selection, forced and automatic replacement, loss,
       ``frame_enable`` clear, ``datapath_reset``, MBIST entry and exit, enable and W1C) and
       the checks added to ``beams``, ``force``, ``reset_capture`` and ``reset_datapath``;
       ``unit-host`` (a set and a clear in the same cycle)
   * - R13
     - A rebuild of the release commit need not give the released masks. Runs 15 and 16 of
       the same flow differed after detailed routing (18 nets repaired for antennas in one,
       none in the other), so a rebuild may carry other diodes than the masks, and a patch
       on it would be a patch on a database that was never released.
     - high
     - Release 1.0's final database is archived in ``release/1.0`` as a compressed DEF with
       a base-layer digest, and the patch starts from it. A rebuild is compared with the
       archive by its digest, and the run-to-run difference is recorded.
     - ``frozen`` against the archive in run 20; digest check of the 1.1 database and
       GDS in run 20; rebuild compared in run 18
   * - R14
     - The patch adds nets of 100 to 450 um between the register file and the spare groups.
       In the ECO trial on run 10's database 32 of 159 rerouted long nets broke the antenna
       rule, which release 1.0 mends with diodes that no spare group holds, and a full
       reroute moves neighbours (run 15: one net from 280.8 fF to 309 fF against 300 fF)
       that 1.1 may not resize.
     - high
     - Only the patch's nets are routed, every other net held as a fixed obstacle, and the
       TopMetal layers are frozen. Antennas on the new nets are met by layer assignment.
     - ``nets_rerouted`` equal to the patch's net list, the wire comparison of the patch
       stage, ``antenna`` and ``make antenna-strict`` on the 1.1 GDS in run 20
   * - R15
     - Adding ``[frozen]`` to a configuration whose bench and RTL are 1.0's would compare the
       patched netlist with RTL that has no new bit, and no bench run would set it.
     - medium
     - ``rtl/`` and the bench carry the change, ``equiv`` compares with the synthesis of the
       new RTL, and mutants and coverage run on the new RTL.
     - ``equiv``, ``rtl``, ``bench``, ``mutants`` and ``coverage`` in run 20
   * - R16
     - The register file lies in the band of chain 3 (2,321 flops), so stitching three spare
       flops there would give 2,324 against 2,322 and break the rule that chain lengths
       differ by at most one. The chain check, run so far only on the placed database, would
       also count the unused spare flops as unstitched.
     - medium
     - The patch uses two spare flops and puts both into chain 3, which then holds 2,323
       against 2,322, so no flop moves between chains. The chain check runs on the patched
       database with the unused spare flops left out by name.
     - chain check and ``make scan-sim`` on the 1.1 database in run 20

Speed grade review
------------------

The plan for the 130 MHz grade, ``linden_rbb_130``, was read against the requirements, the
constraints and flow of release 1.1, and release 1.1's sign-off timing at 7.692 ns, before any
of the grade's work was done.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - The 8.333 ns period was written in the functional constraints (read by ``func`` and
       ``mbist``), in the design file (the bench's period, and so the workload that power and
       drop are judged on) and in the flow's synthesis period. Left alone, the grade fails the
       ``sdc`` check and its power is never judged at 130 MHz. Edited in place, release 1.1
       is timed at 7.692 ns and misses at 12 endpoints (worst -0.258 ns, ``wipe_copy`` to
       ``slot_terms``).
     - high
     - The constraints read ``CORE_PERIOD_NS``, which each level sets in its flow settings
       and in every mode of its sign-off configuration. The grade has its own design file,
       flow settings, flow variants and build folder.
     - the grade's ``lock``, ``design`` and ``bench`` checks in CI at 7.692 ns; release
       1.1's ``make signoff`` at the grade's commits (run 23)
   * - R18
     - Every crossing bound was one 120 MHz period, 8.333 ns, or 28.333 ns for ``spi_cs_n``.
       During ``datapath_reset`` the FIFO drains one entry a core cycle, so its Gray read
       pointer steps on consecutive 7.692 ns edges, and an 8.333 ns bound lets two bit
       changes be in flight together.
     - high
     - The bounds follow ``CORE_PERIOD_NS`` (7.692 ns and 27.692 ns in the grade), and the
       constraints say why.
     - ``crossings``, ``constrained`` and ``exceptions`` in the grade's sign-off
   * - R19
     - The integration notes fixed a 120 MHz board oscillator, and both parts read the same
       ``ID``. On an unchanged board the grade gains nothing, and with a 130 MHz oscillator
       host software that assumes 120 MHz calibrates out 100 ns of tracking latency where the
       grade gives 92.3 ns (about 2.3 m of range).
     - medium
     - The grade needs a 130 MHz core oscillator and a 120 MHz part is never fitted with one.
       The board's configuration tells the host which grade it drives, and the host converts
       cycle counts with the board's clock.
     - the grade's section of the integration notes
   * - R20
     - An ECO that fails its stage when a violation remains stops ``make`` before the GDS
       and sign-off, so a miss that the plan expects can be neither listed nor signed.
     - medium
     - The ECO stops at a clean round, a round without gain or a fixed count of rounds,
       writes every violation that remains and hands on its best round's database
       (``flow/eco_rounds.sh``).
     - the ECO's report in run 24 (best of three rounds handed on, its 14 setup endpoints
       listed and judged by sign-off) and run 25 (stopped at its first clean round); the
       grade's release run
   * - R21
     - Release 1.1 from its archive took 1 h 35 min (run 20) and release 1.0's full flow
       4 h 49 min (run 16), so one command that rebuilds both parts would take about 6 h 24
       min before the grade adds repair at global routing and more ECO rounds.
     - medium
     - One command for each release, each under six hours on its own, with the ECO's rounds
       capped at three.
     - the stage wall times of run 24 (3 h 28 min to the GDS) and of the grade's release
       run
   * - R22
     - The measured skew counts the SRAM clock pins and was 0.533 ns in release 1.1 against
       the 0.6 ns bar, so deliberate latency on the SRAM read paths has 0.067 ns to spend.
     - caution
     - The grade balances the tree to 0.25 ns before the SRAM read clocks are set ahead of
       their registers, and the skew is measured on every clock tree run.
     - ``scripts/clock_report.tcl`` after the tree (run 24: 0.421 ns on placement
       estimates) and on the grade's final database (run 24: 0.679 ns, run 25: 0.802 ns,
       open, see ``signoff/pending``)

Reset assertion review
----------------------

The change that makes the datapath reset and the core side of the capture reset synchronous
``clk_core`` resets was read once against the requirements, the specification and the RTL,
apart from its writing. Each case was worked edge by edge and one was simulated. No fault
could be shown, and one caution is kept.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - case
     - severity
     - fix or reason for none
     - covered by
   * - R23
     - At MBIST entry the sample side clears at once from the pad, while the core side is
       reset from the fourth ``clk_core`` edge after ``mbist_en`` rises. At the third edge
       the FIFO's read side can still see the old write pointer and load an entry eight
       samples old.
     - caution
     - None needed. The datapath reset takes the same synchronized ``mbist_en`` and acts on
       the same edge, so tracking is in reset before it could take that sample.
     - bench run ``mbist``, and the MBIST simulation on the final netlist
