Run 15: the clean rebuild, signed off with --record
===================================================

Run 14's final database passed every sign-off group but ``electrical`` and the record. This
run found the two causes of the electrical misses, previewed the fixed ECO stage on run 14's
routed database (run 14c), and then rebuilt the chip from a clean checkout with one ``make
signoff``, which also ran the release bars and renewed ``runs/signoff.csv``.

Slew and capacitance after the ECO
----------------------------------

The ECO sized a driver only when it was over its limit on the extraction that the round
read. The round's own routing then added 1 to 2% to the loads, so run 14 ended with drivers
0.7% over a slew limit and 1.3% over a capacitance limit. One of them could not have been
sized at all: ``_53458_`` is an ``sg13g2_nand3_1``, and the library has no stronger
``nand3``. It drove four loads up to 470 um away at 2.52 ns against 2.507 ns.

``eco_sizing.tcl`` now reads sign-off's limits through ``report_check_types -max_count`` and
takes every driver within ``ECO_ELECTRICAL_MARGIN`` (5%) of a slew or capacitance limit. A
driver with a stronger drive of its function is sized up as before. One without gets an
``sg13g2_buf_4`` at its own place, with the driver moved to a new net and the buffer taking
over the old one, so that the driver is no longer timed into the extracted wire (with
``insert_buffer`` the driver kept the old net and its extraction, and a trial on run 14b's
first round buffered the same three drivers in every pass). ``eco_extract.tcl`` counts the
pins over a limit, pads aside, and the stage runs another round while any is left. On run
14b's first round database the step left no pin over but the pads' (14 drivers sized or
buffered, among them the SRAM data pin ``u_bank2``'s ``A_DIN[9]`` at 0.654 ns against
0.595 ns).

``spi_miso``'s pad
------------------

Run 14's third capacitance item was ``u_pad_spi_miso/pad`` at 10,000.5 fF against its table
end of 10,000 fF. It was in every sign-off from run 12 on (its ``max_capacitance.rpt``), hidden
behind larger misses in the list of two worst pins until run 13. The pad's PAD pin has a rise
capacitance of 0.2505 pF at the slow corner, so the 9.75 pF of board load of design review F1
came 0.5 fF short; runs/14 put the excess on the wire to the bond pad, which has no extracted
parasitics. ``spi_miso`` is now specified into 9.74 pF, for 9.99 pF at the pad (design review
F9).

DRC rules
---------

The sign-off configuration now sets ``decks.extra_rules = false``, as the release bars do for
a design of over 10,000 cells. The extra rules passed on run 14's GDS, where their longest
part took 1 h 31 min of the 1 h 55 min decks run. Sign-off prints on every run that they
were left out.

Run 14c: the ECO on run 14's routed database
--------------------------------------------

``make gds`` on a copy of run 14's tree at commit ``48de094``, 23:07 to 00:11, 8 threads:

.. code-block:: text

   ECO round 1 start: worst hold -0.476 ns, worst setup -0.272 ns
   Electrical buffer eco_electrical_1_1 after _39475_/Y
   Electrical buffer eco_electrical_1_2 after _53251_/Y
   Electrical buffer eco_electrical_1_3 after _53623_/Y
   Electrical sizing pass 1: 35 cells sized or buffered, 11 slew and 9 capacitance pins over
   Electrical buffer eco_electrical_1_4 after _53458_/Y
   ECO round 1: 36 cells sized for slew and capacitance, 1 for setup
   ECO round 1: 237 delay cells
   ECO round 1 routed and extracted: worst hold -0.099 ns, worst setup 0.249 ns
   ECO round 2: 3 cells sized for slew and capacitance, 0 for setup
   ECO round 2: 67 delay cells
   ECO round 2 routed and extracted: worst hold 0.098 ns, worst setup 0.276 ns
   ECO round 2 routed and extracted: 0 pins over a slew or capacitance limit

The pins left over in the edit step's counts are the nine output pads, which sign-off holds
to their delay tables instead. After the first round one capacitance pin was over again,
``u_wipeoff.word[6]``'s Q at 309 fF: it read 280.8 fF (93.6%) on the extraction that the
round sized on, under the margin, and its net was routed again in the round. The second
round sized it. ``signoff run ... -D variant=run14c`` (46 min, beside run 15's routing, at a
lower priority):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 259 s
   PASS  slack        57 of 57 items passed, 272 s
   PASS  clocks       18 of 18 items passed, 530 s
   PASS  lvs          27 of 27 items passed, 2069 s
   PASS  drc          3 of 3 items passed, 2710 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  record       13 of 17 items passed, 0 s
        fail setup_slack_ns: 0.2763, recorded as -1.2245 (within 0.167)
   SIGNOFF FAIL linden_rbb (not signed off): 29 passed; failed: record

Every group passed but the record, which still held run 10's figures.

Run 15: the clean rebuild
-------------------------

