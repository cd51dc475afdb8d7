Run 13: the flow at sign-off's RC corners, and an ECO that sizes on the extraction
===================================================================================

Run 12 missed setup by 0.801 ns in sign-off before its ECO, where the flow's own timing of
the same routed database read -0.096 ns, and its ECO made it worse (-1.143 ns). This run
found the cause of that gap, fixed it in the flow, tried the new ECO on run 12's routed
database, and rebuilt the chip from synthesis with both.

The gap
-------

Sign-off extracts with the same rules as the flow, but writes three SPEF files that differ
only in their capacitance unit:

.. code-block:: text

   build/signoff/run12-base/parasitics/slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   build/signoff/run12-base/parasitics/typ_1p20V_25C.spef     *C_UNIT 1 PF
   build/signoff/run12-base/parasitics/fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The typical file equals the flow's ``6_final.spef`` byte for byte apart from its date. So
sign-off reads the slow corner at maximum RC, 12% more wire capacitance, and the fast corner
at minimum RC, while every estimate and extraction in the flow was nominal at both corners.
On weak drivers into long nets that difference is about 0.25 ns a stage. Loaded with the
scaled copies (``flow/hooks/rc_corners.tcl``), the flow's timing of run 12's routed database
gives exactly sign-off's figures:

.. code-block:: text

   setup -0.8008989254040019 hold -0.5319438373683095      (sign-off: -0.8009 ns, -0.53191 ns)

