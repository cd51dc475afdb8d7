Runs
====

Every run that decided something, with its record. Slack is at the slow corner in the
functional mode (setup WNS and TNS in ns), hold at the same corner before the clock tree
unless the stage says otherwise (from run 07 on, hold is the worst over all corners with
extracted parasitics); area is the placed standard-cell area, and for run 08 the core's
design area with its utilization. The mutant runs
are recorded in ``03-mutants.rst``. The DRC column counts the decks' markers (176k in run 10, see its record).

===  ========================  ==========  =========  ========  =======  ========  =====  ==========  ===============================
run  stage reached             commit      WNS        TNS       hold     overflow  DRC    area (mm2)  record
===  ========================  ==========  =========  ========  =======  ========  =====  ==========  ===============================
01   synthesis, 32/16 lanes    ffa02f5     n/a        n/a       n/a      n/a       n/a    0.77 (16)   ``01-trial-synthesis.rst``
02   detailed placement        191afe4     -1.116     -227.4    -0.51    n/a       n/a    0.91        ``02-first-placement.rst``
04   detailed placement        6f0f708     +0.683     0.00      -0.34    n/a       n/a    0.95        ``04-placed-timing.rst``
05   global placement, CI      fa99159     n/a        n/a       n/a      n/a       n/a    n/a         ``05-netlist-checks.rst``
06   global routing            see record  +0.055     0.00      -0.646   0         n/a    n/a         ``06-clock-tree.rst``
07   detailed routing          e642196     +0.17      0.00      -0.09    0         0      2.01 (63%)  ``07-first-route.rst``
08   full sign-off, routed     0dbc434     -0.407     -3.268    -0.066   0         8      2.01 (63%)  ``08-first-signoff.rst``
09   ECO, partial sign-off     63f517c     -0.512     -1.438    -0.768   0         n/a    2.02 (63%)  ``09-eco.rst``
10   ECO, full sign-off        ea74946     -1.225     -16.02    +0.046   0         176k   2.02 (63%)  ``10-final-signoff.rst``
11   ECO trial on run 10       0987e60     +0.377     n/a       -0.085   0         n/a    n/a         ``11-eco-trial.rst``
12   rebuild, before the ECO   0987e60     -0.801     -6.592    -0.532   0         n/a    2.01 (63%)  ``12-rebuild.rst``
12   rebuild, after the ECO    b39051a     -1.143     -6.935    -0.117   0         n/a    2.02 (63%)  ``12-rebuild.rst``
13   ECO trial on run 12       013a993     +0.146     0.00      -0.121   0         n/a    n/a         ``13-rc-corners.rst``
13   rebuild, before the ECO   013a993     -1.043     -1.043    -0.781   0         n/a    2.02 (63%)  ``13-rc-corners.rst``
13   ECO on the rebuild, fail  ff7b596     n/a        n/a       n/a      0         n/a    n/a         ``13-rc-corners.rst``
13   ECO on the rebuild, 5th   86b9a0d     +0.105     0.00      +0.095   0         n/a    n/a         ``13-rc-corners.rst``
14   tree and route, no ECO    9cda759     -0.272     n/a       -0.476   0         n/a    n/a         ``14-spi-feed.rst``
14   ECO, full sign-off        86b9a0d     +0.272     0.00      +0.098   0         0      2.03 (64%)  ``14-spi-feed.rst``
14c  ECO on run 14's route     48de094     +0.276     0.00      +0.098   0         0      2.03 (64%)  ``15-release.rst``
15   clean rebuild, signed     a5883de     +0.383     0.00      +0.098   0         0      2.03 (64%)  ``15-release.rst``
16   release run, signed       3ce4216     +0.383     0.00      +0.098   0         0      2.03 (64%)  ``16-release.rst``
17   1.0 rebuilt, archived     3284e08     +0.383     0.00      +0.098   0         0      2.03 (64%)  ``17-archive.rst``
18   1.0 rebuilt, compared     3284e08     +0.383     0.00      +0.098   0         n/a    n/a         ``18-rebuild.rst``
19   1.1 patch trial, no ECO   3db2cf6     -0.271     n/a       -0.476   0         0      n/a         ``19-patch-trial.rst``
20   1.1 release run, signed   146823e     +0.383     0.00      +0.098   0         0      2.03 (64%)  ``20-release-1.1.rst``
21   masks of 1.0 and 1.1      6928001     n/a        n/a       n/a      n/a       n/a    n/a         ``21-masks.rst``
22   1.1 extra DRC rules       146823e     n/a        n/a       n/a      n/a       0      n/a         ``22-extra-drc.rst``
23   1.1 again, signed         7d8de95     +0.383     0.00      +0.098   0         0      2.03 (64%)  ``23-release-1.1-again.rst``
24   grade, first build        see record  -0.013     -0.088    +0.100   0         n/a    n/a         ``24-grade-first.rst``
25   grade ECO trial on 24     d492a3b     +0.069     0.00      +0.094   0         n/a    n/a         ``25-grade-eco-trial.rst``
26   grade release run         59b542b     -0.018     -0.047    +0.099   0         0      n/a         ``26-release-2.0.rst``
27   1.1 at grade's commit     59b542b     +0.383     0.00      +0.098   0         0      2.03 (64%)  ``27-release-1.1-at-59b542b.rst``
28   120 MHz part laid again   12e8b35     +0.090     0.00      +0.090   0         0      n/a         ``28-release-1.2.rst``
29   1.2 with sync resets      01ad374     +0.578     0.00      +0.100   0         0      1.17        ``29-release-1.2.rst``
30   1.2, last antenna pass    d3549e7     +0.577     0.00      +0.100   0         0      1.17        ``30-release-1.2-antennas.rst``
===  ========================  ==========  =========  ========  =======  ========  =====  ==========  ===============================

