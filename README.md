# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal: it captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 37,600 logic cells,
implemented flat as the single level `linden_rbb`.

![routed chip, before the ECO stage (run 07)](runs/route.png)

## Targets and results

Figures are from commits `0dbc434` and `63f517c` (the RTL frozen at `6f0f708`) and the runs
that `runs/index.rst` lists. The chip has been routed clean and signed off once in full on the
routed database before its ECO stage (run 08); the database after the ECO, which is the final
one, has had a partial sign-off (run 09). Where the two differ, both are given as before /
after the ECO. The chip is not signed off: `signoff/pending` lists each miss with its figure.

| target | limit | measured | source |
|---|---|---|---|
| core clock setup, slow corner, extracted, 5% OCV, 250 ps | 0 ns slack | -0.407 / -0.512 ns in func, -0.407 / -1.692 ns in mbist | runs/08, runs/09 |
| hold, every mode and corner | 0 ns slack | -0.066 / -0.768 ns | runs/08, runs/09 |
| `spi_miso` output budget in `shift` | 0 ns slack | -0.611 / -0.919 ns | runs/08, runs/09 |
| pass time (`pass_cycles`) | at most 527 cycles | 512 | bench `workload` |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | 7 (12 by design at worst) | bench `workload` |
| logic cells | about 33,000 (sign-off bar 66,000) | 37,562 at 16 lanes | runs/01, `doc/specification.rst` |
| starting core utilization, square die | 52% | 51.3%, 2,510 um die, fixed at RTL freeze | `doc/specification.rst` |
| clock insertion delay, slow corner | 3.5 ns | 2.993 / 3.051 ns (extracted) | runs/08, runs/09 |
| clock skew, slow corner | 0.6 ns | 0.648 / 0.497 ns (extracted) | runs/08, runs/09 |
| spare groups within reach of every flop | 300 um | 223.7 um | runs/08 |
| supply pads, signal layers, keep-outs, chains | plan | pass (`scripts/check_floorplan.py`) | runs/08 |
| mutants caught | 85% of 30, 70% of 20 | pass, 5 survivors listed below | runs/08 |
| coverage of lines / branches | 90% / 90% | pass (99.2% / 97.3% in run 03) | runs/08, CI |
| static IR drop | 1.6% at the workload's power | could not run / 0.709% on VDD, 0.550% on VSS at 69.3 mW | runs/08, runs/09 |
| detailed route, antennas (check_antennas) | clean | clean / one net at a ratio of 210 (limit 200) | runs/08, runs/09 |
| LVS | clean | pass (SRAMs and pads as the kit's black boxes) | runs/08 |
| DRC | clean | only density fails (GatPoly 14.3% of 15%, seven 800 um windows under 25% on Metal2 to Metal4) | runs/08 |
| slew, capacitance, fanout | Liberty's limits | 93 / 122 slew pins, 25 / 30 capacitance pins and 5 fanout pins over | runs/08, runs/09 |

## What is closed and what is open

Closed: the specification and interface specification; the review of the plan
(`doc/design_review.rst`), every finding covered by a named test; the full RTL at 16 lanes,
frozen at `6f0f708` with the outline that it fixes (`doc/specification.rst`, RTL freeze); the
bit-accurate model and the bench's vectors; unit benches of every unit against the model;
the self-checking chip bench (eleven runs, all passing on the RTL), with mutants over both
bars and coverage over 90%, both in CI; the floorplan, pad ring, power grid and scan, held
by `scripts/check_floorplan.py`; the clock tree, global routing without overflow, hold
repair after it and detailed routing without a violation (runs/07); a full `signoff run` in
all three modes on the routed database, in which the bench, gate-level simulation,
equivalence, RTL match, crossings, structure, routing, antennas, power and LVS pass (runs/08);
scan shift through all four chains, the four-state reset simulation and MBIST on the routed
netlist; the hand-off views target `make views`, which wrote every view from the final
database in 93 s (run 09).

Open, each with its figure in `signoff/pending` and runs/08 and 09:
- the ECO stage on the routed database: it fixed the spares' supplies (grid and IR drop now
  pass) and the clock skew, but its reroute of 2,685 nets made hold (-0.768 ns at the capture
  SRAMs' port-A inputs), setup in `mbist` (-1.692 ns) and slew worse; DRC, LVS and the logic
  checks have not been run on its database;
- setup at the cloned clock-gate enables and capture paths, hold, slew, capacitance and
  fanout;
- `shift` mode: `spi_miso`'s output budget and the port-register skew of the test clock
  paths;
- `spi_miso`'s pad load, 10.24 pF against its table's 10 pF;
- one antenna net after the ECO;
- five mutants survive while both bars pass. Each was worked through from the RTL, and four
  were also run on a mutated copy: `walk_search_end` inverted (`rtl/search_unit.sv`) toggles an even number
  of times before it is read; bit 11 of `pass_interval` stuck at 0 cannot matter, since pass
  starts are always 512 cycles apart; `write_now` inverted (`rtl/tracking_loop.sv`) writes
  the same average a few cycles late; the unreset FIFO synchronizer stage
  (`rtl/sync_bit.sv`) is flushed before the read side leaves reset; and `bist_read`
  inverted in a port-A collar (`rtl/mbist_collar.sv`) shows only with a memory fault on
  port A alone, such as a stuck address bit, which the chip bench cannot plant from the
  pins. None of them changes what the pins show in a specified use;
- metal fill: GatPoly and the 800 um windows over the logic miss the density deck's
  minimums, the only DRC failures; the recommended pad-exit rule (Pad.fR), which the check
  does not count, also marks every bond pad's joint with its pad cell;
- the stricter antenna deck of the kit, which has not been run.

## Building and testing

The test command is `.ci/run`, which installs what it uses and runs `make ci`: the model's
self-checks, the unit benches, `signoff run --only lock,design,bench,mutants,coverage`, the flow
through global placement, the floorplan check and `signoff run --early` on the placed
database. `make scan-sim`, `make reset-sim` and `make mbist-sim` run the netlist
simulations on the flow's latest database.

`make signoff` rebuilds the chip from a clean checkout to the final GDS (routing, the ECO
stage, seal ring and metal fill), runs `signoff run signoff/linden_rbb.toml` and then the
project's own checks on the final database: the floorplan check, `scripts/clock_report.tcl`
(insertion delay and skew), `scripts/spare_distance.py`, and the scan shift, four-state reset
and MBIST simulations. `make views` writes the hand-off views (GDS, LEF, Liberty at the slow
and fast corners, netlists, SPEF and the SDC of each mode) into `build/linden_rbb/views`.
Other targets: `make unit`, `make cases` (regenerates `tests/cases` from the model), `make
place`, `make check-floorplan`, `make route`, `make gds`.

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
