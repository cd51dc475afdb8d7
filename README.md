# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal: it captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 37,600 logic cells,
implemented flat as the single level `linden_rbb`.

![final routed chip after the ECO stage (run 12)](runs/final.png)

## Targets and results

The chip is not signed off. Figures are from run 13 (`runs/13-rc-corners.rst`), a rebuild
from synthesis at commit `013a993` to the routed database, whose routed database before the
ECO was signed off in part (slack, electrical, clocks, antenna), and from the trial of the new
ECO stage on run 12's routed database in the same run. Where the source column names run 12
or an earlier run, the figure was not measured again. `runs/index.rst` lists the runs and
`signoff/pending` each open item with its figure and cause. CI (`.ci/run` in a clean clone,
empty HOME) passed on `ff7b596` in 15 min 24 s; the commits after it change records and
documents and the ECO stage, which CI does not run.

| target | limit | measured | source |
|---|---|---|---|
| core clock setup, slow corner, extracted, 5% OCV, 250 ps | 0 ns slack | +0.146 ns after the ECO trial on run 12's routed database (was -0.801 ns); -1.043 ns at one endpoint on run 13's routed database before its ECO | runs/13 |
| hold, every mode and corner | 0 ns slack | -0.121 ns slow, -0.075 ns fast after the ECO trial; -0.781 ns before the ECO (21 endpoints, capture SRAM inputs) | runs/13 |
| port-register skew in `shift` | 1.2 ns | 1.729 ns at the slow corner: chain 0's head register is on the SPI tree | runs/13 |
| `spi_miso` output budget in `shift` | 0 ns slack | masked by the test program (no path; driver off) | runs/12 |
| pass time (`pass_cycles`) | at most 527 cycles | 512 | bench `workload`, runs/12 |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | 7 (12 by design at worst) | bench `workload`, runs/12 |
| logic cells | about 33,000 (sign-off bar 66,000) | 37,562 at 16 lanes (47,337 cells with buffers and ties) | runs/01, runs/12 |
| starting core utilization, square die | 52% | 51.7%, 2,510 um die, fixed at RTL freeze | `scripts/check_floorplan.py`, runs/13 |
| clock insertion delay, slow corner | 3.5 ns | 3.013 ns before the ECO (extracted, maximum RC) | runs/13 |
| clock skew | 0.6 ns | 0.647 ns slow, 0.280 ns fast before the ECO (the project's script); sign-off's clock checks pass after the ECO trial | runs/13 |
| spare groups within reach of every flop | 300 um | 220.5 um | runs/13 |
| supply pads, signal layers, keep-outs, chains | plan | pass, chain 0 included | runs/13 |
| mutants caught | 85% of 30, 70% of 20 | pass, 5 survivors listed below | CI on `3de1fcf` |
| coverage of lines / branches | 90% / 90% | pass | CI on `3de1fcf` |
| static IR drop | 1.6% at the workload's power | 0.712% at 69.4 mW | runs/12 |
| antennas | clean | 1 net over (a rotation clock gate's enable, ratio 320 against 200) before the ECO | runs/13 |
| routing rules on the final database | clean | pass | runs/11, runs/12 |
| LVS | clean | not run since run 10 (pass there) | runs/10 |
| DRC | clean | not run on run 12 or 13. The new fill on run 10's layout: no fill marker, density passes; that layout's own missing routing patches remain | runs/12 |
| metal fill density | kit's minimums | GatPoly 22.9% (15%), lowest 800 um window 27.2% on Metal2 (25%), by the fill's own report on run 10's layout | runs/12 |
| slew, capacitance, fanout | Liberty's limits | 2 slew and 3 capacitance pins over at the slow corner after the ECO trial (15 each in run 12); 67 and 6 before the ECO; fanout passes | runs/13 |
| scan shift, four-state reset, MBIST on the final netlist | pass | pass on run 12's final netlist | runs/12 |

## What is closed and what is open

Closed: the specification and interface specification, with the scan test program and the
9.75 pF board load on `spi_miso`; the review of the plan and of the sign-off runs
(`doc/design_review.rst`, F1 to F6), every finding covered by a named test or run; the full
RTL at 16 lanes, frozen at `6f0f708` and changed once since, for the dump gate's enable
(`doc/specification.rst`, RTL freeze); the bit-accurate model and the bench's vectors; unit
benches of every unit against the model; the self-checking chip bench (eleven runs, all
passing on the RTL), with mutants over both bars and coverage over 90%, both in CI; the
floorplan, pad ring, power grid and scan; the clock tree; the dump gate's setup miss of run
10; the `spi_miso` pad load; the ECO stage's lost routing patches (run 11); a metal fill on
die-anchored grids; the gap between the flow's timing and sign-off's, which was the RC corner
(`doc/specification.rst`, Timing closure): the flow's timing of run 12's routed chip now equals
sign-off's to the picosecond, and the ECO's sizing on the extraction took it from -0.801 to
+0.146 ns in one round; the hand-off views target `make views`, now with Liberty and SPEF at
the slow, typical and fast corners, one session per corner (all thirteen files from run 12's
final database in 2 min 21 s).

Open, each with its figure and cause in `signoff/pending` and runs/13:
- run 13 has no final database. Its ECO round reached hold +0.100 ns and setup +0.102 ns on
  the extraction in its edit step, then failed the placement check after the fillers (one
  overlap), 1 h 43 min in, before writing its database. A second run named the overlap, a
  diode of the stage's own that its legalization held in place; the fix is not yet run;
- hold at the capture SRAM inputs: one ECO round on extracted timing left -0.121 ns in the
  trial, since the clock slew step's new nets had no wires in the timing; the ECO now gives
  them wire loads and a 0.1 ns margin, and its committed default runs two rounds;
- slew and capacitance, 2 and 3 pins after the ECO trial, and the register-file clock gates'
  enables before it (3.5 ns edges through `sg13g2_buf_1` chains from placement);
- the shift port skew, 1.729 ns: chain 0 begins, as specified, with the SPI port's
  falling-edge flops, and the tree builder drives the SPI clock mux from a leaf of the core
  tree, so in shift that tree arrives a full core-tree depth late. The next build must feed
  the mux from the branch above the leaves;
- one antenna net that the route stage's repair could not mend; the ECO now puts a diode
  beside each pin left over;
- clock skew by the project's script (0.647 ns before the ECO);
- DRC and LVS were not run on run 12's or run 13's GDS;
- the full `make signoff` takes more than 6 hours: run 13's route stage took 2 h 41 min, 80
  minutes of it in antenna repairs;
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
