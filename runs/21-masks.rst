Run 21: the masks that release 1.1 changed
==========================================

Release 1.1 is meant to change Metal1 to Metal5 and Via1 to Via4 and nothing else. Sign-off's
``frozen`` check and the base-layer digest already showed that for the database and the
front-end layers. Here we compared the two releases' final GDS files layer by layer, every
GDS layer and datatype, fill and labels included.

The two files were release 1.1's ``patch/6_final.gds`` from run 20 (a clean checkout of
``146823e``) and release 1.0's GDS written again from the archive:

.. code-block:: text

   make release-1.0-gds FLOW_WORK=build/masks NUM_CORES=4
   $PYTHON_EXE scripts/compare_masks.py --top linden_rbb --threads 4 --rst TABLE RELEASE_1_0_GDS RELEASE_1_1_GDS

``release-1.0-gds`` takes the archived DEF as the final DEF of a flow variant of its own,
``release_1.0``, and then runs release 1.0's steps: the seal ring from the kit's
``sealring.py`` at the DEF's die side of 2,510 um, ORFS ``do-gds``, and
``scripts/metal_fill.py``. The archive is run 17's final DEF byte for byte, which is the DEF
that the final report wrote and ``do-gds`` streamed in release 1.0, so the final report is
not run again. The target took 3 min 49 s (stream-out 20 s, fill 3 min 21 s), and every
density rule passed as in release 1.0.

``compare_masks.py`` flattens the top cell of each file, takes the XOR of each layer in tiles
of 250 um and compares the labels as text and position. A layer is equal when its XOR is
empty and its labels match. Shape counts are those of the flattened cell.

Release 1.0 against release 1.1
-------------------------------

======  ===================  ===========  ===========  =========  =======
layer   name                 shapes, 1.0  shapes, 1.1  XOR (um2)  result
======  ===================  ===========  ===========  =========  =======
1/0     Activ.drawing        4,677,334    4,677,334    0.000      equal
1/22    Activ.filler         35,930       35,930       0.000      equal
5/0     GatPoly.drawing      3,213,158    3,213,158    0.000      equal
5/22    GatPoly.filler       35,930       35,930       0.000      equal
6/0     Cont.drawing         17,472,066   17,472,066   0.000      equal
8/0     Metal1.drawing       6,534,298    6,534,309    0.154      differs
8/2     Metal1.pin           1,058,182    1,058,182    0.000      equal
8/22    Metal1.filler        148,206      148,206      0.000      equal
8/25    Metal1.text          510,879      510,879      0.000      equal
8/29    Metal1.res           546          546          0.000      equal
9/0     Passiv.drawing       57           57           0.000      equal
10/0    Metal2.drawing       3,921,174    3,921,382    345.149    differs
10/2    Metal2.pin           3,654,848    3,654,848    0.000      equal
10/22   Metal2.filler        260,745      260,605      841.320    differs
10/25   Metal2.text          1,492,672    1,492,672    0.000      equal
10/29   Metal2.res           1,081,872    1,081,872    0.000      equal
14/0    pSD.drawing          873,059      873,059      0.000      equal
16/0    DigiBnd.drawing      272,530      272,530      0.000      equal
19/0    Via1.drawing         2,504,867    2,504,878    1.376      differs
25/0    SRAM.drawing         190,080      190,080      0.000      equal
28/0    SalBlock.drawing     30           30           0.000      equal
29/0    Via2.drawing         1,613,191    1,613,283    7.725      differs
30/0    Metal3.drawing       1,598,360    1,598,543    510.068    differs
30/2    Metal3.pin           1,911,385    1,911,385    0.000      equal
30/22   Metal3.filler        186,404      186,320      1,316.272  differs
30/25   Metal3.text          794,841      794,841      0.000      equal
30/29   Metal3.res           543,744      543,744      0.000      equal
31/0    NWell.drawing        599,770      599,770      0.000      equal
39/0    EdgeSeal.drawing     24           24           0.000      equal
39/4    EdgeSeal.boundary    1            1            0.000      equal
40/0    Substrate.drawing    932          932          0.000      equal
41/0    dfpad.drawing        49           49           0.000      equal
44/0    ThickGateOx.drawing  84           84           0.000      equal
49/0    Via3.drawing         977,946      977,964      1.083      differs
50/0    Metal4.drawing       170,191      170,221      304.205    differs
50/2    Metal4.pin           2,250        2,250        0.000      equal
50/22   Metal4.filler        193,336      193,364      1,186.474  differs
50/25   Metal4.text          2,250        2,250        0.000      equal
63/0    TEXT.drawing         4,260,387    4,260,387    0.000      equal
66/0    Via4.drawing         602,887      602,889      0.217      differs
67/0    Metal5.drawing       60,318       60,321       12.558     differs
67/2    Metal5.pin           1,416        1,416        0.000      equal
67/22   Metal5.filler        196,324      196,326      56.589     differs
67/25   Metal5.text          1,416        1,416        0.000      equal
99/31   Recog.diode          6,407        6,407        0.000      equal
111/0   EXTBlock.drawing     30           30           0.000      equal
125/0   TopVia1.drawing      258,960      258,960      0.000      equal
126/0   TopMetal1.drawing    12,780       12,780       0.000      equal
126/2   TopMetal1.pin        1,386        1,386        0.000      equal
126/22  TopMetal1.filler     24,405       24,405       0.000      equal
126/25  TopMetal1.text       1,386        1,386        0.000      equal
133/0   TopVia2.drawing      135,485      135,485      0.000      equal
134/0   TopMetal2.drawing    2,739        2,739        0.000      equal
134/2   TopMetal2.pin        1,061        1,061        0.000      equal
134/22  TopMetal2.filler     26,496       26,496       0.000      equal
134/25  TopMetal2.text       1,061        1,061        0.000      equal
189/4   prBoundary.boundary  156,540      156,540      0.000      equal
235/4                        206          206          0.000      equal
======  ===================  ===========  ===========  =========  =======

