Run 11: the ECO stage in separate processes, tried on run 10's routed database
==============================================================================

Run 10 lost the router's minimum-area patches in the ECO, repaired slew on wire-load models
and took 2 h 40 min. The stage was rewritten (``flow/hooks/hold_eco.tcl`` and
``flow/hooks/eco_extract.tcl``; this trial ran their first version, which commit ``0987e60``
holds with the diodes and the antenna margin below added): one openroad process a round
edits, legalizes with the old cells locked, routes and writes its database without
extracting, and a second process extracts that written copy and decides whether another
round is needed. Repairs run on placement estimates, and an EST-0027 line fails the stage.
We ran the new stage by hand, with copies of the scripts, on run 10's routed database
before its ECO (the old RTL), beside the rebuild of run 12, 8 threads each.

Round 1
-------

.. code-block:: text

   ECO round 1 start: worst hold -0.092 ns, worst setup 0.171 ns
   Clock balance: 17 buffers, arrivals 2.695 to 3.142 ns
   [INFO RSZ-0034] Found 35 slew violations.
   [INFO RSZ-0035] Found 52 fanout violations.
   [INFO RSZ-0036] Found 11 capacitance violations.
   [INFO RSZ-0038] Inserted 133 buffers in 95 nets.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   ECO round 1 repaired on estimates: worst hold 0.024 ns, worst setup 0.219 ns
   ECO round 1: 48 delay cells
   ECO round 1 edited: worst hold 0.060 ns, worst setup 0.219 ns
   ECO round 1 placement: 1 cells of before moved, 159 nets to route again
   [INFO ANT-0002] Found 32 net violations.      (after the first detailed route)
   ECO round 1: antenna repair 1
   ECO round 1: antenna repair 2
   ECO round 1 routed and extracted: worst hold -0.085 ns, worst setup 0.377 ns

No EST-0027 line appeared, and ``repair_design`` buffered the long enable nets with the
sizes it chose. Setup went from +0.171 to +0.377 ns in the flow's timing after extraction.

The written database was then checked alone with ``signoff run signoff/linden_rbb.toml
--only routing`` (1,408 s):

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1408 s
           fail pending/rules/*: nothing fails under the pending row linden_rbb:routing:rules/*: remove the row

Run 10 had 8,428 Metal2, 1,104 Metal3 and 394 Metal4 minimum-area violations and 6 Metal2
spacing ones here. With the database written before any extraction, the patches stay, and
the routing rules pass.

What did not work
-----------------

**Hold on estimates.** Round 1 judged hold on the placement estimates of its repairs and saw
+0.060 ns; the extraction of the routed result gave -0.085 ns. The estimates put the clock
tree's arrivals differently from the extraction, so hold is now judged on the extraction
that the round reads, before the first round's repairs switch to estimates.

**Antenna repair after the route.** 32 of the 159 rerouted nets broke the antenna rule, and
the two repairs that followed each cost another detailed route of the chip (31 and 19
minutes, under contention with the rebuild). Inputs on changed nets longer than 250 um now
get a diode before routing, and the repair in the loop uses a ratio margin of 20%.

**Time.** Round 1 took 6,410 s, of which three detailed routes were 32, 32 and 19 minutes
with pin access of 5 minutes before each. A detailed route of the chip costs about 25
minutes uncontended however few nets change, so the stage's time is set by the number of
detailed routes, not by the size of the change.

Round 2 read round 1's extraction and put 66 delay cells in, but still saw -0.057 ns after
them, at endpoints whose setup slack was under the 0.6 ns that a delay cell needs. Those
now get the smallest buffer when their setup slack is at least 0.3 ns. Round 2 was stopped
during its antenna repair to give the rebuild the cores, so its extraction was not seen.
