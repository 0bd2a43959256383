top-cts-7: the leaf cut's load on its parent nets, judged at the tree step and global route
==========================================================================================

A study from the placed top of run top-route-9 (its ``3_place.odb``, on the views of run partition-eco-9), in a scratch build outside the repository, three threads. The tree step (``make top-cts``) was first run as it stands and gave a ``4_cts.odb`` identical to the one of run top-route-9, then with the change below; the best candidate then went through the global route stage with its repair. No detailed route, no sign-off.

Cause
-----

Run top-route-9 failed sign-off's port register skew at 70.7 ps against 55.6 at SS (19 of 698 port registers). The leaf cut of ``flow/common/clock_leaves.tcl`` hangs each copy of a cut leaf buffer, and each leaf buffer that it moves, on the net of the leaf's parent. One such net, driven by the tree builder's long-wire buffer ``wire12110``, then reached 11 leaf buffers over 83 x 58 um, three of them copies, and the far leaf's registers (``u_dispatch.ray_count[1]`` and its neighbours) came 70 ps after the mean.

Change
------

After the leaf cut, each net that feeds a cut or moved leaf buffer and whose loads span more than 60 um is cut in the same way one level up. The group nearest the net's buffer stays on it, and the buffer stays where the tree builder put it, since its input wire was balanced there. Each other group gets a copy of the buffer at its centre, on the same input net, so every register keeps its buffer depth from the root. The grouping and the copy are shared with the leaf cut.

.. code-block:: text

   clock leaves: 23 of 840 leaf nets split, 27 leaf buffer copies, 4 leaf buffers moved to their registers
   clock branches: 8 of 23 nets that feed cut or moved leaves split, 8 buffer copies

Figures
-------

Port register spread is the largest distance of a port register's clock arrival from the mean of the 698 port registers of ``core_clk``, latency taken midway between early and late as sign-off takes it, by a scratch script; the limit is 55.6 ps.

.. code-block:: text

   measure slow core_clk: 7741 registers, insertion min 750.5 mean 799.6 max 866.8 ps; port registers 698,
     worst 49.1 ps from the mean (u_dispatch.g_ray_entry[0].stored[13]$_DFF_P_/CLK at 750.5), 0 over 55.6 (5_grt_slow.spef)
   measure slow clock slew: 46.0 ps at u_dispatch.g_ray_entry[0].stored[13]$_DFF_P_/CLK, 0 of 9891 pins over 60
   grt repair, slow: setup -0.4 ps, hold 14.8 ps
   grt repair, fast: setup 283.2 ps, hold -1.1 ps
   grt repair: 1 setup and 1 hold endpoints fail

=========================================================  =====================  =====================
                                                           as built               with the change
=========================================================  =====================  =====================
port register spread, SS / TT / FF, placement estimates    71.6 / 64.4 / 61.3 ps  47.0 / 39.4 / 35.8 ps
port registers over 55.6 ps, SS, placement estimates       25                     0
port register spread, SS / TT / FF, global route           84.8 / 76.5 / 73.3 ps  49.1 / 38.4 / 31.8 ps
clock slew at TT, placement / global route                 29.2 / 42.4 ps         29.2 / 42.9 ps
``core_clk`` insertion at SS, placement, min / mean / max  718.0 / 764.2 / 842.1  718.0 / 760.2 / 807.2
tree step hold cells                                       9,965                  9,661
clock gate balance buffers                                 37                     29
global route stage hold cells (own pass, block pass)       3,221, 3,981           4,219, 3,481
global route stage, SS setup / hold                        +1.4 / +6.6 ps         -0.4 / +14.8 ps
global route stage, FF hold                                -20.1 ps (7)           -1.1 ps (1)
=========================================================  =====================  =====================

The "as built" column at the global route stage is run top-route-9's log on the same tree database. A cut at 30 um gave 51.6 ps at SS on placement estimates (21 copies), and a cut of every net that feeds a leaf at 60 um 44.6 ps (10 of 171 nets), with more of the tree changed. A copy of the parent buffer for each leaf copy reached only 55.3 ps.

Before the global route stage's repair, hold on the global route's parasitics read worse with the change (-53.9 ps at FF on 1,920 endpoints, against -34.0 ps on 1,427), on the result return's queue registers behind the partitions' outputs; the arc from ``wire12108`` to ``delaybuf_29``, on a net the change did not cut, rose from 56.3 to 76.8 ps at the same load, and the figure moved by a factor of two between two nearly equal databases. The stage's repair took both to the table's figures.

Not run: detailed route, extraction and sign-off of the changed tree, the port register spread on the repaired global route database, and the 0.4 ps setup miss at SS. The change is in ``flow/common/clock_leaves.tcl`` and ``flow/jodhpur_rtu/post_cts.tcl`` for the top's next build.
