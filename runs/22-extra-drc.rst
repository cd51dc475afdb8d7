Run 22: the kit's extra DRC rules on release 1.1
================================================

Sign-off of ``linden_rbb`` runs the kit's main DRC rules and its density rules, with
``extra_rules = false`` under ``[decks]``, as the release bars take them at this size. The
extra rules last ran on run 14's GDS. We ran them once by hand on release 1.1's final GDS,
the ``patch/6_final.gds`` of run 20 in its clean checkout of ``146823e``.

The configuration was a copy of ``signoff/linden_rbb.toml`` in that checkout's build folder,
with ``extra_rules = true`` and ``name = "linden_rbb"`` as its only changes, so that the level
keeps its name. Only the DRC group ran, with 4 cores:

.. code-block:: text

   signoff run build/drc-extra.toml -j 4 --only drc --out build/signoff/drc-extra

It started at 02:48:40 and ended at 04:13:06 with exit status 0, 1 h 24 min in all, beside
run 21's comparisons and a placement run on the same machine (Intel Xeon Processor at
2.00 GHz, 15 cores).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5059 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... sg13g2_IOPadVss (the kit's)
           note: not counted: 645 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2,
             Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL linden_rbb (not signed off): 1 passed; not run: lock, design, bench, ...

The deck item reads ``ran 863 KLayout rules, density``, against 591 rules in run 20's sign-off
with the main rules alone, so 272 extra rules ran, and the note ``the kit's extra rules were
not run`` of that sign-off is gone. ``drc_violations`` is 0. Every part of the run wrote an
empty marker database but the back-end part, whose 645 markers are the Pad.fR markers inside
the kit's pad cells that sign-off notes and does not count, as in run 20's sign-off.

==============================  ===============  =========================
part                            time             markers
==============================  ===============  =========================
extra rules, part 0             1 h 13 min 54 s  0
extra rules, parts 1 to 5       10 to 27 min     0
density                         27 min 38 s      0
front end                       10 min 33 s      0
wells                           6 min 5 s        0
back end                        15 min 16 s      645 (Pad.fR, not counted)
==============================  ===============  =========================

The longest part took 1 h 14 min, against 1 h 31 min on run 14's GDS. With the other parts
beside it, the whole DRC group took 1 h 24 min at 4 cores, against 1 h 3 min for the main
rules alone in run 20 at 8 threads.

Not run
-------

- Only the DRC group ran, so this is no sign-off. The configuration that signs release 1.1
  off still leaves the extra rules out.
- LVS and the strict antenna check were not run again. The strict antenna check passed on
  the same GDS in run 20.
