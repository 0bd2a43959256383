top-route-4: top detailed route on run top-route-3's global route (stopped after ten iterations)
=============================================================================================

``make top-final TOP_CORES=8`` with the views, GDS and abstract of run partition-route-3, on the global-route database of run top-route-3 (flow of commit d6e031d), 15:47 to 18:30.

.. code-block:: text

   iteration   violations   elapsed
   0           32,815       22:13
   1           13,849       30:25
   2           13,549       22:14
   3            5,801       18:48
   4            4,623       11:45
   5            3,967       12:34
   6            3,485        9:40
   7            3,327        8:51
   8            2,963
   9            2,688
   memory 15.7 GB, peak 19.1 GB

After iteration 2 the breakdown was spread over M2 to M4 (eolKeepOut 2,424 on M2, 1,236 on M3 and 1,894 on M4; shorts 1,005, 680 and 645; cut spacing on V3 and V4, 383 and 407). From iteration 5 on, each iteration removed about 10% of what was left in about 9 minutes, which would not have reached zero in the session, and the router writes nothing before it ends. It was stopped, and the route was run again with an iteration limit (run top-route-5).

Cause read
----------

The top's own cells are half hold buffers: 19,891 cells named by the hold passes, whose chains end on 3,012 scan inputs and 2,044 data pins of top flops, about three cells a pin, and on tag RAM write data. On the tree database, in a session of its own at SS on placement estimates, the top's ``core_clk`` registers read 683.0 to 854.9 ps of insertion, a skew of 172.0 ps (``make clock-report-top-slow``), which is what the scan inputs' hold buffers pay for. The own hold pass also took the clock pins of the four partitions and of one tag RAM as data pins and put three or four buffers in front of each; that is fixed in ``flow/common/hold_fix.tcl`` (commit c1441ec) and not yet in any top database. The skew itself was not traced to a branch of the tree.
