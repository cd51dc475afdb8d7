Run 09: routing ECO and a partial sign-off of its database
=========================================================

The ECO stage of ``make gds`` (``flow/hooks/hold_eco.tcl``, with the spare supply fix of run
08) was run on the routed database of run 07 and wrote the ``eco`` variant, which is the
final database that ``signoff/linden_rbb.toml`` names. The stage read the routed database
with the flow's SPEF at both corners and started from -0.09 ns hold and +0.17 ns setup.

.. code-block:: text

   Clock balance: arrivals 2.462 to 3.142 ns, padding below 2.692 ns
   Clock balance: 17 buffers, arrivals 2.695 to 3.142 ns
   Slew ECO: 246 buffers
   Hold ECO: 80 delay cells
   worst slack min -0.00
   worst slack max 0.24
   Hold ECO: 2685 nets to route again

Detailed placement of the new cells moved enough neighbours that 2,685 nets lost their
wires. The incremental route went from 11,911 violations to none in about 45 minutes, and
one round of antenna repair left one net. The flow's final report on the result gave -0.71 ns
setup.

Then ``signoff run --only size,bench,placement,grid,parasitics,corners,slack,clocks,electrical,routing,antenna,power,ir,goals --record``
was run on it (commit ``63f517c``); DRC, LVS and the logic checks were not run on this
database.

==========================  ==========================  ==============================
figure                      run 08, before the ECO      run 09, after the ECO
==========================  ==========================  ==============================
setup, func, slow           -0.407 ns (12 endpoints)    -0.512 ns (8 endpoints)
setup, mbist, slow          -0.407 ns                   -1.692 ns (29 endpoints)
hold, worst corner          -0.066 ns (7 endpoints)     -0.768 ns (30 to 50 endpoints)
slew pins over, slow        93                          122
clock skew, slow            0.648 ns                    0.497 ns
clock insertion, slow       2.993 ns                    3.051 ns
grid                        1,664 open supply pins      pass
IR drop, VDD / VSS          could not run               0.709% / 0.550% (limit 1.6%)
power at the workload       68.9 mW                     69.3 mW
antenna                     pass                        1 net at a ratio of 210
routing                     pass                        pass
==========================  ==========================  ==============================

The ECO fixed what it was written for where it did not reroute: the spares now have their
supplies, so grid passes and the IR drop check ran for the first time (worst at a clock
buffer near the accumulator SRAMs, 8.5 mV), and the skew is within its limit. It also made
timing much worse. The new hold misses lie on the capture SRAMs' port-A data and address
inputs (``u_core.u_capture.write_data[1]`` to ``u_bank1.u_macro/A_DIN[1]``, -0.768 ns), nets
that the stage had routed again, and the new mbist setup miss runs between two capture
collars. The stage judged hold and setup on the parasitics from before its own rerouting, so
it could not see what the reroute did, and the 2,685 rerouted nets came from legalizing
around 343 new cells in full channels. The next round must keep the placement of existing
cells (lock them around detailed placement, so that only new cells move), extract again after
routing and repeat the repair, and judge at one corner per session.

``runs/signoff.csv`` was written by this run's ``--record`` and holds its figures, so it
records the database after the ECO, including its timing misses.

The project's own scripts on this database: ``clock_report.tcl`` (extracted) gave

.. code-block:: text

   corner   min (ns)   max (ns)  skew (ns)
   slow        2.555      3.051      0.497
   fast        1.162      1.362      0.200
   PASS clock tree, insertion at most 3.5 ns, skew at most 0.6 ns

and ``spare_distance.py`` 223.7 um (pass). The netlist simulations were not run on this
database.

The metal fill of this database's GDS took 1,335 s and gave the same densities as run 08
(GatPoly 14.3%, Metal2 35.4%), so the density failures stand; the decks were not run on it.
``make views`` then wrote every hand-off view from this database in 93 s (GDS 130 MB, LEF,
both netlists, Liberty at the slow and fast corners, SPEF and the three mode SDC files).
