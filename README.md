# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal: it captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 37,600 logic cells,
implemented flat as the single level `linden_rbb`.

![placement at 16 lanes (run 02)](runs/placement.png)

## Targets and results

Figures are from commit `4fcd27d` and the runs that `runs/index.rst` lists with their own
commits. The chip has been taken through the clock tree and global routing, not yet through
detailed routing, and the full sign-off has not been run.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at placement (slow corner, 5% OCV, 250 ps) | 8.333 ns, worst slack no worse than -0.42 ns | +0.683 ns, no failing endpoint | runs/04 |
| setup after the tree and global routing, slow corner | 8.333 ns | +0.055 ns after repair | runs/06 |
| hold after global routing | 0 ns | -0.646 ns, repair not converged | runs/06 |
| pass time (`pass_cycles`) | at most 527 cycles | 512 | bench `workload` |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | 7 (12 by design at worst) | bench `workload` |
| logic cells | about 33,000 (sign-off bar 66,000) | 37,562 at 16 lanes | runs/01, runs/04 |
| starting core utilization, square die | 52% | 51.3%, 2,510 um die | runs/02 |
| clock insertion delay / skew, slow corner | 3.5 ns / 0.6 ns | 3.186 ns / 0.516 ns (placement parasitics) | runs/06 |
| spare groups within reach of every flop | 300 um | 221.1 um | runs/06 |
| mutants caught | 26 of 30, 14 of 20 | 26 to 27, 18 | runs/03 |
| coverage of lines / branches | 90% / 90% | 99.2% / 97.3% | CI |
| static IR drop | 1.6% at the workload's power | not run yet | |
| DRC, antenna, LVS | clean | not run yet | |

## What is closed and what is open

Closed: the specification and interface specification; the review of the plan
(`doc/design_review.rst`), every finding covered by a named test; the full RTL at 16 lanes
(the lane count that brought synthesis nearest its planned size); the bit-accurate model and
the bench's vectors; unit benches of every unit against the model; the self-checking chip
bench (eleven runs, all passing on the RTL), with mutants over both bars and coverage over
90%; the floorplan, pad ring, power grid and scan through placement, held by
`scripts/check_floorplan.py`; setup at placement within the period; crossings, structure,
equivalence and gate-level simulation on the placed netlist (runs/05); the netlist
simulations of scan shift, reset and MBIST on the placed netlist; the clock tree within its
insertion and skew limits and the spare groups within reach.

Open:
- hold repair after global routing, detailed routing, antennas on the routed wires, fill
  and the merged GDS with seal ring and metal fill;
- the full sign-off run (`make signoff`): timing with extracted parasitics in every mode and
  corner, the final netlist against the RTL, power and IR drop, DRC and LVS have not been
  run;
- the make target for the hand-off views (LEF, Liberty, netlist, SPEF);
- RTL freeze, which waits for the first full sign-off run.

The chip is not signed off. `signoff/pending` lists each item that a sign-off run has
failed, with its figure; it is empty because no run has yet reached those checks.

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