Run 11's slack is the flow's, on its own extraction after the first ECO round; run 12's is
sign-off's, before the ECO from ``-D variant=base`` and after it from the final database.
Wall times of each stage are in the run records; run 12's rebuild, synthesis to the routed
database, took 3 h 1 min with 8 threads, its route stage 2 h 8 min of that.

Run 13's slack is sign-off's, at the RC corners that sign-off extracts at and that the flow
now uses too (``13-rc-corners.rst``). Its rebuild took 3 h 51 min from synthesis to the routed
database with 8 threads, the route stage 2 h 41 min of that.

Run 14 rebuilt run 13's placement from the clock tree. Its slack before the ECO is the ECO
stage's own reading of the extraction at the RC corners, which equals sign-off's (run 13);
after the ECO it is sign-off's. Its route stage took 1 h 36 min, and the ECO stage with the
GDS and fill 1 h 27 min, with 8 threads. Its DRC and LVS ran in a sign-off run of their own
(1 h 55 min) beside the other groups (26 min).

Run 14c ran the ECO stage of commit ``48de094`` on run 14's routed database and passed every
sign-off group but the record. Run 15 rebuilt the chip from a clean checkout of ``a5883de``
with ``make signoff``: 3 h 11 min to the final GDS and 13 min of own checks at 8 threads. Its
database was signed off with ``--record`` (SIGNOFF PASS, 46 min); its ``--release`` run was
lost with its machine (``15-release.rst``). Run 16 rebuilt ``3ce4216`` from a clean checkout
with ``make signoff SIGNOFF_FLAGS="--release"`` in 4 h 49 min at 8 threads, and gave SIGNOFF
PASS with every figure of the record equal to run 15's (``16-release.rst``).

Run 17 rebuilt release 1.0 (``3284e08``) from a clean clone in 4 h 58 min and signed it off
with ``--release``, every figure equal to run 16's; its final database is archived as
release 1.0's masks (``17-archive.rst``). Run 18, the same command beside it, was equal file
for file through the final DEF, and its digest equals the archive's (``18-rebuild.rst``). Run 19 tried the patch stage of
release 1.1 on run 17's routed database before its ECO (``19-patch-trial.rst``). Run 20
built release 1.1 from the archive in a clean checkout of ``146823e`` and signed it off with
``--record`` in 1 h 35 min (``20-release-1.1.rst``). Run 21 wrote release 1.0's GDS again from the archive and
compared it layer by layer with run 20's and with run 17's (``21-masks.rst``). Run 22 ran the
kit's extra DRC rules once on run 20's GDS, and they passed (``22-extra-drc.rst``). Run 23
built release 1.1 again with ``make signoff SIGNOFF_FLAGS="--release"`` in a clean clone of
``7d8de95``, the grade's first flow commit, and it signed off with every record figure equal
(``23-release-1.1-again.rst``). Run 24 is the 130 MHz grade's first build from synthesis
to the final GDS, stage by stage, with the ECO changes that its record names; its slack is
sign-off's at 7.692 ns, and its DRC and LVS are in the record (``24-grade-first.rst``). Run 25 ran the grade's ECO stage again on
run 24's route with the fixes that followed it (``25-grade-eco-trial.rst``). Run 26 is the grade's release run
from a clean clone of ``59b542b``; its sign-off ran by hand (``26-release-2.0.rst``). Run 27 built
release 1.1 again from its archive with ``--release`` at ``59b542b``, the commit of the grade's
release run, and it signed off (``27-release-1.1-at-59b542b.rst``).

Run 28 laid the 120 MHz part out again from synthesis with the frame and search mends
(``make gds`` in a clean clone of ``12e8b35``, 3 h 48 min at 8 threads) and signed it off at
``3edc461`` on the same database: SIGNOFF FAIL with 28 groups passed, one fanout miss on the
SPI clock root, and the project's clear-path timing failing by 3.4 to 3.7 ns
(``28-release-1.2.rst``).

Run 29 laid the 120 MHz part out again with the datapath reset and the core side of the
capture reset made synchronous and the clock fanout kept within 8 (``make gds`` in a clean
clone of ``01ad374``, 3 h 48 min at 8 threads). Its sign-off at ``47b38a5`` gave SIGNOFF PASS
(29 passed), and the project's clear-path timing passes in every mode
(``29-release-1.2.rst``). Its GDS failed the strict antenna check at one buffer input.

Run 30 ran the flow's new last antenna pass and the GDS steps of ``d3549e7`` on run 29's
routed database (14 diodes on 13 nets, 34 min) and signed it off with ``make -o gds
signoff``: SIGNOFF PASS (29 passed) and every own check, the strict antenna check included
(``30-release-1.2-antennas.rst``).
