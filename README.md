# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal: it captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 37,400 logic cells,
implemented flat as the single level `linden_rbb`. A 130 MHz grade of the same design,
`linden_rbb_130`, is on its way to release 2.0.

![final routed chip of release 1.2 (run 29), drawn by scripts/layout_image.py](runs/release_1.2.png)

## Releases

Releases are named by commit, since the repository keeps no tags. `signoff` is the project's
sign-off command, and only SIGNOFF PASS is signed off.

**Release 1.2** is commit `47b38a5`, the 120 MHz part laid out again from synthesis. It mends
three RTL faults of release 1.1 (a frame that swaps in during a FRAME_DATA read lost its word
0; a write of `FRAME_CONFIG.words` changed the frame being filled and the frame the host owns;
a search rewritten in its last pass swallowed the next start), each checked by the chip bench
(failing on `7f8855d`, passing after). The datapath reset and the core side of the capture
reset are now synchronous `clk_core` resets, so only the sample side of the capture reset
clears registers at once, and `scripts/clear_paths.tcl` (`make clear-paths`, part of `make
signoff`) times what that clear reaches in every mode and corner. `flow/hooks/clock_fanout.tcl`
keeps every clock driver within the fanout limit. Run 29 (`runs/29-release-1.2.rst`) built it
with `make gds` in a clean clone of `01ad374` (3 h 48 min at 8 threads, ECO clean in its
second round), and `make -o gds signoff SIGNOFF_FLAGS="--record"` at `47b38a5` on that
database gave SIGNOFF PASS (29 passed): setup +0.578 ns, hold +0.100 ns, power 69.1 mW, drop
0.760% and 0.591%, DRC, LVS, equivalence, crossings, bench, gate simulation, mutants and
coverage. Its own checks pass: floorplan, chains (2,327, 2,327, 2,327 and 2,326), clock tree
(3.008 ns insertion, 0.574 ns skew slow), clear paths (capture reset +0.302 ns setup at the
slow corner, no clear pin behind the datapath reset), spares within 220.7 um, and the scan
shift, four-state reset and MBIST simulations on its netlist (MBIST done after 20,502 cycles,
and the planted `B_DOUT[21]` fault found); `make signoff` ended with exit status 0. The strict
antenna check on its GDS (`make antenna-strict`, outside `make signoff`) fails: two gates of
one net near (1573, 1721) um reach a cumulative ratio of 200.4 against 200 without diode
credit, on Metal4 and every layer above it (8 markers), while sign-off's antenna group passes.
It is listed in `signoff/pending`. Since the mends add
registers, `make signoff` lays `linden_rbb` out from synthesis like the grade; the patch stage
of release 1.1 (`flow/patch.mk`, `flow/patch/`, `flow/hooks/patch_route.tcl`,
`scripts/compare_wires.py`, `make release-1.0-gds`) stays in the tree outside the build and CI
and runs at `7f8855d`. Run 28 (`runs/28-release-1.2.rst`), the first layout of the frame and
search mends, failed on one fanout pin and on the reset assertion paths. The targets table
below is still release 1.1's (run 20); release 1.2's figures are in its record and in
`runs/signoff.csv`, which its sign-off wrote. CI (`.ci/run` in a clean clone, empty HOME)
passed on `47b38a5` in 20 min 48 s, beside the sign-off, and on `9b4fe86`, the commit of
these records, in 16 min 6 s; later commits change only this README.

