partition-eco-2: ECO stage on the routed partition
==================================================

``make partition-eco NUM_CORES=8`` on the routed database of run partition-route-2 (``base/6_final.odb`` with its extraction read for both corners), in the flow variant ``eco``. The stage applies the functional patch (``flow/rtu_partition/eco_patch.tcl``), repairs the design and timing on the extraction, legalises only new and resized cells, removes the wires of every changed net and routes them again.

Before the patch
----------------

.. code-block:: text

   eco before, slow: setup -19.5 ps (tns -853.1), hold 0.1 ps (tns 0.0)
   eco before, fast: setup 182.2 ps (tns 0.0), hold -9.0 ps (tns -489.8)
   eco before: 125 setup and 254 hold endpoints fail
   eco patch: request_credits[1] resets to 1 from net13474
   eco patch: scan_out[0] buffered  (and [1], [2], [3])

The figures before the patch equal sign-off's on the same database (setup -19.5 ps at SS, hold -9.0 ps at FF), so the stage reads the constraints as sign-off does.

Attempt at the flow's hold margin
---------------------------------

The first attempt used the flow's hold margin of 10 ps. Setup was repaired by sizing alone (49 cells resized, one cloned, 13 pin swaps, WNS +0.1 ps), ``repair_design`` found nothing to mend on the extraction, and hold repair brought every fast-corner endpoint to the margin. 4,354 endpoints were short of it, so the change was large:

.. code-block:: text

   eco repaired, changed nets estimated, slow: setup 0.1 ps (tns 0.0), hold 18.1 ps (tns 0.0)
   eco repaired, changed nets estimated, fast: setup 183.4 ps (tns 0.0), hold 10.0 ps (tns 0.0)
   eco: 4950 cells added, 44 resized, 1 removed
   eco: 10338 of 15289 changed nets unrouted

.. list-table::
   :header-rows: 1

   * - router pass
     - violations after it
     - elapsed
   * - pin access
     -
     - 12 min
   * - first pass
     - 11,118
     - 49 min
   * - optimisation 1
     - 1,182
     - 60 min
   * - optimisation 2
     - 863 when stopped
     - 23 min

.. code-block:: text

   [ERROR DRT-1231] Pin u_control/g_slot\[13\].slot_index\[28\]$_DFF_P_/SI does not have access point
   eco: detailed route 1 took 151.3 minutes
   eco: 1 nets without pin access unrouted: net23318

The stage removed that net's wires and started the router again as written, from its first pass. That second route was stopped: at the same speed it would have taken another two and a half hours, and it held 35 GB, which left no room for the top's detailed route beside it. Peak memory of the router was 36.3 GB.

Fix
---

The ECO's hold margin is now 3 ps (``ECO_HOLD_MARGIN`` in ``flow/eco.mk``), which covers the 254 endpoints that fail and a few picoseconds of flat timing, with far fewer cells and nets to route. At that margin repair added 945 cells (2,099 nets to route), with setup +0.1 ps and hold +3.0 ps on estimates; its detailed route had about 1,190 violations left in its second optimisation pass when the session ended, so it has no routed result.
