Run 04: tracking and register read pipelined
============================================

Run 02 left the core clock 1.116 ns short at placement, all of it in the tracking unit and
the register read. The RTL was changed (commit 6f0f708) and the chip placed again through
detailed placement, at 4 threads, with the spare-cell step of the flow already in place, and
timed with ``scripts/placed_timing.tcl`` in the functional mode at the slow corner.

The causes, from run 02's paths: the tracking slot select drove about 480 loads a bit through
2 ns of buffers before the six-way select; the code carry then ran through the generator step
in the same cycle; the accumulator add carried through 24 bits after the select; the loop
unit's operand select fed a 32-bit ripple adder; the register read decoded 7 address bits over
the whole map in front of the answer register. The fixes:

- the slot select is replicated one-hot per field group, each copy kept through synthesis;
- each channel's sums are fetched into a register in the wipe stage, and the add picks
  between precomputed upper halves on the low carry;
- the code generator steps one cycle after the slot, from a registered carry; the carrier
  and code phase adds stay within the slot cycle, as the specification fixes them;
- the loop unit registers each step's operands ahead of the adder (one more step, 246
  cycles from a dump to its result at worst, against 384 available);
- the register read decodes its address into registered selects a cycle ahead.

=======================================  =============  =============
endpoints                                run 02 (ns)    run 04 (ns)
=======================================  =============  =============
code generator (``g1_state``, ``chips``)  -1.116         +1.277
accumulators (``sums``)                  -0.289         +0.683
code phase                               -0.026         +0.701
carrier phase                            +0.102         +0.795
loop unit adder                          -1.116         +1.520
register read                            -0.584         +1.704
clk_core WNS / TNS                       -1.116 / -227  +0.683 / 0.00
=======================================  =============  =============

The change added 422 flops (37,562 logic cells). The tracking latency stays 7 cycles, 12 at
worst, and the unit benches and the chip bench pass. Hold (-0.34 ns) is before the clock
tree and is not judged at placement. The same paths moved by up to 0.3 ns between
placements of the same netlist, so the thinnest (accumulators, code and carrier phase, at
about +0.7 ns) are the ones to watch after the clock tree and routing.
