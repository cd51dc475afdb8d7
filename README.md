# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal. It captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 38,400 logic cells,
implemented flat as the single level `linden_rbb`.

![final routed chip of release 1.2 (run 30), drawn by scripts/layout_image.py](runs/release_1.2.png)

## Status

Release 1.2 is signed off. It is commit `d3549e7`, and its final database is run 29's routed
chip (`make gds` in a clean clone of `01ad374`) with the flow's last antenna pass and GDS steps
run on it at `d3549e7` (run 30). `make -o gds signoff SIGNOFF_FLAGS="--record -j 12"` on that
database gave SIGNOFF PASS at its one level, `linden_rbb`, and every check of the project's
own passed, the strict antenna check included. The figures in this README come from that run
at `d3549e7`. A rebuild of `d3549e7` from a clean checkout with one `make signoff` was not run.
CI (`.ci/run` in a clean clone with an empty HOME) passed on `d3549e7` in 19 min 18 s and on
`b42b954`, the commit of these records, in 16 min 58 s; later commits change only this README.

Releases are named by commit, since the repository keeps no tags. `signoff` is the project's
sign-off command, and a release is signed off when one `make signoff` run gives SIGNOFF PASS
at every level and the project's own checks pass.

| release | commit | content | built and signed by |
|---|---|---|---|
| 1.2 | `d3549e7` | release 1.1's function with three RTL mends (a frame swapped in during a FRAME_DATA read kept its word 0; `FRAME_CONFIG.words` is taken per frame; a search rewritten in its last pass no longer swallows the next start), synchronous `clk_core` resets on the core side, laid out again from synthesis | runs 29 and 30 (`runs/29-release-1.2.rst`, `runs/30-release-1.2-antennas.rst`) |
| 1.1 | `146823e` | beam change interrupt (`IRQ_STATUS[3]`), a metal-only change on release 1.0's masks | run 20 (`runs/20-release-1.1.rst`) |
| 1.0 | `3284e08` | first release | run 16; run 17 is archived in `release/1.0` |

Release 2.0, a 130 MHz grade of release 1.1 (`linden_rbb_130`), is not released. Its state is
under What is closed and what is open.

## Targets and results

Every figure is from run 30 (`runs/30-release-1.2-antennas.rst`) at commit `d3549e7`: its
sign-off unless a project script is named.