.. code-block:: text

   compare_masks: 58 layers, 45 equal, 13 differ, 0 failed; XOR 4583.190 um2 in all; 536 s with 4 threads

The layers that differ are the ones expected: the drawn Metal1 to Metal5 and Via1 to Via4, and
the fill on Metal2 to Metal5. Every front-end layer with its fill, the seal ring, TopVia1, TopMetal1,
TopVia2 and TopMetal2 with their fill, the pins and every label are equal. So the fill
script drew the TopMetal fill again from the unchanged grid without a change, and the Metal1
fill came out the same, since the patch routed on Metal2 to Metal5 and touched Metal1 only at
cell pins.

The changes in Metal1 and Via1 are at pins. Via1 differs in 41 small polygons (15 only in
release 1.0, 26 only in release 1.1) where the 34 patch nets reach their cells' pins, and
Metal1 by 0.154 um2 in eight small pieces at the landings of those vias. Metal5 lost one 57.9 um wire of a rerouted net and gained two
short ones. A separate listing of the XOR polygons (not kept in the repository) put every
difference on every layer inside one window of 571 by 540 um (x from 1,294 to 1,865 um,
y from 1,449 to 1,989 um), around the register file and the spare groups 4,6, 4,7 and 5,6.

Cross-check against run 17
--------------------------

Release 1.0's archive is run 17's final database, so we also compared run 17's own
``eco/6_final.gds`` with the GDS written again from the archive:

.. code-block:: text

   compare_masks: 58 layers, 58 equal, 0 differ, 0 failed; XOR 0.000 um2 in all; 457 s with 4 threads

Every layer is equal, with the same shape counts, so ``make release-1.0-gds`` gives release
1.0's masks. The files are not equal byte for byte, since the GDS carries its write dates.

Run time
--------

Both comparisons ran on an Intel Xeon Processor at 2.00 GHz (15 cores, as ``lscpu`` names
it) with 4 threads, beside the extra DRC run of run 22 and a placement run. The first took
8 min 56 s with a peak of 1.5 GB, the cross-check 7 min 38 s. In the cross-check the labels
on ``TEXT`` took longest (71 s), since labels are compared in Python. We ran the scripts from a working tree of
commit ``6928001`` with ``scripts/compare_masks.py`` and the ``release-1.0-gds`` target
added, as they were then committed with this record. ``make mask-cases`` holds the script to a moved, a new and a relabelled layer and to a
truncated and a garbled file, in about 3 s.

Not checked
-----------

- The comparison is of geometry per layer and datatype. Cell names, the hierarchy and the
  order of records in the files are not compared.
- We did not tie each differing polygon to one of the 34 patch nets. ``compare_wires.py``
  did that in the database in run 20.
- Layer 235/4 has no name in the kit's layer properties. It is drawn only inside two SRAM
  cells and is equal.
- Run 16's GDS, release 1.0's own release run, is no longer at hand, so it was not compared.
