# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal: it captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 37,000 logic cells,
implemented flat as the single level `linden_rbb`.

![placement](runs/placement.png)

## Targets and results

Figures are from commit `COMMIT`; each names the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 120 MHz (8.333 ns) | | |
| pass time (`pass_cycles`) | at most 527 cycles | | |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | | |
| logic cells | about 33,000 (sign-off bar 66,000) | 37,140 at 16 lanes | runs/01 |
| starting core utilization | 52%, square die | 51.3%, 2,510 um die | runs/02 |
| setup slack at placement, slow corner | no worse than -0.42 ns | | |
| clock insertion delay / skew | 3.5 ns / 0.6 ns | not built yet | |
| static IR drop | 1.6% at the workload's power | not run yet | |
| DRC, antenna, LVS | clean | not run yet | |

## What is closed and what is open

Closed: the specification and interface specification; the review of the plan
(`doc/design_review.rst`); the full RTL at 16 lanes; the bit-accurate model and the bench's
vectors; unit benches of every unit against the model; the floorplan, pad ring, power grid
and scan insertion through placement, held by `scripts/check_floorplan.py`.

Open: see `signoff/pending` for every item that sign-off has not passed, with its figure.
The chip is not signed off.

## Building and testing

The test command is `.ci/run`, which installs what it uses and runs `make ci`: the model's
self-checks, the unit benches, `signoff run --only lock,design,bench,mutants`, the flow
through global placement, the floorplan check and `signoff run --early` on the placed
database.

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
