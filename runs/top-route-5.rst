top-route-5: top detailed route with an iteration limit, fill, extraction and GDS
================================================================================

``make top-final TOP_CORES=8 DETAILED_ROUTE_END_ITERATION=4`` with the views, abstract and GDS of run partition-route-3, on the global-route database of run top-route-3 (flow of commit d6e031d; the limit given on the command line only), 18:32 to 20:37. The limit ends the router after iterations 0 to 4, so that the database, its extraction and the GDS exist in the session; they are dirty.

.. code-block:: text

   iteration   violations   elapsed
   0           32,815       23:27
   1           13,849       33:29
   2           13,549       22:56
   3            5,801       19:14
   4            4,623
   finish report_worst_slack
   worst slack max -30.28
   tns max -286.93
   Design area 122268 um^2 83% utilization.

The router's figures repeat those of run top-route-4 iteration for iteration, at the same thread count. Its report (``5_route_drc.rpt``) lists 4,623 violations: 2,078 end-of-line keep-out, 1,141 shorts, 490 metal spacing, 476 end-of-line spacing, 332 cut spacing, 54 cut shorts, 51 rechecks and 1 corner spacing. 4,485 of them lie in the 100 x 100 um square at the die's centre (x 200 to 300 um, y 150 to 250 um), between the inner node banks, which the global-route map of run top-route-3 already showed as the hottest part; shorts there are between hold buffer nets and the miss unit's gated clock nets, among others.

The stock final report reads setup -30.3 ps (TNS -286.9 ps) on the flow's constraints; sign-off's figures are in the run's sign-off record.

Cause and next step
-------------------

The strip's centre holds the crossbar, the miss unit and most of the top's 19,891 hold cells, which pay for a register skew of 172.0 ps on the top's tree (run top-route-4). The next top run starts from the tree with the hold pass that leaves clock pins alone and with the tree's skew traced to its branch, and is judged at global route by the hold cell count and the centre's congestion.
