Run 03: first mutant runs
=========================

``signoff run signoff/linden_rbb.toml --only mutants`` was first run once the ten bench runs
passed on the RTL (commit e6369a7).

The first attempt stopped before any mutant: with no mutant on, the workload run failed on
the RTL as Yosys reads it, although it passed on the RTL itself.

.. code-block:: text

   error run: with no mutant on, run test=workload of linden_rbb_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL, after: FAIL  search result register 14 = 000002d4,
   expected 00000ae8

Keeping the SRAM wrappers out of the Yosys reading changed nothing; keeping
``capture_buffer`` out made the run pass, so the fault lay in that module. The unit bench of
the sample path, run on ``capture_buffer`` as Yosys reads it, showed every word of the ring
with only bits 7:0 right (``ring read 000000e2, expected d73089e2``). The packing register
was written with an indexed part-select (``write_data[8*number[1:0] +: 8] <= sample``), which
the Yosys reading turned into a write of byte 0 alone. The packing now shifts each sample in
from the top, and the unit bench passes on both readings (commit a8ced7f). Since synthesis
reads the RTL the same way, the netlist would have carried the fault too.

The second attempt ran the draw in 242 s:

==========================  ==========  =====  ==========
draw                        caught      bar    verdict
==========================  ==========  =====  ==========
all modules (30)            22          26     fail
control logic (20)          17          14     pass
==========================  ==========  =====  ==========

Survivors: the kept Doppler bin always taken as the last (the workload's strongest Doppler
bin is its last one); ring bank 3 never written (every search in the bench reads only bank
0); a bit of a bit-sync transition count; the broadcast's first valid flag; the search's
walk end; one divisor bit of the loop divider; a read of the port-A MBIST collar; a FIFO
pointer synchronizer that loses its reset; and in control logic a loop-unit write strobe, a
bit of ``SEARCH_PASS_CYCLES`` and a bit of the FRAME_DATA give-up counter.

Better tests followed, with no change to the design. A new bench run, ``ring``, freezes the
ring near sample 14,000 so that the first block reads from bank 2 into bank 3, searches two
Doppler bins of which the first is kept (at bin 1,004, while the last peaks at bin 749),
searches the same capture a second time with ``CONTROL.freeze`` held, tracks its beam with
256-sample dumps so that the loop divider's upper divisor bits are used, and checks the
bit-lock dump that the specification's rule gives at five dumps per bit.
``reset_datapath`` now also reads a FRAME_DATA burst during the reset, which must return 0.

==========================  ==========  ==========  =====
draw                        before      after       bar
==========================  ==========  ==========  =====
all modules (30)            22          26 to 27    26
control logic (20)          17          18          14
==========================  ==========  ==========  =====

Five survivors cannot change what the pins show, worked out from the RTL:

- the walk-end flag toggles an even number of times between a dump and the close, so its
  inversion changes nothing;
- the port-A collar of bank 0 with its read inverted compares during writes, where the
  macro returns the data written; only a faulty memory shows it, and the bench cannot
  make one;
- a FIFO pointer synchronizer stage without reset is flushed by the two core-clock edges
  that the reset synchronizer needs before release;
- the loop unit's write strobe inverted writes the same word a cycle later, and the
  channel's first dump replaces the average anyway;
- bit 11 of the pass interval is never 1, since passes are always 512 cycles apart.

The all-modules figure moves between 26 and 27 from run to run: one mutant
(``search_reader.sv:66``, a bit of the oldest word stuck at 0 on the abort path) is
equivalent, since the word is reloaded before any use, but its proof does not always end in
the time allowed on a loaded machine. With no margin on that bar, a run on a busy machine
can fail by one mutant.
