partition-ir-2: the register file grid, pin channel straps and a fanout limit, to global route
=============================================================================================

Two tries from synthesis to the global route stage in scratch builds outside the repository, four threads, flow of commit 60a3f01 with these changes: the register file grid of run partition-ir-1 (one macro grid a file cell, three 0.216 um M5 strap pairs centred on it); one M5 strap pair of the core grid in the channel beside each file's clock pin edge, over the full core height; ``set_max_fanout 64`` in the partition's functional and shift constraints; in the first try also ``-macro_clustering_size 2`` in the tree step's arguments. The second try kept the first's placement and built the tree with the stock arguments. No detailed route.

Drop is estimated as sign-off counts it: each instance's power at the virus run from sign-off's activity, TT libraries, the global route's parasitics, the locked ``macro_mw`` added to each file, PDNSim on the database's grid. The method gives 8.17 and 7.44 mV on the base's global route database, where sign-off read 8.16 and 7.43 mV on the routed partition.

First try
---------

.. code-block:: text

   [INFO RSZ-0035] ... 95 fanout violations repaired in global placement; largest net degree at global route 65 (111 in the base)
   tree step: setup -80.4 ps on 4,324 endpoints (base -20.3 ps on 15); 8,005 hold buffers from the stock repair (base 2,560)
   [ERROR GRT-0116] Global routing finished with congestion.   overflow 470 after 30 iterations

Two-pin macro clusters raised the tree's insertion delay by about 25 ps and tripled the stock hold repair; its cells filled the north-west corner under the shader-side pins (1,405 hold buffers there, 949 in the base), where the overflow lay.

Second try
----------

.. code-block:: text

   tree step: setup -44.950 ps on 64 endpoints; 4,455 hold buffers from the stock repair; own hold pass 2,994
   first route: Total 2922989 984250 33.67% 0 / 0 / 0, 748,623 um
   setup repair: WNS -9.796 ps (17 endpoints); own hold pass 2,517 cells
   [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 4%
   [ERROR GRT-0232] Routing congestion too high.

The first route was clean, and the route after the repair stopped on congestion after about 35 minutes: 115 gcells at x 0 to 21 um, y 129 to 133 um, with hold repair nets 404 of the 2,151 net entries there. The two channel strap pairs beside ray store files 0 and 1 (x about 10.0 and 12.3 um) run through that corner, which placement filled to 84% (71% in the base). The tree step's figures are not like for like with the base, whose tree was built before the clock gate balance changed (45 buffers against 12).

Drop on the tree database (global route with congestion allowed):

=========================================================  ========  ============  ================
test                                                       overflow  worst VDD     worst VSS
=========================================================  ========  ============  ================
no move                                                    106       4.38 mV       4.37 mV
clock buffers of BUFx12f and up beside the strap pairs     215       3.82 mV       3.82 mV
the six register file leaf buffers centred under a pair    103       3.04 mV       3.17 mV
=========================================================  ========  ============  ================

The register file leaf buffers draw 32 to 57 uW each, the largest currents of any standard cell, and centred under a pair they read 2.44 to 2.80 mV. What stays over the partition's 2.8 mV is clock buffers between strap pairs (``clk_9`` at 29 uW, pushed beside a centred leaf by legalisation; two BUFx24 side by side at 20 and 33 uW). Flops at the core's east edge read 2.67 mV in every test.

Result
------

The register file grid is sound (files from 8.17 to 1.77 mV, run partition-ir-1) and the fanout limit did what it was meant to. The pin channel straps cost the pin corner its routing, and no buffer move reached 2.8 mV. None of it is in the flow. Not run: the global route's repair to the end, detailed route, and every check after it.
