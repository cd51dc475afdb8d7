Run 18: a second rebuild of release 1.0, and why rebuilds differ
================================================================

Runs 14 and 16 repaired 18 nets for antennas after their first detailed route, and run 15
repaired none. So did a clean ``make signoff SIGNOFF_FLAGS="--release"`` of ``3284e08`` on an
idle 15-core machine, reported with the change request for release 1.1: SIGNOFF PASS with
every record figure equal, in 2 h 07 min, with 34 min of detailed routing. A rebuild therefore cannot stand in for the
masks (design review R13), and we looked for the cause.

Run 18 is the same command as run 17 in a second clean clone of ``3284e08``, started beside
it on the same 15-core machine at a lower priority, with 8 threads each. A script compared
every file of the two flows' results as it appeared.

What was compared
-----------------

=============================================  =============================================
stage                                          runs 17 and 18
=============================================  =============================================
synthesis to clock tree (``1_2_yosys.v`` to    byte for byte equal
``4_cts.odb``)
global routing (``5_1_grt.odb``)               the files differ, but every component, net,
                                               guide and marker read from them is equal,
                                               and so is ``route.guide``
first detailed route                           equal: 17,574 violations after iteration 0,
                                               then 3,055, 2,414, 76, 18, 5, 5 and 0, and
                                               18 nets over the antenna ratio
routed database (``5_2_route.odb`` to          byte for byte equal
``6_final.odb`` of the base variant)
final report's SPEF                            equal but for the date line
ECO rounds and final database                  equal: the same ECO figures, the final DEF
                                               byte for byte, the GDS but for its date
base-layer digest of the final DEF and GDS     equal to the archive's (``scripts/
                                               base_digest.py check``, 13 s)
=============================================  =============================================

Run 18's sign-off was stopped once its GDS was written, since the digest check was all it
was for:

.. code-block:: text

   PASS base layers of .../run18/.../eco/6_final.def and .../run18/.../eco/6_final.gds
     match release/1.0/base.digest: 156304 components, 20 layers

So the flow repeats exactly from one clone to another on one machine at a fixed thread count,
and runs 16, 17 and 18 agree with each other. The decap step before detailed routing, which
places cells by static IR drop, was also run on its own on run 17's global-routed database at
1, 4 and 8 threads: it placed the same 26,037 cells in the same places every time.

We also ran the detailed route of run 17's global-routed database twice more, to its first
iteration only, at 4 threads: once from a work folder of the usual path length, and once
from a folder with a 60-character name and a 3,000-character variable added to the
environment, which moves every string that the tools copy from their arguments and
environment onto the heap. Both ended iteration 0 with 17,574 violations, the count of runs
17 and 18 at 8 threads, and their progress counts agreed at every tenth of the chip.

What differs
------------

The cause was not found. Runs 15 and the idle 15-core rebuild left no net over the antenna
ratio after the first detailed route, and runs 14, 16, 17 and 18 left 18; the inputs of the
route stage are the same in all of them. What was ruled out here: the thread count, which
the flow pins at 8 for every OpenROAD step; the decap insertion ahead of the router; and, as
far as the router's first iteration shows, the checkout's path and the size of the
environment. What was not tested: a rebuild on another machine of the same kind, whose
processor may differ (this one reported an Intel Xeon at 2.00 GHz), and a rebuild with
nothing else running. Since no cause was found in the project's scripts, nothing in them was
changed, and the item stays open in the README. The archive in ``release/1.0`` removes its
effect on later releases: each of them starts from the archived database, not from a
rebuild.