| target | limit | measured | source |
|---|---|---|---|
| core clock setup, slow corner, extracted, 5% OCV, 250 ps | 0 ns slack | +0.577 ns, every mode | sign-off `slack` |
| hold, every mode and corner, 50 ps | 0 ns slack | +0.100 ns | sign-off `slack` |
| port budgets (sample bus, SPI, events, scan) | 0 ns slack | setup +4.813 ns at worst (`spi_cs_n` recovery), hold +0.151 ns (`spi_mosi`) | sign-off `slack`, `scripts/pin_timing.py` |
| port-register skew | 1.2 ns in `shift`, 1.5 ns on `spi_sck` | 0.820 ns and 1.245 ns, slow corner | sign-off `clocks` |
| pass time (`pass_cycles`) | at most 527 cycles | 512 | bench `workload` in sign-off |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | 7 (12 by design at worst) | bench `workload` in sign-off |
| logic cells | about 33,000 | 38,356, buffers and ties aside (48,308 with them) | sign-off `size` |
| starting core utilization, square die | 52% | 51.7% planned on a 2,510 um die, 56.5% placed | `scripts/check_floorplan.py` |
| clock insertion delay, slow corner | 3.5 ns | 3.008 ns (extracted, maximum RC) | `scripts/clock_report.tcl` |
| clock skew | 0.6 ns | 0.574 ns slow, 0.273 ns fast; clock slew 89.8 ps typical (150 ps) | `scripts/clock_report.tcl`, sign-off `clocks` |
| spare groups within reach of every flop | 300 um | 220.7 um | `scripts/spare_distance.py` |
| scan chains | four, lengths within one | 2,327, 2,327, 2,327 and 2,326 flops, the 128 unused spare flops left out | `scripts/check_floorplan.py --chains` |
| mutants caught | 85% of 30, 70% of 20 | 86.7% and 90%, six survivors listed below | sign-off `mutants` |
| coverage of lines and branches | 90% and 90% | 99.4% and 98.0% | sign-off `coverage` |
| static IR drop | 1.6% at the workload's power | 0.760% VDD, 0.591% VSS at 69.13 mW | sign-off `ir`, `power` |
| slew, capacitance, fanout | Liberty's limits | no pin over at any corner | sign-off `electrical` |
| antennas | clean | pass; the strict check without diode credit below the joining layer passes too | sign-off `antenna`, `make antenna-strict` |
| routing rules, layers | clean, signals on Metal1 to Metal5 | pass | sign-off `routing` |
| DRC | clean | pass with the kit's main rules and density (645 Pad.fR markers inside the kit's pad cells are not counted; the extra rules were not run) | sign-off `drc` |
| LVS | clean | pass (SRAMs and the kit's pad cells as black boxes) | sign-off `lvs` |
| equivalence, crossings | pass | pass | sign-off `equiv`, `crossings` |
| capture reset clear paths | 0 ns slack | +0.303 ns setup, slow corner; the datapath reset reaches no clear pin | `make clear-paths` |
| scan shift, four-state reset, MBIST on the final netlist | pass | pass: MBIST done after 20,502 cycles, the planted `B_DOUT[21]` fault found | `make scan-sim reset-sim mbist-sim` |

## What is closed and what is open

Closed: the specification and interface specification; the review of the plan and of later
changes (`doc/design_review.rst`), every finding covered by a named test
or run; the RTL at 16 lanes with release 1.2's mends; the bit-accurate model and the bench's
vectors; unit benches of every unit against the model; the self-checking chip bench (twelve
runs, all passing on the RTL and on the netlist), with mutants over both bars and coverage
over 90%; the floorplan, pad ring, power grid, scan and clock tree; release 1.2's layout,
signed off as the table above shows; the hand-off views and the integration notes; the
archive of release 1.0 and release 1.1 as a metal-only change from it.

Open:
- release 2.0, the 130 MHz grade (`linden_rbb_130`, `signoff/linden_rbb_130.toml`): its
  release run (run 26, `runs/26-release-2.0.rst`, at `59b542b`) misses setup by 0.018 ns at
  four read registers of capture bank 3 in `func` and `mbist`, and has no record, since the
  command writes one only from a run that signs off. Both stand in `signoff/pending`. Its
  strict antenna check, the kit's extra DRC rules, its archive and its views were not run.
  Run 26 took 5 h 16 min to the GDS, so one command for the grade stays over six hours;
- the kit's extra DRC rules were not run on release 1.2's GDS, and its database is not
  archived. Sign-off runs the main rules and the density rules; the extra rules passed on
  run 14's GDS and on release 1.1's (run 22).

Known weaknesses:
- six mutants survive while both bars pass (86.7% and 90% in run 30's sign-off), none of them in
  release 1.2's mends. Each was worked through from the RTL, and four were also run on a
  mutated copy: `walk_search_end` inverted (`rtl/search_unit.sv`) toggles an even number of
  times before it is read; bit 11 of `pass_interval` stuck at 0 cannot matter, since pass
  starts are always 512 cycles apart; `write_now` inverted (`rtl/tracking_loop.sv`) writes the
  same signal average, and only that field, one to three cycles late; the unreset FIFO
  synchronizer stage (`rtl/sync_bit.sv`) is flushed before the read side leaves reset;
  `bist_read` inverted in a port-A collar (`rtl/mbist_collar.sv`) shows only with a memory
  fault on port A's read path alone, which the chip bench cannot plant from the pins; and the
  capture reset left unblocked in test mode (`rtl/clock_reset.sv`) changes only the sample
  reset synchronizer's own flops while test mode routes `rst_n` past it, so it shows only in
  scan shift, which runs on the final netlist and not on the RTL. `make unit-infra` plants a
  port-A-only read fault (`+fault=4`) and `make unit-tracking` checks that each dump's loop
  results are written exactly once, but the mutant check does not run the unit benches;
- rebuilds of release 1.0 at 8 threads were not always identical after the first detailed
  route (18 nets repaired for antennas in some runs and none in others, with equal final
  figures); the cause was not found (`runs/18-rebuild.rst`). Metal-only releases start from
  an archive and do not depend on it;
- the chip bench has no room for another run: twelve is the most that the sign-off command
  takes;
- the ECO stops after two rounds at 120 MHz, and its 5% electrical margin does not cover a
  net that its own round routes again (run 15: one net from 280.8 fF to 309 fF). A miss left
  by the last round would reach sign-off, which would then fail;
- the last antenna pass's 5% margin covers the Metal1 of input pins as the library's LEF
  draws them (5.3 of the ratio at most). Where the layout's gate area differed from the LEF's
  `ANTENNAGATEAREA`, the pass would not see it, and only the strict check at sign-off would.

## Building and testing

The test command is `.ci/run`, which installs what it uses and runs `make ci`: the model's
self-checks, the unit benches, the strict antenna check's two cases (`make antenna-cases`),
the base-layer digest's cases (`make digest-cases`), the mask comparison's cases (`make
mask-cases`), `signoff run --only lock,design,bench,mutants,coverage`, the grade's bench, the
flow through global placement, the floorplan check, the clear-path case and `signoff run
--early` on the placed database.

`make signoff` builds the 120 MHz part from a clean checkout, from synthesis to the merged GDS
in `build/linden_rbb`: placement, clock tree, routing, the ECO rounds, the last antenna pass,
seal ring and metal fill. It then runs `signoff run signoff/linden_rbb.toml $(SIGNOFF_FLAGS)`
and the project's own checks on the final database: the floorplan check, the scan chain check
with the unused spare flops left out, `scripts/clock_report.tcl` (insertion delay and skew),
`make clear-paths`, `scripts/spare_distance.py`, the scan shift, four-state reset and MBIST
simulations, and the strict antenna check (`make antenna-strict`, the kit's antenna deck
without diode credit below the layer where a diode joins), which runs beside the others. The
target fails if any check fails. `make views` writes the hand-off views (GDS, LEF, Liberty
and SPEF at the slow, typical and fast corners, netlists and the SDC of each mode) into
`build/linden_rbb/views`, and `make views -o gds` writes them from the database already
built. `scripts/pin_timing.py` turns a sign-off run's timing tables into the pin timing tables
of the integration notes. Other targets: `make unit`, `make cases` (regenerates
`tests/cases` from the model), `make place`, `make check-floorplan`, `make grt`, `make
route`, `make eco` and `make gds`.

`make ... LEVEL=linden_rbb_130` does the same for the 130 MHz grade in
`build/linden_rbb_130`, and `make archive LEVEL=linden_rbb_130` writes `release/2.0` from its
final database. The patch stage of release 1.1 (`flow/patch.mk`, `flow/patch/`,
`flow/hooks/patch_route.tcl`, `scripts/compare_wires.py`) stays in the tree outside the build
and CI, and runs at `7f8855d`.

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
| `flow/` | ORFS configuration and the project's hook scripts |
| `release/1.0/` | archive of release 1.0's final database (compressed DEF) and its base-layer digest |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | run table, run records and layout pictures |