The same file scales the platform's per-layer figures for placement and global-routing
estimates, so that placement, clock tree and global-route repair see the slow corner as
sign-off will. At the clock tree of this rebuild the setup slack before repair read -1.05 ns
(run 12's flow read +0.15 ns after repair at the same step).

The ECO on run 12's routed database
-----------------------------------

The resizer cannot work on a SPEF, so the ECO's setup and electrical repair is now a swap of
a cell for the next stronger one of the same function, judged on the extraction and kept only
where the endpoint gains and the chip's worst slack does not drop (``eco_sizing.tcl``). A swap
leaves every net and its extracted wires as they were. On run 12's routed database, in the
edit step alone:

.. code-block:: text

   Electrical sizing pass 1: 32 swaps, 12 slew and 9 capacitance pins over   (9 of each are pads)
   Setup sizing pass 1: 2 swaps, worst setup -0.130 ns
   Setup sizing pass 2: 1 swaps, worst setup 0.104 ns

One full round of that first version (commit ``013a993`` holds it with the wire loads and the
diode rule below added), routed and extracted (``ECO_ROUNDS`` 1, 6 threads, 2 h 26
min with three antenna repairs), then ``signoff run ... --only slack,electrical,clocks -D
variant=trial13``:

.. code-block:: text

   ECO round 1 routed and extracted: worst hold -0.121 ns, worst setup 0.146 ns
   figures: period_ns=8.333 setup_slack_ns=0.1459 hold_slack_ns=-0.12118
   PASS  clocks       18 of 18 items passed
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_capture.u_bank0.u_macro/A_DIN[27] 0.6239 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core.u_capture.u_bank0.u_collar_b.check[1]$_DFF_PN0_/Q 314.3 fF (at most 300)
   fail hold/func/slow_1p08V_125C: -0.12111 ns, u_core.u_capture.write_data[17]$_DFFE_PP_/Q to u_core.u_capture.u_bank1.u_macro/A_DIN[17]
   fail hold/func/fast_1p32V_m40C: -0.075115 ns, ...u_bank0.u_collar_a.expected[1]$_DFF_P_/Q to ...u_bank0.read_data_a[13]$_DFF_P_/SCD

Setup went from -0.801 ns to +0.146 ns, and the flow's extraction and sign-off now agree to
the picosecond. Slew and capacitance went from 15 pins each to 2 and 3. Hold still missed at
the capture SRAMs: the round's clock slew step added a buffer in front of ``u_bank1``'s
``A_CLK``, whose new net had no wires in the timing, so the hold step saw +0.060 ns where the
routed result gave -0.121 ns. Three fixes followed before the rebuild reached its ECO: every
net the ECO makes gets a wire load from its bounding box, the electrical sizing runs again
after the delay cells, and the hold margin is 0.1 ns. One net also broke the antenna rule
again after three repairs, at a delay cell's input, so diodes now go on every long net that
the round routes again, from 120 um.

The rebuild
-----------

The chip was rebuilt from synthesis with ``make route`` at commit ``9174bb3`` plus the
changes of commit ``013a993`` (the RC corners, the repair margins and ``sg13g2_buf_1`` left
out after global routing; started 08:29, 8 threads, beside the trial above), then ``make gds
ECO_ROUNDS=1`` at commit ``ff7b596``. Only one ECO round was run so that the sign-off of its
result fitted the working day; the committed default is two.

======================  ============  ============================================================
stage                   wall time     note
======================  ============  ============================================================
synthesis               1 min 19 s
floorplan               1 min 18 s
placement               15 min 14 s   global placement 9 min 14 s; the floorplan check passes,
                                      chain 0 included
clock tree              7 min 37 s    setup -1.05 ns before repair at maximum RC, +0.29 ns after;
                                      hold -0.09 ns (estimates)
global routing          43 min 5 s    setup +0.03 ns after repair, -0.32 ns at the stage's end;
                                      hold -0.96 ns (estimates, after the last repairs)
detailed routing        2 h 41 min    67 min, then four antenna repairs of 20 to 22 min each
                                      (26, 5, 1 and 1 nets); one net was still over at the end
final report, base      6 min 35 s
======================  ============  ============================================================

The antenna margin of 40 at global routing did not help: the first detailed route found 26
nets over the ratio, against 19 with a margin of 20 in run 12, and the route stage's repair
then spent 80 minutes on the last net, the enable of a rotation clock gate
(``u_rotation_gate.u_cell_region_22/GATE``, cumulative Metal2 ratio 320 against 200), whose
new diode went elsewhere on the net each time.

Before the ECO
--------------

``signoff run ... --only slack,electrical,clocks,antenna -D variant=base`` (8 min):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.0428 ns, u_core.u_capture.select_data[1]$_DFF_P_/Q to
        u_core.u_search.u_wipeoff.word[5]$_DFFE_PP_/D; 1 of 20021 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.78069 ns, u_core.u_capture.write_address[1]$_DFF_P_/Q to
        u_core.u_capture.u_bank1.u_macro/A_ADDR[1]; 21 of 19981 endpoints miss
   fail slew/func/slow_1p08V_125C: 67 pins over; worst ...g_setting[23].u_clock_gate.u_cell_region_2/GATE 3.5 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place19906/X 373.8 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 4 pins over; worst u_core.u_capture.u_bank1.u_macro/A_CLK 0.7604 ns (at most 0.476)
   fail slew/func/typ_1p20V_25C (clocks): 168.78 ps (at most 150), ...u_register_file.read_setting[6]$_DFF_PN0_/CLK; 3 of 9415 pins over
   fail port_skew/shift/slow_1p08V_125C/clk_core: 1.7285 ns (at most 1.2), u_core.u_host.u_spi_port.spi_miso$_DFF_NN0_/CLK
        at 4.456, mean 2.728; 1 of 8 port registers over
   fail nets: 1 nets break an antenna rule: net25805 on Metal2 at ...u_rotation_gate.u_cell_region_22/GATE (ratio 320.68, at most 200.00)

Setup misses at one endpoint only, against 16 in run 12, through a register whose net the
slow corner's extra capacitance pushes past a weak driver. The register-file clock gates'
enables still arrive with 3.5 ns edges through ``sg13g2_buf_1`` chains that placement added
(the buffer is left out only from global routing on). The project's clock report on the same
database: insertion delay 3.013 ns, skew 0.647 ns at the slow corner; spare distance 220.5 um.

**Shift port skew.** Chain 0 now begins with the SPI port's falling-edge flops, as the
specification asks, and the first of them (``spi_miso``'s register) sits on the SPI tree,
which in shift arrives 1.73 ns after the mean of the other port registers. Run 12 passed
this item only because its chain 0 put a core flop first, which the floorplan check rejects.
The clock path of that register in shift, at the slow corner with maximum RC, shows why:

.. code-block:: text

   21.170 v u_pad_clk_core/p2c (sg13g2_IOPadIn)
   ...      clock_trunk_0 to clock_trunk_5, clock_branch_north_west_0 to _2
   22.947 v clkbuf_2_3_0_clock_branch_north_west_net_2/X (sg13g2_buf_16)
   23.484 v clkbuf_leaf_11_clock_branch_north_west_net_2/X (sg13g2_buf_16)
   23.737 v u_core.u_clocks.u_spi_clock_mux.u_cell/X (sg13g2_mux2_2)
   24.185 v clkbuf_5_11__f_u_core.clk_spi/X (sg13g2_buf_16)
   24.228 ^ u_core.u_host.u_spi_port.spi_miso$_DFF_NN0_/CLK (sg13g2_sdfrbpq_2)

The tree builder treats the SPI clock mux's ``clk_core`` input as one more sink and drives it
from a leaf of the core tree, so in shift the whole SPI tree (the mux, three buffer levels
and the inverter) hangs below a full core-tree depth, 4.23 ns after the falling edge against
about 2.7 ns at the core registers. The next build must drive that mux input from the branch
above the leaves, as a tap of its own in ``clock_trunk.tcl``, so that the SPI tree takes the
place of the lowest core levels. That does not fit an ECO on the routed database.

The ECO on the rebuild
----------------------

``make gds ECO_ROUNDS=1`` at commit ``ff7b596`` (12:40 to 14:07) stopped before it wrote
its database:

.. code-block:: text

   ECO round 1 start: worst hold -0.781 ns, worst setup -1.043 ns
   ECO round 1: 1 antenna nets from before, 1 diodes beside their pins
   Clock slew: 4002 nets, 15 drivers sized up, 73 buffers added
   Clock balance: 25 buffers, arrivals 2.808 to 3.253 ns
   Electrical sizing pass 1: 21 swaps, 10 slew and 9 capacitance pins over   (9 of each are pads)
   Setup sizing pass 1: 0 swaps, worst setup 0.102 ns
   ECO round 1: 170 delay cells
   ECO round 1 edited: worst hold 0.100 ns, worst setup 0.102 ns
   ECO round 1: 490 diodes on long changed nets
   ECO round 1 placement: 25 cells of before moved, 272 nets to route again
   [INFO ANT-0002] Found 15 net violations.                    (after 34 min of detailed routing)
   ECO round 1: antenna repair 1                               (18 min)
   ECO round 1: antenna repair 2                               (18 min)
   ECO round 1: 2 antenna nets, 1 before the round
   [INFO DPL-0001] Placed 69571 filler instances.
   [WARNING DPL-0005] Overlap check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

The edit step did what it should on the extraction: the one setup miss closed with the
electrical swaps, every slew and capacitance miss but the pads' was mended, and hold reached
its 0.1 ns margin. The round then failed its placement check after the fillers, with one
overlap. The likely cause is a diode that ``repair_antennas`` put down between the routes,
since nothing legalizes those diodes, and the check does not name the cell. The stage now
legalizes each repair's diodes with every other cell held, and writes the placement check's
report. That version was run once more (14:11 to 15:57) and failed the same check, and its
report named the overlap: the diode that the stage itself puts beside the pin left over by
the route stage (``eco_antenna_left_1_14_7616``) on the clock gate ``u_cell_region_22``. The
diode was created before the stage recorded the cells, so the legalization held it as an old
cell. The diode step now follows that record. This last version has not been run. The 490 diodes on long rerouted nets did not prevent
the antenna repairs either (15 nets after the first route, against 19 in the trial without
them).

There was no time left in the working day for another round, so run 13 has no final database,
GDS, DRC, LVS or netlist simulation. Its figures are those of the routed database before the
ECO and of the trial above.

The ECO on the rebuild, continued
---------------------------------

The next working day ran the stage three more times on the same routed database (8 threads,
beside run 14).

**Third attempt** (commit ``f56e677``, 16:15 to 17:25). The diode fix held: round 1 passed its
placement check and wrote its database. Routed and extracted, though, it gave hold -0.499 ns
where its edit step had seen +0.100 ns, and round 2 then put in 331 delay cells and failed
to legalize them (``DPL-0036``). On the round's database 160 of the 269 new buffers and
delay cells stood more than 50 um from their loads, one delay cell 950 um. Decap fills every
free row, and with the old cells locked the legalizer found room only far away. The worst
hold path ended behind a clock slew buffer that the round had put halfway between a sample
tree buffer in the upper capture channel and its load in the lower one. Halfway lies on the
keep-outs between the two SRAM pairs, so the buffer went back beside its driver, and its new
net detoured round two SRAMs:

.. code-block:: text

   2  0.560  0.138  0.190  4.149 ^ clock_slew_1926153/X (sg13g2_buf_8)
   1  0.031  0.104  1.328  5.477 ^ clock_slew_4024489/X (sg13g2_buf_8)
   5  0.029  0.036  0.150  5.627 ^ clkbuf_leaf_75_u_core.clk_sample_regs/X (sg13g2_buf_16)
                              5.629 ^ u_core.u_capture.u_bank0.read_data_a[13]$_DFF_P_/CLK

**Fourth attempt** (commit ``2f63794``, 17:44 to 18:35). Decap within 10 um of each new or
resized cell now gives way before legalization (1,361 cells, 41.3 pF of 800 pF). Still 216 of
803 cells moved more than 20 um, and hold routed to -0.767 ns, again behind clock slew
buffers of the round (0.31 and 0.44 pF of detour on ``sg13g2_buf_8``, 0.58 and 0.87 ns of
wire). Round 2 was stopped.

**Fifth attempt** (commit ``86b9a0d``, 18:45 to 20:06). On the routed chip the clock slew
step now judges only the clock pins of registers, clock gates and SRAMs, as sign-off does,
and puts each buffer beside its load; the decap room is 15 um (2,449 cells, 74.9 pF):

.. code-block:: text

   Clock slew: 4002 nets, 15 drivers sized up, 8 buffers added          (73 before)
   ECO round 1 edited: worst hold 0.100 ns, worst setup 0.104 ns
   ECO round 1 legalization: 16 buf cells moved over 20 um, farthest 41.8 um
   ECO round 1 legalization: 47 dlygate4sd1 cells moved over 20 um, farthest 94.8 um
   ECO round 1 legalization: 32 antennanp cells moved over 20 um, farthest 268.3 um
   ECO round 1 routed and extracted: worst hold -0.012 ns, worst setup 0.095 ns
   ECO round 2 routed and extracted: worst hold 0.095 ns, worst setup 0.105 ns
   ECO round 2: 0 antenna nets, 1 before the round

The whole ``make gds`` took 1 h 22 min. ``signoff run ... --only
slack,electrical,clocks,antenna`` on the final database:

.. code-block:: text

   figures: period_ns=8.333 setup_slack_ns=0.10533 hold_slack_ns=0.095428
   PASS  setup and hold, every mode and corner; clock slew; antenna
   fail slew/func/slow_1p08V_125C: 15 pins over; worst u_core.u_capture.u_bank0.u_macro/A_DIN[15] 1.404 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1e+04 fF (at most 1e+04)
   fail port_skew/shift/slow_1p08V_125C/clk_core: 1.5903 ns (at most 1.2), u_core.u_host.u_spi_port.spi_miso$_DFF_NN0_/CLK
        at 4.465, mean 2.875; 1 of 8 port registers over

Setup, hold, clock slew and antennas pass on a final database for the first time. The slew
misses are new, at capture SRAM data pins, and have one cause: the ECO's diode step put a
diode beside every input of a long rerouted net, SRAM inputs included, at the instance's
location, which for an SRAM is its origin. The diode on ``A_DIN[15]`` was legalized at
(371.5, 691.7) um, 400 um from the pin, and its wire turned the ``sg13g2_buf_1`` driver's
edge into 1.4 ns. The step now skips SRAM and pad inputs, which have their diodes from
before global routing. ``spi_miso``'s pad reads 10,000 fF against its table end of 10,000
fF, which the check counts as over. The shift port skew is the tree of this build (run 14
has the fix). The project's clock report on the same database gives an insertion delay of
3.197 ns and a skew of 0.602 ns at the slow corner, 2 ps over the limit.

The views
---------

``make views -o gds VIEW_RESULTS=...`` on run 12's final database, with the new per-corner
steps, wrote all thirteen files in 2 min 21 s, among them ``linden_rbb_typ.lib`` and the three
SPEF files. Its typical session read a worst setup slack of +4.86 ns and hold of -0.07 ns on
run 12's database.
