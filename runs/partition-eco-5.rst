partition-eco-5: ECO stage on the routed partition, changed nets found by their pins
====================================================================================

``make partition-eco NUM_CORES=6`` on the routed database of run partition-route-3, with the hold margin raised from 3 to 5 ps and the stage's net selection rewritten (flow of commit f6062f0). The base variant's views were first written again from the routed ``6_final`` database, one corner a session (``scripts/write_views.tcl``, 1.5 minutes a corner), for the top.

Cause and fix
-------------

Run partition-eco-4 unrouted every net of each cell whose connections changed, so a flop that got a hold buffer on its scan input also lost its clock and scan enable wires (1,011 nets). The stage now compares the pins of every signal net before and after the repair and unroutes only nets whose pins changed, with every net of a cell that moved or was resized.

Figures
-------

.. code-block:: text

   eco before, slow: setup -7.4 ps (tns -20.5), hold 7.6 ps (tns 0.0)
   eco before, fast: setup 164.0 ps (tns 0.0), hold -5.3 ps (tns -67.7)
   eco repaired, changed nets estimated, slow: setup -2.4 ps (tns -2.4), hold 9.8 ps (tns 0.0)
   eco repaired, changed nets estimated, fast: setup 164.9 ps (tns 0.0), hold 5.0 ps (tns 0.0)
   eco: 571 cells added, 1 resized, 1 moved or resized, 0 removed
   eco: 571 of 1142 changed nets unrouted
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane/plane_enter_7\[22\]$_SDFF_PP1_/SE does not have access point
   eco: detailed route 1 took 60.8 minutes
   [ERROR DRT-1231] Pin u_control/buffer_entry\[690\]$_DFF_P_/SE does not have access point
   eco: detailed route 2 took 60.5 minutes
   [ERROR DRT-1231] Pin u_control/pending\[29\]$_SDFFE_PN0P_/SE does not have access point
   [ERROR DRT-1231] Pin u_control/g_slot\[31\].slot_index\[12\]$_DFF_P_/SI does not have access point
   eco: detailed route 3 took 54.7 minutes

The router held 35 GB. The fourth attempt was stopped, so there is again no ECO database.

Diagnosis
---------

Half as many nets went back to the router, but it stopped on the same first pin as in run partition-eco-4, the scan enable of ``plane_enter_7[22]`` in lane 0, although that net's wires were kept this time. The failure therefore does not come from which nets are unrouted; it follows the cells that the ECO adds next to those flops. Each attempt costs a whole router pass (about an hour at this size), and each finds one or two new pins. Next: padding round the new cells before legalisation, or moving the new cell beside a pin that has no access point, in place of unrouting its net.

Two further causes were read from this database, neither yet repaired:

- Port register skew: in a session of its own (slow corner, functional constraints, routed extraction), the clock gate ``u_control/g_buffer[3].u_gate.u_icg`` is clocked at 152.9 ps, against 218.6 to 218.9 ps for its seven siblings, because the tree hangs it on an early leaf (``clkbuf_leaf_4_core_clk``). Its 251 registers are therefore 50 to 70 ps before the port registers' mean, and its enable is the one setup path the ECO leaves (-2.4 ps). About 65 ps of delay at that gate's clock pin answers both.
- IR drop: sign-off's own current report of run partition-route-3 (``ir/VDD.current.csv``) shows that each 6.08 um register file is fed by two M5 straps of its macro grid (2.4 um pitch), with 11 V4 cuts each to its M4 rails and only three M5-M6 crossings each (M6 at 5.4 um over the register file row). The six V5 connections carry 1.0 to 1.66 mA each of the file's 5.6 mW. A finer M5 pitch over the register files and the half-pitch M6 straps carried down over their row would spread that current; not yet run.
