top-cts-5: the top's register skew traced, tree settings tried, and hold repaired with delay cells
===================================================================================================

Read on the tree database of run top-route-5 (flow of commit d6e031d) in a session of its own at SS, placement estimates with clock wires on M5, then three tree variants from the same placement (``make do-cts`` in flow variants of their own, three threads each), then the top's tree again with the hold pass that picks a delay cell by shortfall (``make top-groute TOP_CORES=6``, the start of run top-route-6).

Skew
----

The arrival at each of the 7,741 register clock pins on ``core_clk``:

.. code-block:: text

   run top-route-5 tree   regs 7741 min 615.1 p1 617.1 p50 676.8 p99 731.5 max 734.5 (ps)
   -balance_levels         regs 7741 min 621.3 p1 623.4 p50 676.8 p99 731.5 max 734.5
   -balance_levels, -distance_between_buffers 40, clusters of 12 within 30 um
                           regs 7741 min 612.0 p1 614.5 p50 673.9 p99 728.9 max 732.2

The registers are reached through a chain of fifteen delay buffers (about 24 ps each) that the tree builder puts between the root and the register tree, to meet the partitions' clock pins at the latency of their views. Below it, the late leaves (up to 120 ps after the earliest) hang off long third-level nets that a single buffer drives to fifteen leaf buffers across 100 um of the strip's east half, and the miss unit's eight waiting gates sit on late branches. Neither tree setting moved the spread, so it is not the cause to attack first.

Hold cells
----------

The hold cells of run top-route-5's tree, grouped by the pin that they end on and the cell that launches into them: 8,037 on scan inputs fed by the previous scan flop, 3,811 on data pins behind a buffer, 1,067 on data pins fed by a partition, the rest on data pins behind logic. Of the scan inputs fed directly by a scan flop, 1,556 have a clock skew between -20 and +20 ps and still took 3,504 buffers: the 8 ps hold uncertainty, the 5 ps target and the scan flop's hold time need about 30 ps of delay, and the pass put one BUFx2 (about 12 ps at FF) in front of each short pin per round, so most pins took two to four buffers and nets.

Fix
---

``hold_fix`` now takes, for a pin short by at least 26, 20 or 14 ps at FF and with enough setup slack, the kit's hold cell HB4xp67, HB3xp67 or HB2xp67 (about 31, 23 and 17 ps at FF and 1 fF) in place of the buffer (``HOLD_DELAY_CELLS`` in the top's configuration). The platform's ``*xp*`` pattern keeps them out of synthesis only; ``insert_buffer`` takes them.

.. code-block:: text

   run top-route-5 tree   hold fix: round 1, 7535 buffers ... round 12, 2 buffers   18,659 hold cells
   this run               hold fix: round 1, 7530 buffers (HB4xp67 2512, HB3xp67 689, HB2xp67 832, BUFx2 3497)
                          hold fix: round 2, 2238 buffers
                          hold fix: round 3, 453 buffers
                          hold fix: round 4, 14 buffers                              10,235 hold cells

The same endpoints are repaired with 45% fewer cells and nets, in four rounds rather than twelve. The tree step took 10 minutes.
