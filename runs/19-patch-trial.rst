Run 19: the patch stage tried on run 17's routed database
=========================================================

Before release 1.0's archive existed, we tried the patch stage of release 1.1 on run 17's
routed database from before its ECO (``base/6_final.def``), which has the same cells, spare
groups, chains and names as the final one, with the new RTL synthesised beside it. This run
is a trial of the method, not a sign-off: that database still misses hold by 0.476 ns and
setup by 0.271 ns, as every routed database of the flow does before the ECO.

The patch itself took 15 s, and routing its nets with every other net held took 4 min:

.. code-block:: text

   Scan: chain 3 takes spare_4_7_flop0 spare_4_7_flop1 between
     u_core.u_frame.u_bank0.read_data\[6\]$_DFF_P_ and u_core.u_frame.u_bank0.read_data\[9\]$_DFF_P_,
     2321 to 2323 flops
   Patch: 33 nets changed
   Patch route: 55545 nets held, 33 to route on Metal2-Metal5
   Patch route: 33 nets in 234.4 s, peak memory 2428 MB, 0 DRC violations, 0 antenna nets, 0 unrouted
   compare_wires: PASS, only listed nets changed

A full sign-off run of the trial (``-j 6``, 56 min) passed ``equiv`` against the new RTL's
synthesis, ``rtl``, ``bench``, ``mutants``, ``coverage``, ``antenna``, ``routing``, ``lvs``
and ``drc`` with the kit's main rules, and failed what the missing ECO leaves open (slack,
clock slew, electrical and the record). Two faults of the stage showed up and were fixed
before the release run:

=====================================  =============================================  ============================================
seen in the trial                      cause                                          fix
=====================================  =============================================  ============================================
``frozen`` could not run: unknown      the start was the archived DEF, read with      the stage reads the DEF once with the
cell ``bondpad_70x70``                 sign-off's LEFs, which lack the bond pad       flow's LEFs and writes ``start.odb``, which
                                                                                      ``[frozen]`` now takes as its start
``electrical``: fanout 9 on            the patch's nand2 for ``restart`` and          the nand2 takes ``frame_enable`` through a
``frame_enable``'s register            ``frame_enable`` was a ninth load              spare inverter from the inverted copy that
(limit 8)                                                                             one of the eight loads already makes
=====================================  =============================================  ============================================

A second trial with both fixes routed 34 nets in 134 s with no DRC or antenna violation,
and the wire comparison passed again. With ``netlist`` kept as well, ``frozen`` then showed
only the three release 1.0 cells that the patch rewires besides its spares (the irq
register's D pin, the read multiplexer ``_66612_`` and the scan input of
``u_core.u_frame.u_bank0.read_data[9]``), which the configuration now names.

An attempt with the router's ``-no_pin_access`` stopped at DRT-0218 (a guide not connected
to the design) on the same database, because a database read from DEF holds no access
points. The stage therefore lets the router find access points
for the cells it routes to.