**Release 1.1** is commit `146823e`. Later commits add the 130 MHz grade below, with the core
period moved into one variable per level, and keep release 1.1's build: run 23
(`runs/23-release-1.1-again.rst`) built it again from a clean clone of `7d8de95` with `make
signoff SIGNOFF_FLAGS="--release"` and it signed off with every record figure equal (1 h 12
min). Release 1.1 adds the beam change interrupt
(`IRQ_STATUS[3]` and its enable `IRQ_ENABLE[3]`, `doc/specification.rst`, Frame and beam) as
a metal-only change on release 1.0's masks. Run 20 (`runs/20-release-1.1.rst`) built it
from a clean checkout of that commit with one command, `make signoff
SIGNOFF_FLAGS="--record"`: the patch stage read the archived release 1.0 database
(`release/1.0`), moved the pins of 13 spare cells and of three release 1.0 cells onto the new
logic, routed only the 34 nets whose pins changed with every other wire held, and went on to
the final report, GDS, seal ring and fill. Sign-off gave SIGNOFF PASS in `func`, `shift` and
`mbist`, with `frozen` against the archive (no cell added, removed, moved or resized,
`nets_rerouted` = 34, the patch's net list) and `equiv` against the new RTL's synthesis. A
second sign-off of the same database with `--release` gave SIGNOFF PASS with every figure of
that record (31 passed). The
run ended with exit status 0 after 1 h 35 min at 8 threads: 21 min to the final GDS, 1 h 3 min
of sign-off and 10 min of the project's own checks. `make views -o patch-gds` wrote the
hand-off views from its database. CI (`.ci/run` in a clean clone, empty HOME) passed on
`146823e` in 15 min 28 s and on `50915e5`, the commit of these records, in 20 min 41 s.

What changed in the masks: Metal1 to Metal5 and Via1 to Via4 (the 34 nets, and the metal
fill drawn again around them). What did not: every cell with its place and orientation, the
front-end layers (the base-layer digest of run 20's database and GDS equals release 1.0's),
TopVia1, TopMetal1, TopVia2 and TopMetal2 with the power grid and their fill, the pads, pins
and outline, and the clock tree. Run 21 (`runs/21-masks.rst`) compared every layer of the two
releases' GDS files, fill and labels included, with `scripts/compare_masks.py`: only Metal1 to
Metal5, Via1 to Via4 and the fill on Metal2 to Metal5 differ, all within a window of 571 by
540 um around the register file. `make release-1.0-gds` writes release 1.0's GDS again from
the archive, and it equals run 17's layer by layer.

**Release 2.0 is not released yet.** It will be the 130 MHz grade, `linden_rbb_130`: release
1.1's function, RTL and bench, built again on a mask set of its own (every mask new) in the
same die, pad ring, pinout and SRAMs, to run the core at 7.692 ns. The core period lives in
one variable per level, `CORE_PERIOD_NS`, which the constraints read and which each level's
flow settings and sign-off configuration set, so release 1.1 is still timed at 8.333 ns. The
grade has its own design file (`design_130.json`, bench at 7.692 ns), flow settings
(`flow/config_130.mk`), flow variants and build folder (`make ... LEVEL=linden_rbb_130`), and
its own sign-off configuration with the locked limits (`signoff/linden_rbb_130.toml`). Its
flow differs from the 120 MHz part's in the clock tree (SRAM read clocks set ahead of their
registers, a tighter balance), in removing chains of rebuffer cells after setup repair, and
in its ECO (setup buffers after one-drive cells, up to three rounds, the best round handed
on). `doc/specification.rst` (Speed grade) and the integration notes (The 130 MHz grade)
describe it, and the design review has its findings R17 to R22. Run 24
(`runs/24-grade-first.rst`) is its first build from synthesis to the final GDS. Run 26
(`runs/26-release-2.0.rst`) is its release run, `make signoff LEVEL=linden_rbb_130
SIGNOFF_FLAGS="--release --record"` in a clean clone of `59b542b`; where it stands is under
What is closed and what is open. At the same commit release 1.1's `make signoff
SIGNOFF_FLAGS="--release"` gave SIGNOFF PASS (31 passed) with every own check (run 27,
`runs/27-release-1.1-at-59b542b.rst`, 1 h 20 min).

**Release 1.0** is commit `3284e08`. Its release run was run 16, a clean rebuild of
`3ce4216` (`runs/16-release.rst`). Run 16's database was no longer at hand for release 1.1,
so `release/1.0` archives run 17 instead, a clean rebuild of `3284e08` whose sign-off with
`--release` gave every figure of the record again (`runs/17-archive.rst`). Its DEF is kept
compressed, with a digest of its base layers written by `scripts/base_digest.py`.

## Targets and results

Every figure is from run 20 at commit `146823e`, the release run of release 1.1: its
sign-off unless a project script is named. Release 1.0's figures (run 16, and run 17 again)
are the same but where the table says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| core clock setup, slow corner, extracted, 5% OCV, 250 ps | 0 ns slack | +0.383 ns, every mode | sign-off `slack` |
| hold, every mode and corner | 0 ns slack | +0.098 ns | sign-off `slack` |
| port budgets (sample bus, SPI, events, scan) | 0 ns slack | worst +4.443 ns (`spi_cs_n` recovery) | sign-off `slack`, `scripts/pin_timing.py` |
| port-register skew in `shift` | 1.2 ns | 0.641 ns slow | sign-off `clocks` |
| pass time (`pass_cycles`) | at most 527 cycles | 512 | bench `workload` in sign-off |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | 7 (12 by design at worst) | bench `workload` in sign-off |
| logic cells | about 33,000 (sign-off bar 66,000) | 37,561 in the new RTL's synthesis (47,381 with buffers and ties; release 1.0: 37,440 and 47,310); the chip keeps release 1.0's cells | sign-off `size` |
| starting core utilization, square die | 52% | 51.7%, 2,510 um die, fixed at RTL freeze | `scripts/check_floorplan.py` (release 1.0) |
| clock insertion delay, slow corner | 3.5 ns | 3.102 ns (extracted, maximum RC) | `scripts/clock_report.tcl` |
| clock skew | 0.6 ns | 0.533 ns slow, 0.304 ns fast; clock slew 110.5 ps typical (150 ps) | `scripts/clock_report.tcl`, sign-off `clocks` |
| spare groups within reach of every flop | 300 um | 221.0 um (13 of the 640 spare gates and flops now used) | `scripts/spare_distance.py` |
| scan chains | lengths differ by one at most | 2,322, 2,322, 2,322 and 2,323 flops, the 126 unused spare flops left out | `scripts/check_floorplan.py --chains` |
| metal-only change | no cell added, removed, moved or resized; base layers equal | pass; 34 nets rerouted, the patch's list; base-layer digest equal to release 1.0's | sign-off `frozen`, `scripts/base_digest.py` |
| mutants caught | 85% of 30, 70% of 20 | 90% and 90%, 5 survivors listed below | sign-off `mutants` |
| coverage of lines / branches | 90% / 90% | 99.3% / 97.5% | sign-off `coverage` |
| static IR drop | 1.6% at the workload's power | 0.708% VDD, 0.556% VSS at 70.2 mW | sign-off `ir` |
| slew, capacitance, fanout | Liberty's limits | no pin over at any corner | sign-off `electrical` |
| antennas, routing rules | clean | pass | sign-off `antenna`, `routing` |
| DRC | clean | pass with the kit's main rules and density (645 Pad.fR markers inside the kit's pad cells are not counted; the extra rules passed on run 14's GDS and, run by hand, on run 20's: `runs/22-extra-drc.rst`) | sign-off `drc` |
| LVS | clean | pass (SRAMs and the kit's pad cells as black boxes) | sign-off `lvs` |
| scan shift, four-state reset, MBIST on the final netlist | pass | pass: MBIST done after 20,502 cycles | `make scan-sim reset-sim mbist-sim` |
| full build from a clean checkout | 6 h | 1 h 35 min for release 1.1 from the archive, sign-off and own checks included; 4 h 49 min for release 1.0 from synthesis (run 16) | runs 20 and 16 |

The 130 MHz grade's first build, run 24 (`runs/24-grade-first.rst`, flow of `7d8de95` with
the ECO changes of `edc1096` in its last two rounds), against the same targets at 7.692 ns.
It is not signed off; the misses are in `signoff/pending`.

| target | limit | run 24 | source |
|---|---|---|---|
| core clock setup, slow corner | 0 ns slack | -0.013 ns, 14 read registers of capture bank 2 (func and mbist) | sign-off `slack` |
| hold, every mode and corner | 0 ns slack | +0.100 ns | sign-off `slack` |
| slew, capacitance, fanout | Liberty's limits | 4 pins over the slew limit (2.706 ns against 2.507 ns at worst) | sign-off `electrical` |
| antennas | clean | 1 net at a ratio of 291 against 200 | sign-off `antenna` |
| clock insertion delay and skew, slow corner | 3.5 ns, 0.6 ns | 3.522 ns, 0.679 ns (fast: 1.592 ns, 0.352 ns) | `scripts/clock_report.tcl` |
| static IR drop | 1.6% at the workload's power | 0.819% VDD, 0.68% VSS at 76.93 mW (130 MHz workload) | sign-off `ir`, `power` |
| spare groups, scan chains | 300 um, lengths within one | 223.3 um; 2,323, 2,322, 2,322 and 2,322 flops | own scripts |
| scan shift, reset, MBIST on the final netlist | pass | pass; MBIST done after 20,502 cycles | `make scan-sim reset-sim mbist-sim` |
| DRC, LVS | clean | pass (main rules and density; extra rules not run) | sign-off `drc`, `lvs` |
| build time, synthesis to GDS | 6 h with sign-off | 3 h 28 min at 8 threads, sign-off not included | run 24 |

## What is closed and what is open

Closed: the specification and interface specification, with the scan test program and the
9.74 pF board load on `spi_miso`; the review of the plan, of the sign-off runs and of the plan
for release 1.1 (`doc/design_review.rst`, R1 to R16 and F1 to F9), every finding covered by a
named test or run; the full RTL at 16 lanes, frozen at `6f0f708` and changed twice since, for
the dump gate's enable and for the beam change interrupt (`doc/specification.rst`, RTL
freeze); the bit-accurate model and the bench's vectors; unit benches of every unit against
the model; the self-checking chip bench (twelve runs, the new `beam_change` among them, all
passing on the RTL and on the netlist), with mutants over both bars and coverage over 90%;
the floorplan, pad ring, power grid and scan; the clock tree; setup, hold, slew and
capacitance at every mode and corner; antennas, routing rules, static IR drop, DRC and LVS;
the archive of release 1.0 with its base-layer digest; release 1.1 as a metal-only change
from that archive, signed off with `frozen` and `equiv` (run 20); the project's clock, spare,
chain and netlist checks on the patched database; the hand-off views and the integration
notes.

Closed for release 1.2 (run 29 at `47b38a5`): the frame, search and reset mends in the RTL
with their bench checks, the new layout from synthesis, SIGNOFF PASS with `--record`, and the
own checks named above; the integration notes with its figures. Open for release 1.2: the
strict antenna check on its GDS fails by a ratio of 200.4 against 200 at one net (listed in
`signoff/pending`); the kit's extra DRC rules and an archive of its database were not run.

Closed for the 130 MHz grade (release 2.0, not released): the grade's level with the core
period in one variable per level, its design file, flow settings, variants and sign-off
configuration with the locked limits, its quick checks in CI (`.ci/run` in a clean clone
with an empty HOME passed on `66b346f` in 17 min 40 s, on `e425e53` in 14 min 32 s and on
`90851c9` in 15 min 40 s); release 1.1's build and sign-off at the grade's commits (run 23,
and run 27 at `59b542b`, the grade's release commit, with `--release`); the masks of release 1.0 and 1.1 compared layer by
layer (run 21) and the kit's extra DRC rules on release 1.1's GDS (run 22); the grade's first
build from synthesis to the final GDS (run 24), in which four of the five groups that set
the grade now pass with 0.35 to 0.87 ns to spare, hold passes everywhere, and the bench,
equivalence, crossings, constraints, power and static drop at 130 MHz pass in sign-off.

Run 24 missed setup by 0.013 ns at capture bank 2's read registers and left four pins over
their slew limit; run 25 ran its ECO again with fixes and ended clean, but two misses
remained: one net over the antenna ratio, and the clock tree at 3.555 ns of insertion and
0.802 ns of skew against 3.5 and 0.6 ns. The tree's latest registers were those behind
padding buffers that the balance had placed at their loads' centroid, so each drew a new wire
as long as the old one. The balance now puts such a buffer beside the net's driver, and the
ECO's antenna repair runs while any net is over the ratio (`runs/26-release-2.0.rst`).

Run 26, the grade's release run at `59b542b`, built the grade from a clean clone with one
command in 5 h 16 min to the GDS (synthesis to detailed routing 2 h 41 min, the ECO 2 h 27
min, at 8 threads). Its sign-off did not start, since the command refuses `--release` and
`--record` together (a record must come from a run of its own), so the command signed nothing
off. Its own checks passed on the final database: floorplan, chains (2,323, 2,322, 2,322 and
2,322 flops), the clock tree at 3.173 ns of insertion and 0.553 ns of skew (slow, extracted;
1.436 and 0.307 ns fast), spares within 223.3 um, and the scan shift, reset and MBIST
simulations. `signoff run signoff/linden_rbb_130.toml`, run by hand on the same database, gave SIGNOFF
FAIL: 28 groups passed (hold +0.099 ns, antenna, electrical, clocks, crossings, equivalence,
power 76.09 mW and static drop 0.82% and 0.68% at 130 MHz, DRC and LVS among them), `slack`
misses setup by 0.018 ns in `func` and `mbist` at four read registers of capture bank 3, whose
read clock the ECO set only 0.122 ns ahead of them, and `record` has no row for the grade.
The antenna net of runs 24 and 25 is mended. Open for the grade, listed in `signoff/pending`: that setup miss, and the record,
which is written only from a run that signs off. Not yet done: a release run that signs off
with `--release` after a run with `--record`, the strict antenna check and the extra DRC
rules on the grade's GDS, its archive (`make archive LEVEL=linden_rbb_130`) and its hand-off
views. The grade's pin timing tables from run 26 are in the integration notes. Run 26 took 5 h 16 min
to the GDS and its sign-off 51 min, so one command for the grade stays over the six hours of
R21 until the ECO (2 h 27 min in three rounds) or detailed routing (1 h 41 min) gets faster.

Open items and known weaknesses:
- six mutants survive while both bars pass (86.7% and 90% at `2877709`), none of them in
  the frame, search or reset mends. Each was worked through from the RTL, and four were also
  run on a mutated copy: `walk_search_end` inverted (`rtl/search_unit.sv`) toggles an even
  number of times before it is read; bit 11 of `pass_interval` stuck at 0 cannot matter,
  since pass starts are always 512 cycles apart; `write_now` inverted
  (`rtl/tracking_loop.sv`) writes the same signal average, and only that field, one to three
  cycles late; the unreset FIFO synchronizer stage (`rtl/sync_bit.sv`) is flushed before the
  read side leaves reset; `bist_read` inverted in a port-A collar (`rtl/mbist_collar.sv`)
  shows only with a memory fault on port A's read path alone, which the chip bench cannot
  plant from the pins; and the capture reset left unblocked in test mode
  (`rtl/clock_reset.sv`) changes only the sample reset synchronizer's own flops while test
  mode routes `rst_n` past it, so it shows only in scan shift, which runs on the final
  netlist and not on the RTL. Two of them are killed by unit tests that the mutant check does
  not run: `make unit-infra` plants a port-A-only read fault (`+fault=4`), and `make
  unit-tracking` checks that each dump's loop results are written exactly once. None of the
  six changes what the pins show in a specified use;
- rebuilds of release 1.0 at 8 threads are not always identical after the first detailed
  route: runs 14, 16, 17 and 18 repaired 18 nets for antennas and run 15 and a rebuild on an
  idle 15-core machine repaired none, with equal final figures. Runs 17 and 18, on one
  machine, were equal file for file to the final DEF, and run 18's base-layer digest equals
  the archive's. The cause was not found (`runs/18-rebuild.rst` lists
  what was ruled out and what was not tried), so nothing was changed for it. Release 1.1 and
  later metal-only releases start from the archive and do not depend on it;
- the chip bench has no room for another run: `beam_change` is its twelfth, the most that
  the sign-off command takes;
- the ECO of release 1.0 stops after two rounds, and its 5% margin does not cover a net that
  its own round routes again (run 15: one net from 280.8 fF to 309 fF, sized by the second
  round). A miss left by the second round would reach sign-off. Release 1.1 adds no ECO
  round;
- sign-off runs the kit's main DRC rules and its density rules. The extra rules are left out,
  as the release bars do at this size. They passed on run 14's GDS and once, by hand, on
  release 1.1's (run 22, 1 h 24 min at 4 cores);
- the strict antenna check (`make antenna-strict`) is not part of `make signoff` and was run
  by hand on run 20's GDS, where it passed (1 h 33 min);
- the patch stage names cells and nets of the archived database (`flow/patch/beam_change.tcl`)
  and checks the cell behind each. It serves that archive only.

## Building and testing

The test command is `.ci/run`, which installs what it uses and runs `make ci`: the model's
self-checks, the unit benches, the strict antenna check's two cases (`make antenna-cases`),
the base-layer digest's cases (`make digest-cases`), the mask comparison's cases (`make
mask-cases`), `signoff run --only
lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan check
and `signoff run --early` on the placed database. `make scan-sim`, `make reset-sim` and `make
mbist-sim` run the netlist simulations on the flow's latest database.

