top-place-9: top placed on the routed partition's views
=======================================================

``make top-place`` on the flow of commit d62108b, with six threads, with the partition known by the abstract and timing views written from its routed database (run partition-route-2). Synthesis, floorplan and placement ran again because the partition's views changed; the outline follows the abstract's size, which did not change.

.. code-block:: text

   cells 39936
   cells_without_buffers_ties_taps 31665
   scan_flops 9855
   slvt_pct 8.4
   utilisation_pct 81.1
   corner slow setup_wns_ps 37.8 setup_tns_ps 0.0 hold_wns_ps 12.8
   corner fast setup_wns_ps 365.4 setup_tns_ps 0.0 hold_wns_ps -5.6

Setup at SS is 12.9 ps lower than on the placement views of run top-place-8 (+50.7 ps), within the stage's target. This database is the start for the top's clock tree on the routed partition; the views carry the request credit count of the routed partition's netlist, which changes no timing arc.
