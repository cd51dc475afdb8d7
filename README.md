# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal: it captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 37,600 logic cells,
implemented flat as the single level `linden_rbb`.

![final routed chip after the ECO stage (run 10)](runs/final.png)

## Targets and results

Figures are from run 10 at commit `ea74946` (flow) and `f79b1cd` (metal fill), with the RTL
frozen at `6f0f708`, unless the source column names another run; `runs/index.rst` lists the
runs. The final database, after the ECO stage, has been signed off once in full in all three
modes (run 10): SIGNOFF FAIL. The chip is not signed off: `signoff/pending` lists each miss
with its figure and cause. The routing row was added after run 10 read the list, so that run
counts routing as a plain failure.

| target | limit | measured | source |
|---|---|---|---|
| core clock setup, slow corner, extracted, 5% OCV, 250 ps | 0 ns slack | -1.225 ns in func and mbist (32 endpoints, cloned clock-gate enables); -0.407 ns before the ECO | runs/10, runs/08 |
| hold, every mode and corner | 0 ns slack | pass | runs/10 |
| `spi_miso` output budget in `shift` | 0 ns slack | -0.859 ns | runs/10 |
| port-register skew in `shift` | 1.2 ns | 1.805 ns slow, 1.282 ns typical | runs/10 |
| pass time (`pass_cycles`) | at most 527 cycles | 512 | bench `workload` |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | 7 (12 by design at worst) | bench `workload` |
| logic cells | about 33,000 (sign-off bar 66,000) | 37,562 at 16 lanes | runs/01, `doc/specification.rst` |
| starting core utilization, square die | 52% | 51.3%, 2,510 um die, fixed at RTL freeze | `doc/specification.rst` |
| clock insertion delay, slow corner | 3.5 ns | 3.150 ns (extracted) | runs/10 |
| clock skew | 0.6 ns | 0.559 ns slow, 0.243 ns fast (extracted) | runs/10 |
| spare groups within reach of every flop | 300 um | 223.7 um | runs/10 |
| supply pads, signal layers, keep-outs, chains | plan | pass (`scripts/check_floorplan.py`) | runs/10 |
| mutants caught | 85% of 30, 70% of 20 | pass, 5 survivors listed below | runs/10 |
| coverage of lines / branches | 90% / 90% | pass (99.2% / 97.3% in run 03) | runs/10, CI |
| static IR drop | 1.6% at the workload's power | 0.708% on VDD, 0.550% on VSS at 69.2 mW | runs/10 |
| antennas (check_antennas) | clean | pass | runs/10 |
| routing rules on the final database | clean | 8,428 Metal2, 1,104 Metal3, 394 Metal4 minimum-area and 6 Metal2 spacing violations (patches lost in the ECO) | runs/10 |
| LVS | clean | pass (SRAMs and pads as the kit's black boxes) | runs/10 |
| DRC | clean | density passes; fails on the new fill (GatPoly end cap over Activ fill, filler spacing, filler off the 5 nm grid) and on the missing routing patches (minimum area on Metal2 to Metal4) | runs/10 |
| metal fill density | kit's minimums | GatPoly 18.7% (15%), lowest 800 um window 26.1% on Metal2 (25%), by the fill's own report | runs/10 |
| slew, capacitance, fanout | Liberty's limits | 50 slew pins and 14 capacitance pins over at the slow corner; fanout pass | runs/10 |

## What is closed and what is open

Closed: the specification and interface specification; the review of the plan
(`doc/design_review.rst`), every finding covered by a named test; the full RTL at 16 lanes,
frozen at `6f0f708` with the outline that it fixes (`doc/specification.rst`, RTL freeze); the
bit-accurate model and the bench's vectors; unit benches of every unit against the model;
the self-checking chip bench (eleven runs, all passing on the RTL), with mutants over both
bars and coverage over 90%, both in CI; the floorplan, pad ring, power grid and scan, held
by `scripts/check_floorplan.py`; the clock tree, global routing without overflow and detailed
routing without a violation before the ECO (runs/07); the ECO stage in locked rounds, after
which hold, antennas, the spares' supplies, IR drop, clock skew and fanout pass (runs/10);
metal fill that meets the density minimums by its own window report; one full `signoff run`
in all three modes on the final database, in which the bench, gate-level simulation,
equivalence, RTL match, crossings, structure, grid, IR drop, power, antennas and LVS pass
(runs/10); scan shift through all four chains, the four-state reset simulation and MBIST
(with and without a planted fault) on the final netlist; the hand-off views target `make
views`, which wrote every view from the final database in about two minutes (run 10).

Open, each with its figure in `signoff/pending` and runs/10:
- routing rules on the final database: the ECO extracted parasitics in its own session after
  each routed round, which drops the router's patches, and then wrote the database, so
  thousands of minimum-area patches are missing; a plain detailed route on it stops at
  DRT-1010 (a non-orthogonal Metal2 wire). The next ECO must extract from a written copy in
  a separate process;
- setup in func and mbist at the cloned clock-gate enables (-1.225 ns): the ECO's
  `repair_design`, which had only wire-load estimates on the routed database, built chains of
  the smallest buffer there; sizing five of them up gave +0.11 ns in the flow's timing;
- slew at the capture SRAMs' inputs and capacitance at a few repair buffers;
- `shift` mode: `spi_miso`'s output budget and the port-register skew of the test clock
  paths;
- `spi_miso`'s pad load, 10.25 pF against its table's 10 pF;
- DRC: the new metal fill passes the density minimums but breaks the GatPoly end cap over
  Activ fill (GFil.j), filler spacing (MxFil.b) and the 5 nm grid, since each free polygon
  got its own grid; and the missing routing patches give minimum-area markers;
- five mutants survive while both bars pass. Each was worked through from the RTL, and four
  were also run on a mutated copy: `walk_search_end` inverted (`rtl/search_unit.sv`) toggles an even number
  of times before it is read; bit 11 of `pass_interval` stuck at 0 cannot matter, since pass
  starts are always 512 cycles apart; `write_now` inverted (`rtl/tracking_loop.sv`) writes
  the same average a few cycles late; the unreset FIFO synchronizer stage
  (`rtl/sync_bit.sv`) is flushed before the read side leaves reset; and `bist_read`
  inverted in a port-A collar (`rtl/mbist_collar.sv`) shows only with a memory fault on
  port A alone, such as a stuck address bit, which the chip bench cannot plant from the
  pins. None of them changes what the pins show in a specified use;
- the stricter antenna deck of the kit (no diode credit), run by hand on the final GDS in
  89 minutes, gave no marker; it has not been seen to fail on a bad input, so it is not
  counted as a check.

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
