Run 27: release 1.1 again at the grade's release commit
=======================================================

Release 1.1 must still build from its archive and sign off at the commit that builds release
2.0. We cloned ``59b542b``, the commit of run 26, into a fresh folder with the locked limits
beside it, and ran release 1.1's one command there:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 6"

The flow ran at its pinned 8 threads and sign-off at 6 cores, on an Intel Xeon Processor at
2.00 GHz with 15 cores, beside run 26's synthesis, placement, clock tree and global routing.
It started at 11:05:31 and ended with exit status 0 after 1 h 20 min (4,798 s): 16 min for the
patch stage, the final report and the GDS, 62 min of sign-off and 1 min of the project's own
checks.

.. code-block:: text

   compare_wires: PASS, only listed nets changed
   PASS  frozen       13 of 13 items passed, 423 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS linden_rbb: 31 passed; not applicable: rebuilt, levels, faults

``lock`` passed this time (3 of 3), since the locked limits stood beside the clone, where run
23 had linked them to the wrong folder. Every own check passed with release 1.1's figures:

==================================  ==================================================
check                               result
==================================  ==================================================
chains                              2,322, 2,322, 2,322 and 2,323 flops, 126 unused
                                    spare flops left out
base-layer digest                   equal to ``release/1.0``: 156,304 components, 20
                                    layers
clock tree (``clock_report.tcl``)   insertion 3.102 ns, skew 0.533 ns slow; 1.425 ns,
                                    0.304 ns fast
spare distance                      221.0 um
scan shift, reset, MBIST            pass; MBIST done after 20,502 cycles, and the planted
                                    ``B_DOUT[21]`` fault found
==================================  ==================================================

The grade's changes to the clock balance and to the ECO's antenna repair do not reach release
1.1, whose patch stage neither builds a tree nor runs the ECO rounds.

Not run: the strict antenna check and the extra DRC rules, which passed on the same database
in runs 20 and 22.
