# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal: it captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 37,600 logic cells,
implemented flat as the single level `linden_rbb`.

![final routed chip after the ECO stage (run 12)](runs/final.png)

## Targets and results

The chip is not signed off. Figures are from run 12, a rebuild from synthesis: the flow at
commit `0987e60` to the routed database, the ECO stage and the GDS at `b39051a`, with the RTL
as changed at `0987e60` (the specification's RTL freeze section), unless the source column
names another run; `runs/index.rst` lists the runs. Run 12's final database was signed off in
part: every class but DRC, LVS, mutants and coverage (the last two passed in CI on the same
RTL). DRC and LVS were not run on it in the time left, since the kit's DRC decks alone take
about two hours; the new metal fill was checked with DRC on run 10's layout instead.
`signoff/pending` lists each open item with its figure and cause. CI (`.ci/run` in a clean
clone) passed on `e209b22` in 15 min 48 s; the commits after it change the README only.

| target | limit | measured | source |
|---|---|---|---|
| core clock setup, slow corner, extracted, 5% OCV, 250 ps | 0 ns slack | -1.143 ns in func and mbist (25 endpoints, weak drivers on long routed nets); -0.801 ns before the ECO; the dump gate's -1.225 ns of run 10 is closed | runs/12 |
| hold, every mode and corner | 0 ns slack | -0.117 ns slow, -0.068 ns fast, at the capture SRAM inputs (one ECO round) | runs/12 |
| `spi_miso` output budget in `shift` | 0 ns slack | masked by the test program (no path; driver off) | runs/12 |
| port-register skew in `shift` | 1.2 ns | pass | runs/12 |
| pass time (`pass_cycles`) | at most 527 cycles | 512 | bench `workload`, runs/12 |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | 7 (12 by design at worst) | bench `workload`, runs/12 |
| logic cells | about 33,000 (sign-off bar 66,000) | 37,562 at 16 lanes (47,337 cells with buffers and ties, run 12) | runs/01, runs/12 |
| starting core utilization, square die | 52% | 51.7%, 2,510 um die, fixed at RTL freeze | `scripts/check_floorplan.py`, runs/12 |
| clock insertion delay, slow corner | 3.5 ns | 3.343 ns (extracted) | runs/12 |
| clock skew | 0.6 ns | 0.747 ns slow, 0.381 ns fast (extracted, the project's script); sign-off's clock checks pass | runs/12 |
| spare groups within reach of every flop | 300 um | 219.4 um | runs/12 |
| supply pads, signal layers, keep-outs, chains | plan | fails chains:0 (a rising-edge flop ahead of the falling-edge ones), the rest passes | runs/12 |
| mutants caught | 85% of 30, 70% of 20 | pass, 5 survivors listed below | CI on `3de1fcf` |
| coverage of lines / branches | 90% / 90% | pass | CI on `3de1fcf` |
| static IR drop | 1.6% at the workload's power | 0.712% at 69.4 mW | runs/12 |
| antennas | clean | pass | runs/12 |
| routing rules on the final database | clean | pass (9,932 violations in run 10) | runs/11, runs/12 |
| LVS | clean | not run on run 12; pass on run 10 | runs/10 |
| DRC | clean | not run on run 12. The new fill on run 10's layout: no fill marker, density passes; that layout's own missing routing patches remain | runs/12 |
| metal fill density | kit's minimums | GatPoly 22.9% (15%), lowest 800 um window 27.2% on Metal2 (25%), by the fill's own report on run 10's layout | runs/12 |
| slew, capacitance, fanout | Liberty's limits | 15 slew and 15 capacitance pins over at the slow corner (3 slew pins at the typical and fast ones); fanout passes | runs/12 |
| scan shift, four-state reset, MBIST on the final netlist | pass | pass | runs/12 |

## What is closed and what is open

Closed: the specification and interface specification, with the scan test program and the
9.75 pF board load on `spi_miso`; the review of the plan and of run 10's sign-off
(`doc/design_review.rst`, F1 to F3), every finding covered by a named test or run; the full
RTL at 16 lanes, frozen at `6f0f708` and changed once since, for the dump gate's enable
(`doc/specification.rst`, RTL freeze); the bit-accurate model and the bench's vectors; unit
benches of every unit against the model; the self-checking chip bench (eleven runs, all
passing on the RTL), with mutants over both bars and coverage over 90%, both in CI; the
floorplan, pad ring, power grid and scan; the clock tree; the dump gate's setup miss of run
10; the shift mode's output budget and port-register skew; the `spi_miso` pad load; the ECO
stage's lost routing patches (run 11) and its repairs on wire-load models (no EST-0027 since);
a metal fill on die-anchored grids in four minutes instead of 32; on run 12's final database,
sign-off's clocks, antenna, equivalence, crossings, grid, power, parasitics, corners,
structure, macros, placement, constraints and bench checks, and scan shift through all four
chains, the four-state reset simulation and MBIST on the final netlist (runs/12); the hand-off
views target `make views -o gds`, which wrote every view from run 12's final database in 2 min
41 s (Liberty at the slow and fast corners only; the typical view is not written yet).

Open, each with its figure and cause in `signoff/pending` and runs/12:
- setup in func and mbist (-1.143 ns after the ECO, -0.801 ns before it): weak cells on long
  routed nets (an `sg13g2_nand3_1` into 201 fF, `sg13g2_buf_1` fanout buffers into 246 fF)
  that every repair stage judged on estimates. The next ECO needs a sizing step judged on the
  extraction;
- hold (-0.117 ns) at the capture SRAM inputs after one ECO round; the committed stage runs two;
- slew and capacitance, 15 pins each at the slow corner;
- clock skew by the project's script, 0.747 ns at the slow corner after the ECO's clock slew
  buffers;
- chain 0 of run 12 has a rising-edge flop ahead of the falling-edge ones (the floorplan
  check fails it; the scan shift simulation passes). `scan_stitch.tcl` is fixed at `3de1fcf`,
  not yet rebuilt;
- DRC and LVS were not run on run 12's GDS. The new fill passed the kit's decks on run 10's
  layout, apart from that layout's missing routing patches;
- the full `make signoff` would take about 7 hours at this state, against the 6 hours asked;
  detailed routing and its antenna repairs are most of it (runs/12);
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
and MBIST simulations. `make views` writes the hand-off views (GDS, LEF, Liberty at the slow
and fast corners, netlists, SPEF and the SDC of each mode) into `build/linden_rbb/views`; it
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