A clean clone of commit ``a5883de`` (``make signoff SIGNOFF_FLAGS="--release --record"``,
started at 23:09:51, 8 threads, beside run 14c's ECO and sign-off at a lower priority). Its
stages, from the flow's logs:

=============================================  ===========  ==========
stage                                          ended        wall time
=============================================  ===========  ==========
synthesis                                      23:11:09     1 min 18 s
floorplan, placement, spares, scan chains      23:23:59     12 min 50 s
clock tree                                     23:29:13     5 min 14 s
global routing                                 00:04:21     35 min 8 s
detailed routing, fill cells, final report     01:10:41     1 h 6 min
ECO round 1, with its extraction               01:41:09     30 min 28 s
ECO round 2, with its extraction               02:10:56     29 min 47 s
final report, GDS, seal ring, fill, picture    02:21:13     10 min 17 s
sign-off                                       02:21:14     stopped
own checks                                     02:34:24     13 min 10 s
=============================================  ===========  ==========

Placement, the tree and global routing reported the same figures as run 14's (placement area
+4.65%, setup +0.21 ns and hold -0.09 ns after the tree, -0.27 ns and -0.83 ns at global
route). Detailed routing did not come out the same: no net broke the antenna rule after the
first route, so the stage needed no repair and took 1 h 1 min (run 14: one repair, 1 h 36
min), and the routed chip started the ECO at -0.271 ns setup instead of -0.272 ns. The ECO:

.. code-block:: text

   ECO round 1 start: worst hold -0.476 ns, worst setup -0.271 ns
   Electrical buffer eco_electrical_1_1 after _39475_/Y
   Electrical buffer eco_electrical_1_2 after _53251_/Y
   Electrical buffer eco_electrical_1_3 after _53623_/Y
   Electrical buffer eco_electrical_1_4 after _53458_/Y
   ECO round 1: 36 cells sized for slew and capacitance, 2 for setup
   ECO round 1: 237 delay cells
   ECO round 1 routed and extracted: worst hold -0.098 ns, worst setup 0.354 ns
   ECO round 2: 2 cells sized for slew and capacitance, 0 for setup
   ECO round 2: 71 delay cells
   ECO round 2 routed and extracted: worst hold 0.098 ns, worst setup 0.383 ns
   ECO round 2 routed and extracted: 0 pins over a slew or capacitance limit

As in run 14c, ``word[6]``'s Q was the one pin over after the first round (309.2 fF), and
the second round sized it. The line that lists that pin was lost to a logger error (a Tcl
list in a message), which commit ``68368a4`` fixed after this run's checkout; the count in
``eco_round_1.slack`` was written.

The sign-off step stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make`` ran the project's own checks and ended with an error. The sign-off was then run
on the same database in the same checkout, first with ``--record`` (02:31 to 03:17):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 201 s
   PASS  slack        57 of 57 items passed, 220 s
   PASS  clocks       18 of 18 items passed, 339 s
   PASS  lvs          27 of 27 items passed, 1999 s
   PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=512 bench_track_latency_cycles=7 synth_cells=47310 ... power_mw=70.17
            setup_slack_ns=0.38311 hold_slack_ns=0.097545 timed_endpoints=67437 exceptions=40
   SIGNOFF PASS linden_rbb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and then with ``--release`` (from 03:17), in a checkout that had the specification's locked
limits beside it, so that its ``lock`` check compared them. That run did not finish: the
machine that held the checkout was replaced while it ran, and the database, the views and
the logs were lost with it. Its ``lock`` check had passed. Run 16 (``16-release.rst``)
rebuilt the chip from a clean checkout and is the release run.

The project's own checks on the same database, from ``make signoff``:

=====================================  ==========================================================
check                                  result
=====================================  ==========================================================
``scripts/check_floorplan.py``         ``FLOORPLAN PASS: 0 items failed`` (placed utilization
                                       56.3%, chains of 2,322, 2,322, 2,322 and 2,321 flops)
``scripts/clock_report.tcl``           insertion 2.569 to 3.102 ns, skew 0.533 ns at the slow
                                       corner (0.304 ns fast)
``scripts/spare_distance.py``          221.0 um at most, 64 groups
``make scan-sim``                      four chains shift 512 bits each
``make reset-sim``                     every control output known 466 cycles after reset
``make mbist-sim``                     done after 20,502 cycles, fail 0 without a fault and 1
                                       with ``B_DOUT[21]`` of ``u_bank2`` stuck at 1
=====================================  ==========================================================

``make views -o gds`` then wrote the hand-off views from the same database (4 min 43 s): the merged GDS, the LEF of the die, the
netlist with and without supplies, Liberty and SPEF at the slow, typical and fast corners,
and the SDC of each mode.

Figures
-------

======================================  ====================  ====================  ====================
item (slow corner unless named)         run 14, final         run 14c, final        run 15, final
======================================  ====================  ====================  ====================
setup slack                             +0.272 ns             +0.276 ns             +0.383 ns
hold slack, worst corner                +0.098 ns             +0.098 ns             +0.098 ns
slew pins over                          11                    0                     0
capacitance pins over                   3                     0                     0
shift port skew                         0.641 ns              0.642 ns              0.641 ns
clock slew, typical                     110.7 ps              110.5 ps              110.5 ps
static IR drop, VDD / VSS               0.708% / 0.556%       0.708% / 0.556%       0.708% / 0.556%
DRC, LVS                                pass, pass            pass, pass            pass, pass
ECO stage with GDS and fill             1 h 27 min            1 h 3 min             1 h 11 min
record                                  fail (run 10's)       fail (run 10's)       written
======================================  ====================  ====================  ====================

With a plain sign-off in place of the stopped one, the rebuild takes 3 h 11 min to the final
GDS, 46 min of sign-off and 13 min of own checks: about 4 h 11 min at 8 threads, beside
another run. Run 14's stages added up to about 6 h 10 min, most of the difference in the
ECO stage, the route stage's antenna repair and the extra DRC rules.

Not run or not checked here: the kit's extra DRC rules on this GDS (they passed on run 14's);
a single ``make signoff`` command through its sign-off step at this commit; the stricter
antenna deck.
