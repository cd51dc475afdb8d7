# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal: it captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 37,600 logic cells,
implemented flat as the single level `linden_rbb`.

![placement](runs/placement.png)

## Targets and results

Measured figures come from the runs named, on the commits in `runs/index.rst`; the chip has
not been through the clock tree, routing or the full sign-off yet.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at placement (slow corner, OCV, 250 ps) | 8.333 ns, worst slack no worse than -0.42 ns | +0.683 ns, no failing endpoint | runs/04 |
| pass time (`pass_cycles`) | at most 527 cycles | 512 | bench `workload` |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | 7 (12 by design at worst) | bench `workload` |
| logic cells | about 33,000 (sign-off bar 66,000) | 37,562 at 16 lanes | runs/01, runs/04 |
| starting core utilization, square die | 52% | 51.3%, 2,510 um die | runs/02 |
| mutants caught | 26 of 30, 14 of 20 | 26 to 27, 18 | runs/03 |
| clock insertion delay / skew | 3.5 ns / 0.6 ns | not built yet | |
| static IR drop | 1.6% at the workload's power | not run yet | |
| DRC, antenna, LVS | clean | not run yet | |

## What is closed and what is open

Closed: the specification and interface specification; the review of the plan
(`doc/design_review.rst`), with every finding covered by a named test; the full RTL at 16
lanes (the lane count that brought synthesis nearest its planned size); the bit-accurate
model and the bench's vectors; unit benches of every unit against the model; the
self-checking chip bench (eleven runs, all passing on the RTL); mutants over both bars; the
floorplan, pad ring, power grid and scan insertion through placement, held by
`scripts/check_floorplan.py`; setup at placement within the period; the netlist
simulations of scan shift, reset and MBIST on the placed netlist.

Open: the clock tree, routing, fill and the merged GDS; the full sign-off (`make
signoff`), which has not been run, so gate-level simulation, equivalence, crossings, timing
with parasitics in every mode, IR drop, DRC and LVS are all unchecked; coverage, which
joins CI at RTL freeze; RTL freeze itself. The chip is not signed off. Items that a sign-off
run has failed stand in `signoff/pending` with their figures.

## Building and testing

The test command is `.ci/run`, which installs what it uses and runs `make ci`: the model's
self-checks, the unit benches, `signoff run --only lock,design,bench,mutants,coverage`, the flow
through global placement, the floorplan check and `signoff run --early` on the placed
database. `make scan-sim`, `make reset-sim` and `make mbist-sim` run the netlist
simulations on the flow's latest database.

`make signoff` rebuilds the chip from a clean checkout and runs the whole sign-off. Other
targets: `make unit`, `make cases` (regenerates `tests/cases` from the model), `make place`,
`make check-floorplan`.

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
