Run 02: first placement at 16 lanes
===================================

The chip at ``CORRELATORS`` = 16 was taken through synthesis, floorplan, grid, scan
insertion and detailed placement (``3_5_place_dp.odb``) with 8 threads, and timed at the slow
corner in the functional mode with placement parasitics (``scripts/placed_timing.tcl``, 250
ps setup uncertainty, 5% OCV, ideal clocks). The outline came from 861,017 um2 of SRAMs and
772,800 um2 of synthesized logic at 52%: a 2,510 um die with a 1,784.16 um core. The placed
design area is 1,775,110 um2, 56% of the core. ``check_floorplan`` passed every item.

The first timing report showed three kinds of failure. Two were in the constraints:

- ``spi_cs_n`` into the core clock's chip-select synchronizer was bounded by the 8.333 ns
  crossing rule, which also counts the port's 20 ns budget (-13.53 ns). It now has its own
  bound, the budget plus a core period.
- Scan hops between the sample and SPI trees, and from ``scan_in`` to the chain heads, were
  timed as functional paths (-2.64 ns, -1.94 ns, -5.19 ns). In the functional modes they
  carry nothing, since ``scan_en`` is 0; they now keep the shift bound of 30 ns
  (``scan_in``) or a core period (between the two trees).

The third is real: every failing core-clock endpoint is in the tracking unit or the register
read.

.. code-block:: text

   Startpoint: u_core.u_tracking.slot_select[1]$_DFF_P_
   Endpoint: u_core.u_tracking.g_channel[4].u_channel.chips[0]$_DFF_P_
     8    0.156    0.409    0.448    2.031 v place24274/X (sg13g2_buf_2)
     4    0.081    2.126    1.957    5.274 ^ _46474_/Y (sg13g2_nor4_1)
                                     9.099   data arrival time
                                    -1.116   slack (VIOLATED)

=================================  ============  ==========  ==========
path group                         endpoints     worst (ns)  after SDC
=================================  ============  ==========  ==========
clk_core, tracking code generator  210           -1.116      -1.116
clk_core, tracking loop unit       64            -1.116      -1.116
clk_core, register read            1             -0.584      -0.584
smp_clk, scan hops                 1             -1.941      +24.015
spi_sck, scan hops                 1             -2.642      +9.215
path delay (chip select, scan in)  2             -13.533     +3.287
=================================  ============  ==========  ==========

The slot select register fans out to about 480 loads a bit through 2 ns of buffers, and the
code carry then runs through the generator step in the same cycle; the loop unit's operand
select feeds a 32-bit ripple adder. The search, now 16 lanes, meets 8.333 ns everywhere.
The RTL of the tracking unit and the register read is being changed for run 03, as the plan
asks: long paths are fixed in the RTL, not in the flow. The hold figure (-0.51 ns) is before
the clock tree and hold repair and is not judged here.
