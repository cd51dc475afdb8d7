# Linden-RBB

Linden-RBB is the baseband of a BeiDou RDSS two-way terminal: it captures 4-bit I/Q samples
from an RF front-end, searches a frozen half millisecond of them for the outbound signal over
1,024 code-phase bins and a range of Doppler bins, tracks six beams on the live stream,
recovers the outbound frames of the strongest beam and hands them to a host over SPI. It is
one chip in IHP SG13G2 at 120 MHz with 49 pads, eight SRAMs and about 37,400 logic cells,
implemented flat as the single level `linden_rbb`.

![final routed chip of release 1.0 (run 15; run 16 gave the same figures), drawn by scripts/layout_image.py](runs/final.png)

## Release 1.0

The chip is signed off. `signoff` is the project's sign-off command, and the release run gave
SIGNOFF PASS with `--release` (30 checks passed, every figure of the record equal, the
locked limits compared).
Release 1.0 is the commit tagged `release-1.0`. Run 16 (`runs/16-release.rst`) rebuilt the
chip from a clean checkout of `3ce4216` with one command, `make signoff
SIGNOFF_FLAGS="--release"`, which ended with exit status 0 after 4 h 49 min at 8 threads:
3 h 55 min to the final GDS, 45 min of sign-off and 10 min of the project's own checks. The
release commit differs from `3ce4216` only in records, documents and the strict antenna
check (`make antenna-strict`, which passed on run 16's GDS). `make views -o gds` wrote the
hand-off views from run 16's database. CI passed on `3ce4216` and on the release commit.

## Targets and results

Every figure is from run 15 at commit `a5883de`: the sign-off of its final database
(`--record` run) unless a project script is named. Run 16 at `3ce4216`, the release run,
gave each of them again (`runs/16-release.rst`).

| target | limit | measured | source |
|---|---|---|---|
| core clock setup, slow corner, extracted, 5% OCV, 250 ps | 0 ns slack | +0.383 ns, every mode | sign-off `slack` |
| hold, every mode and corner | 0 ns slack | +0.098 ns | sign-off `slack` |
| port budgets (sample bus, SPI, events, scan) | 0 ns slack | worst +4.443 ns (`spi_cs_n` recovery) | sign-off `slack`, `scripts/pin_timing.py` |
| port-register skew in `shift` | 1.2 ns | 0.641 ns slow | sign-off `clocks` |
| pass time (`pass_cycles`) | at most 527 cycles | 512 | bench `workload` in sign-off |
| tracking latency (`track_latency_cycles`) | at most 12 cycles | 7 (12 by design at worst) | bench `workload` in sign-off |
| logic cells | about 33,000 (sign-off bar 66,000) | 37,440 at 16 lanes (47,310 cells with buffers and ties) | sign-off `size` |
| starting core utilization, square die | 52% | 51.7%, 2,510 um die, fixed at RTL freeze | `scripts/check_floorplan.py` |
| clock insertion delay, slow corner | 3.5 ns | 3.102 ns (extracted, maximum RC) | `scripts/clock_report.tcl` |
| clock skew | 0.6 ns | 0.533 ns slow, 0.304 ns fast; clock slew 110.5 ps typical (150 ps) | `scripts/clock_report.tcl`, sign-off `clocks` |
| spare groups within reach of every flop | 300 um | 221.0 um | `scripts/spare_distance.py` |
| supply pads, signal layers, keep-outs, chains | plan | pass | `scripts/check_floorplan.py` |
| mutants caught | 85% of 30, 70% of 20 | 90% and 90%, 5 survivors listed below | sign-off `mutants` |
| coverage of lines / branches | 90% / 90% | 99.2% / 97.3% | sign-off `coverage` |
| static IR drop | 1.6% at the workload's power | 0.708% VDD, 0.556% VSS at 70.2 mW | sign-off `ir` |
| slew, capacitance, fanout | Liberty's limits | no pin over at any corner | sign-off `electrical` |
| antennas, routing rules | clean | pass | sign-off `antenna`, `routing` |
| DRC | clean | pass with the kit's main rules and density (645 Pad.fR markers inside the kit's pad cells are not counted; the extra rules passed on run 14's GDS) | sign-off `drc` |
| LVS | clean | pass (SRAMs and the kit's pad cells as black boxes) | sign-off `lvs` |
| scan shift, four-state reset, MBIST on the final netlist | pass | pass: chains of 2,322, 2,322, 2,322 and 2,321 flops; MBIST done after 20,502 cycles | `make scan-sim reset-sim mbist-sim` |
| full rebuild from a clean checkout | 6 h | 4 h 49 min, sign-off and own checks included | run 16 |

## What is closed and what is open

Closed: the specification and interface specification, with the scan test program and the
9.74 pF board load on `spi_miso`; the review of the plan and of the sign-off runs
(`doc/design_review.rst`, F1 to F9), every finding covered by a named test or run; the full
RTL at 16 lanes, frozen at `6f0f708` and changed once since, for the dump gate's enable
(`doc/specification.rst`, RTL freeze); the bit-accurate model and the bench's vectors; unit
benches of every unit against the model; the self-checking chip bench (eleven runs, all
passing on the RTL and on the netlist), with mutants over both bars and coverage over 90%;
the floorplan, pad ring, power grid and scan; the clock tree, with the SPI test mux fed from
the tap; setup, hold, slew and capacitance at every mode and corner on the final database,
through an ECO that sizes on the extraction, buffers drivers that have no stronger drive and
makes room for its cells; antennas, routing rules, static IR drop, DRC and LVS; the
project's clock, spare, floorplan and netlist checks; the hand-off views and the integration
notes; a rebuild from a clean checkout with `make signoff` to SIGNOFF PASS with `--release` in
4 h 49 min (run 16); antennas without diode credit on the final GDS (`make antenna-strict`).

Open items and known weaknesses:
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
- the ECO's 5% margin does not cover a net that its own round routes again. In run 15 one
  register output read 280.8 fF before the first round and 309 fF after it, and the second
  round sized it. The stage stops after two rounds, so a miss left by the second would reach
  sign-off;
- sign-off runs the kit's main DRC rules and its density rules. The extra rules are left out,
  as the release bars do at this size; they passed on run 14's GDS and were not run on runs
  15 and 16;
- two rebuilds at 8 threads are not always identical after global routing: runs 14 and 16
  repaired antennas after their first detailed route and run 15 did not (1 h 33 min against
  1 h 1 min). The final figures were the same in runs 15 and 16;
- the strict antenna check (`make antenna-strict`, 1 h 9 min) is not part of `make signoff`
  and was run by hand on run 16's GDS.

## Building and testing

The test command is `.ci/run`, which installs what it uses and runs `make ci`: the model's
self-checks, the unit benches, the strict antenna check's two cases (`make antenna-cases`), `signoff run --only lock,design,bench,mutants,coverage`, the flow
through global placement, the floorplan check and `signoff run --early` on the placed
database. `make scan-sim`, `make reset-sim` and `make mbist-sim` run the netlist
simulations on the flow's latest database.

`make signoff` rebuilds the chip from a clean checkout to the final GDS (routing, the ECO
stage in up to two rounds, each extracted in a process of its own, seal ring and metal fill),
runs `signoff run signoff/linden_rbb.toml $(SIGNOFF_FLAGS)` and then the project's own checks
on the final database: the floorplan check, `scripts/clock_report.tcl`
(insertion delay and skew), `scripts/spare_distance.py`, and the scan shift, four-state reset
and MBIST simulations. `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF at
the slow, typical and fast corners, netlists and the SDC of each mode) into `build/linden_rbb/views`; it
builds the GDS first, and `make views -o gds` writes them from the database already built.
`scripts/pin_timing.py` turns a sign-off run's timing tables into the pin timing tables of
the integration notes. Other targets: `make unit`, `make cases` (regenerates `tests/cases` from the model), `make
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
