Run 07: first complete route
============================

The frozen RTL was taken from synthesis through detailed routing in one pass at 8 threads,
from an empty build folder, on commit ``e642196``. It was the first run in which hold
converged after global routing and detailed routing ended clean.

Clock tree
----------

The trunk took 6 buffers over 1,892 um from the south-west pad to the tap in the correlator
array (8,925 registers below it). The padding step found arrivals of 2.239 to 3.224 ns on
placement estimates and added 90 buffers, which left 2.824 to 3.224 ns. Measured on
``4_cts.odb`` with ``scripts/clock_report.tcl``:

.. code-block:: text

   clk_core, placement estimate, constraints/func.sdc
   corner   min (ns)   max (ns)  skew (ns)
   slow        2.657      3.162      0.505
   fast        1.356      1.622      0.266
   PASS clock tree, insertion at most 3.5 ns, skew at most 0.6 ns

The largest distance from a flop to a spare group was 223.7 um (64 groups, limit 300 um).
Scan shift, the four-state reset simulation and MBIST passed on the ``4_cts`` netlist
(chains of 2,322, 2,322, 2,321 and 2,321 flops; MBIST done after 20,502 cycles, and failing
with a stuck ``B_DOUT[21]`` planted in ``u_capture.u_bank2``).

Global routing
--------------

In run 06 hold repair on routed parasitics legalized the whole chip after every buffer and
did not finish. Here hold was repaired on placement estimates and the chip was routed again
from the start, which converged in 18 seconds:

.. code-block:: text

   [INFO RSZ-0046] Found 218 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.235 |  -0.473 | u_core.u_capture.u_bank0.u_macro/B_BIST_DIN[9]
       final |       0 |     214 |            0 |    +0.2% |   0.100 |   0.000 | u_core.u_search.g_lane[6].u_lane.dump_q[8]$_DFF_P_/SCD
   [INFO RSZ-0032] Inserted 214 hold buffers.

Global routing had no overflow (Metal2 41% used, Metal3 33%, Metal4 17%, Metal5 9%; 5.21 m
of wire). Antenna repair after it took four rounds and 438 diodes, from 248 violations to
none. On the global-route parasitics the stage ended at -0.13 ns setup (TNS -0.95 ns) and
-0.24 ns hold (TNS -8.38 ns), with slow edges up to 1.02 ns at capture SRAM BIST inputs
(limit 0.6 ns) and 3.16 ns on one register-file clock-gate enable that runs to four clones.
These were left to the ECO stage on extracted parasitics.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17450.
   [INFO DRT-0199]   Number of violations = 2906.
   [INFO DRT-0199]   Number of violations = 2215.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Took 2979 seconds: detailed_route ...

The flow's antenna loop after it found new violations on the routed wires three times (one
net each time in the last two) and routed again each time, about ten minutes a round. The
route stage took 2 h 03 min in all and ended with no DRC violation and no antenna violation,
4.09 m of wire. The final report on the routed database (extracted parasitics, both corners
loaded) gave +0.17 ns setup and -0.09 ns hold.

==============================  ==============  ===============  ==============
figure                          run 06          run 07, route    run 07, final
==============================  ==============  ===============  ==============
setup WNS, slow (ns)            +0.055 (GRT)    -0.13 (GRT)      +0.17
hold WNS (ns)                   -0.646 (GRT)    -0.24 (GRT)      -0.09
global route overflow           0               0                n/a
detailed route violations       5,089 at 60%    0                0
antenna violations              not run         0                0
==============================  ==============  ===============  ==============

The full sign-off run on this database, and the ECO stage after it, are recorded in run 08.
