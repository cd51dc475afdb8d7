# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal: it captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 37,600 logic cells,
implemented flat as the single level `linden_rbb`.

![final routed chip after the ECO stage (run 14)](runs/final.png)

## Targets and results

The chip is not signed off. Figures are from run 14 (`runs/14-spi-feed.rst`): run 13's
synthesis and placement (commit `013a993`), the clock tree rebuilt at `044ec1f` with the SPI
test mux fed from the tap, routing at `9cda759`, and the ECO stage at `86b9a0d`, whose final
database was signed off with every group but DRC and LVS (`signoff run ... -D
variant=run14`). DRC and LVS ran on that GDS in a run of their own, and both passed. `runs/index.rst` lists the runs. CI (`.ci/run` in a
clean clone, empty HOME) passed on `11a433e` in 17 min 10 s; the commits after it change
records and documents only.

| target | limit | measured | source |
|---|---|---|---|
| core clock setup, slow corner, extracted, 5% OCV, 250 ps | 0 ns slack | +0.272 ns, every mode | run 14, sign-off |
| hold, every mode and corner | 0 ns slack | +0.098 ns | run 14, sign-off |
| port-register skew in `shift` | 1.2 ns | 0.641 ns slow, 0.698 ns typical (1.729 ns in run 13, before the SPI feed) | run 14, sign-off |
| `spi_miso` output budget in `shift` | 0 ns slack | masked by the test program (no path; driver off) | runs/12 |
| pass time (`pass_cycles`) | at most 527 cycles | 512 | bench `workload`, run 14's sign-off |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | 7 (12 by design at worst) | bench `workload`, run 14's sign-off |
| logic cells | about 33,000 (sign-off bar 66,000) | 37,562 at 16 lanes (47,310 cells with buffers and ties) | runs/01, run 14 |
| starting core utilization, square die | 52% | 51.7%, 2,510 um die, fixed at RTL freeze | `scripts/check_floorplan.py`, runs/13 |
| clock insertion delay, slow corner | 3.5 ns | 3.082 ns (extracted, maximum RC) | run 14, `scripts/clock_report.tcl` |
| clock skew | 0.6 ns | 0.513 ns slow, 0.292 ns fast; sign-off's clock checks pass, clock slew 110.7 ps typical (150 ps) | run 14 |
| spare groups within reach of every flop | 300 um | 221.0 um | run 14 |
| supply pads, signal layers, keep-outs, chains | plan | pass, chain 0 included | runs/13 (same placement) |
| mutants caught | 85% of 30, 70% of 20 | pass, 5 survivors listed below | run 14, sign-off |
| coverage of lines / branches | 90% / 90% | pass | run 14, sign-off |
| static IR drop | 1.6% at the workload's power | 0.708% VDD, 0.556% VSS at 70.2 mW | run 14, sign-off |
| antennas | clean | pass | run 14, sign-off |
| routing rules on the final database | clean | pass | run 14, sign-off |
| LVS | clean | pass (SRAMs and the kit's pad cells as black boxes) | run 14, sign-off |
| DRC | clean | pass (645 recommended Pad.fR markers inside the kit's pad cells are not counted) | run 14, sign-off |
| slew, capacitance, fanout | Liberty's limits | 11 slew pins (capture SRAM data inputs, 1.287 ns against 0.595 ns) and 3 capacitance pins (307 fF against 300 fF) over at the slow corner; fanout passes | run 14, sign-off |
| scan shift, four-state reset, MBIST on the final netlist | pass | pass | run 14 |

## What is closed and what is open

Closed: the specification and interface specification, with the scan test program and the
9.75 pF board load on `spi_miso`; the review of the plan and of the sign-off runs
(`doc/design_review.rst`, F1 to F8), every finding covered by a named test or run; the full
RTL at 16 lanes, frozen at `6f0f708` and changed once since, for the dump gate's enable
(`doc/specification.rst`, RTL freeze); the bit-accurate model and the bench's vectors; unit
benches of every unit against the model; the self-checking chip bench (eleven runs, all
passing on the RTL and on the netlist), with mutants over both bars and coverage over 90%;
the floorplan, pad ring, power grid and scan; the clock tree, with the SPI test mux fed from
the tap, so that the shift port skew passes; setup and hold at every mode and corner on the
final database, through an ECO that sizes on the extraction and makes room for its cells; the
antennas; the routing rules; the static IR drop; the project's clock, spare and netlist
checks; DRC and LVS; a metal fill on die-anchored grids; the hand-off views target
`make views`, with Liberty and SPEF at the slow, typical and fast corners, one session per
corner.

Open, each with its figure and cause in `signoff/pending` and runs/14:
- slew and capacitance. Run 14's first final database had 11 capture SRAM data pins over
  their slew limit (1.287 ns against 0.595 ns), from ECO diodes at SRAM inputs that started
  at the SRAM's origin, and 3 pins over 300 fF. The ECO now skips those inputs: its rerun on
  run 14's routed database (run14b in runs/14) passes slack (+0.270 ns, +0.098 ns), clocks
  and antennas, with no SRAM pin over, but leaves 5 slew pins 0.7% over (one net's loads)
  and 2 capacitance items, a driver at 303.9 fF and the `spi_miso` pad just above its 10 pF
  table end. DRC, LVS and the other groups were not run on that database;
- `runs/signoff.csv` still holds run 10's figures, to be renewed from the run that signs off;
- the full `make signoff` from a clean checkout has not been run on this state. By stage,
  runs 13 and 14 took 4 h 14 min at 8 threads up to the final GDS (synthesis to placement
  18 min, the tree 6 min, global routing 47 min, routing 1 h 36 min, the ECO, GDS and fill
  1 h 27 min), and run 14's sign-off 1 h 55 min with the decks beside the other groups, about
  6 h 10 min in all, over the 6 hours asked for;
- five mutants survive while both bars pass. Each was worked through from the RTL, and four
  were also run on a mutated copy: `walk_search_end` inverted (`rtl/search_unit.sv`) toggles
  an even number of times before it is read; bit 11 of `pass_interval` stuck at 0 cannot
  matter, since pass starts are always 512 cycles apart; `write_now` inverted
  (`rtl/tracking_loop.sv`) writes the same signal average, and only that field, one to three
  cycles late; the unreset FIFO synchronizer stage (`rtl/sync_bit.sv`) is flushed before the
  read side leaves reset; and `bist_read` inverted in a port-A collar (`rtl/mbist_collar.sv`)
  shows only with a memory fault on port A's read path alone, which the chip bench cannot
  plant from the pins. Two of them are killed by unit tests that the mutant check does not
  run: `make unit-infra` plants a port-A-only read fault (`+fault=4`), and `make
  unit-tracking` checks that each dump's loop results are written exactly once. None of the
  five changes what the pins show in a specified use;
- the stricter antenna deck of the kit (no diode credit), run by hand on run 10's GDS, gave
  no marker; it has not been seen to fail on a bad input, so it is not counted as a check.

## Building and testing

The test command is `.ci/run`, which installs what it uses and runs `make ci`: the model's
self-checks, the unit benches, `signoff run --only lock,design,bench,mutants,coverage`, the flow
through global placement, the floorplan check and `signoff run --early` on the placed
database. `make scan-sim`, `make reset-sim` and `make mbist-sim` run the netlist
simulations on the flow's latest database.

`make signoff` rebuilds the chip from a clean checkout to the final GDS (routing, the ECO
stage in up to two rounds, each extracted in a process of its own, seal ring and metal fill), runs `signoff run signoff/linden_rbb.toml` and then the
project's own checks on the final database: the floorplan check, `scripts/clock_report.tcl`
(insertion delay and skew), `scripts/spare_distance.py`, and the scan shift, four-state reset
and MBIST simulations. `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF at
the slow, typical and fast corners, netlists and the SDC of each mode) into `build/linden_rbb/views`; it
builds the GDS first, and `make views -o gds` writes them from the database already built.
Other targets: `make unit`, `make cases` (regenerates `tests/cases` from the model), `make
place`, `make check-floorplan`, `make route`, `make eco` (the ECO stage alone), `make gds`.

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
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | run table, run records and layout pictures |
