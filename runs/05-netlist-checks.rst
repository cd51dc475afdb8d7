Run 05: sign-off checks on the placed netlist
=============================================

Before the clock tree, the sign-off checks that need only a netlist were run on the
synthesized netlist and the globally placed database of a clean CI build (RTL of commit
6f0f708, scan stitched), with a copy of ``signoff/linden_rbb.toml`` pointed at those files.

==========  ==============  ========================================================
check       result          notes
==========  ==============  ========================================================
size        pass            47,493 cells in the synthesized netlist
structure   pass            no latch, loop, constant output or undriven net
crossings   pass, 18 items  first run: 381 unlisted in func, 175 in mbist; the
                            list now gives each a scheme and reason
equiv       pass, 6 items   compared with scan_en and test_mode at 0
gatesim     pass, 22 items  all eleven bench runs on both netlists, from random
                            starts and from all ones
==========  ==============  ========================================================

.. code-block:: text

   FAIL  crossings    2 of 4 items passed, 18 s
           fail unlisted/func: 381 crossings with no [[crossing]] entry: rst_n
           (asynchronous) to u_core.u_clocks.u_core_reset.stage[1] (clk_core), ...
   PASS  crossings    18 of 18 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 32 s
   PASS  gatesim      22 of 22 items passed, 159 s

The crossings marked other or static (the SPI enable, the core reset in the SPI shift
logic, the MBIST command, the collars' error flags, the sample pins and event outputs in
MBIST) rest on their written reasons; sign-off prints them as not verified. Not run here:
``rtl`` (the final netlist against the RTL), which needs the final database.
