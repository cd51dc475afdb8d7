Run 23: release 1.1 built again at the grade's first commits
============================================================

The 130 MHz grade moved the core period out of the constraints into ``CORE_PERIOD_NS``, which
each level now sets, and changed shared hooks of the flow. Release 1.1 must still build from
its archive and sign off at those commits, so we ran its one command in a clean clone of
``7d8de95``, the commit that carries the period variable and the grade's clock and ECO
changes:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release"

It started at 03:34:30 and ended at 04:46:05 with exit status 0, 1 h 12 min at 8 threads on
an Intel Xeon Processor at 2.00 GHz (15 cores), beside the grade's placement, clock tree and
global routing and run 21's comparisons and run 22's DRC on the same machine.

.. code-block:: text

   compare_wires: PASS, only listed nets changed
   PASS  sdc          31 of 31 items passed, 367 s
   PASS  frozen       13 of 13 items passed, 574 s
   PASS  drc          3 of 3 items passed, 2881 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=70.171 period_ns=8.333 setup_slack_ns=0.38307 hold_slack_ns=0.097545 ...
   SIGNOFF PASS linden_rbb: 30 passed; not applicable: lock, rebuilt, levels, faults

Every figure of the record equals run 20's, so release 1.1 is still timed at 8.333 ns with the
same exceptions. The project's own checks passed on the same database, with the figures of
run 20: chains of 2,322, 2,322, 2,322 and 2,323 flops, the base-layer digest equal to the
archive's, insertion 2.569 to 3.102 ns and skew 0.533 ns at the slow corner (0.304 ns fast),
spare distance, scan shift, four-state reset, and MBIST done after 20,502 cycles with and
without the planted fault.

``lock`` was not applicable in this run: the link to the specification's locked limits beside
the clone was made to the wrong folder, so the command found none and compared nothing. The
locked limits in the repository are the ones that CI and the grade's quick checks compare
(``lock`` passed there with 3 of 3 items on the same commit).