`make signoff LEVEL=linden_rbb_130` builds the 130 MHz grade from a clean checkout
(synthesis to GDS in `build/linden_rbb_130`), runs `signoff run signoff/linden_rbb_130.toml
$(SIGNOFF_FLAGS)` and the project's own checks on its final database; `make grt
LEVEL=linden_rbb_130` stops at global routing, `make archive LEVEL=linden_rbb_130` writes
`release/2.0` from the final database, and `make views LEVEL=linden_rbb_130` writes the
grade's views into `build/linden_rbb_130/views`. `scripts/group_paths.tcl` and `.py` report
the worst path of the five groups that set the grade.

`make signoff` builds the 120 MHz part from a clean checkout, synthesis to GDS in
`build/linden_rbb` (release 1.1's patch stage runs at `7f8855d`). It runs `signoff run signoff/linden_rbb.toml
$(SIGNOFF_FLAGS)` and then the project's own checks on the final database: the floorplan
check, the scan chain check with the unused spare flops left out, `scripts/clock_report.tcl`
(insertion delay and skew), `make clear-paths`, `scripts/spare_distance.py`, and the scan
shift, four-state reset and MBIST simulations. `make views` writes the hand-off views
(GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists and the SDC of
each mode) into `build/linden_rbb/views`; it builds the GDS first, and `make views -o
gds` writes them from the database already built. `scripts/pin_timing.py` turns a
sign-off run's timing tables into the pin timing tables of the integration notes.

The release 1.0 flow is still there: `make gds` rebuilds the chip from synthesis to the final
GDS (routing, the ECO stage in up to two rounds, seal ring and metal fill), now with the
release 1.1 RTL. A rebuild of release 1.0 itself starts from a checkout of `3284e08`, and
`scripts/base_digest.py check release/1.0/base.digest DEF GDS` compares it with the archive
(run 18). Other targets: `make unit`, `make cases`
(regenerates `tests/cases` from the model), `make place`, `make check-floorplan`, `make
route`, `make eco` (the ECO stage alone).

The project needs these installed tools: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit (`PDK_ROOT`), and Python 3 with NumPy.

## Where things are

| path | contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `linden_rbb` is the chip top |
| `model/` | bit-accurate Python model and the generator of `tests/cases` |
| `tb/` | self-checking top-level testbench |
| `tests/unit/` | unit benches against the model |
| `constraints/` | one SDC per mode (`func`, `shift`, `mbist`) and the flow's SDC |
| `flow/` | ORFS configuration, the project's hook scripts and the patch stage of release 1.1 |
| `release/1.0/` | archive of release 1.0's final database (compressed DEF) and its base-layer digest |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | run table, run records and layout pictures |
