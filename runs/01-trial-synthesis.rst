Run 01: trial synthesis and the lane count
==========================================

The first synthesis of the complete RTL was made at the planned 32 lanes, with the flow's
own synthesis script (``make synth``, ABC area script, 8.333 ns). The plan sets
``CORRELATORS`` after this run, within 16 to 48, to bring the logic count nearest 33,000.
Logic cells leave out buffers, ties and pads (``scripts/count_cells.py``). The counts per unit
come from a second synthesis of the same RTL with ``SYNTH_HIERARCHICAL=1``, which keeps the
units apart and so gives about 10% more cells than the flat netlist
(``scripts/unit_cells.py`` on ``synth_stat.txt``).

=======================  ==============  ==============  =====================
unit                     32 lanes        16 lanes        plan's estimate
=======================  ==============  ==============  =====================
search and accumulate    18,549          12,400          12,000
tracking                 16,415          16,417          10,000
host                     5,605           5,605           3,900
frame and beam           3,997           3,997           3,000
capture ring             1,805           1,805           900
sample FIFO              552             552             400
MBIST sequencer          216             216             1,500 (with collars)
clocks, input, glue      50              50              1,300
total, hierarchical      47,189          41,042          33,000
total, flat              42,830          37,140
flops, flat              9,982           8,864           7,500
=======================  ==============  ==============  =====================

A lane costs about 355 cells in the flat netlist, against 230 in the plan. Tracking is 64%
over its estimate: its 4,246 flops hold, per channel, the two NCOs, six 24-bit accumulators,
the dump registers the loop unit reads, two integrators, the pending rates and the C/N0
averages, all of which the specification asks for.

Even at 16 lanes the flat count is 37,140, 13% above 33,000, and 16 is the lowest count the
requirements allow. ``CORRELATORS`` is therefore set to 16: 1,024 bins in 64 groups, so a
search takes twice the passes of the plan (a 16-block search at one Doppler bin takes 4.4
ms). The pass time, 512 cycles, does not depend on the lane count.

The standard-cell area of the flat netlist at 16 lanes is 772,800 um2 (0.68 mm2 in the
plan), which sets ``LOGIC_AREA_UM2`` for the outline.

Not run: timing of the synthesized netlist alone; the first timing figures come from
placement (run 02).
