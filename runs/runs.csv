run,level,commit,stage reached,setup WNS ps (SS),setup TNS ps (SS),hold WNS ps (SS / FF),global route overflow,DRC count,cell area um2,placed cells,utilisation %
partition-place-1,rtu_partition,329a4cc,placement and repair (ideal clocks),-282.6,not recorded,not recorded,not run,not run,13587.9,106211,58.5
partition-place-2,rtu_partition,1990ad3,placement and repair (ideal clocks),-10.4,-216.7,-8.1 / -9.3,not run,not run,12577.8,93270,55.9
partition-route-1,rtu_partition,89b0c4b,clock tree and global route; detailed route stopped in its second iteration,-9.5 (global route),-90.8 (global route),0.0 after the tree,0,"21,815 router violations when stopped",not recorded,not recorded,not recorded
top-place-1,jodhpur_rtu,before 1990ad3,detailed placement (ideal clocks),-143.1,-951.6,13.1 / -5.8,not run,not run,6109.9,38910,87.0
top-place-2,jodhpur_rtu,aa85af8 RTL,placement (ideal clocks) and global route of the placed floorplan,16.7,0.0,13.5 / 0.5,"101,718 after 3 iterations (70.2 um strip)",not run,not recorded,39312,not recorded
top-place-3,jodhpur_rtu,aa85af8 RTL,placement (ideal clocks) and global route of the placed floorplan,36.7,0.0,13.1 / -16.6,"7,971 after 3 iterations (90.2 um strip)",not run,not recorded,39378,82.4
top-place-4,jodhpur_rtu,aa85af8 RTL,placement (ideal clocks) and global route of the placed floorplan,62.6,0.0,13.2 / -5.5,"3,094 after 3 iterations (90.2 um, tags moved)",not run,not recorded,39692,not recorded
top-place-5,jodhpur_rtu,aa85af8 RTL,placement (ideal clocks) and global route of the placed floorplan,75.7,0.0,12.9 / -5.4,"679 after 3 iterations, 8 after 15, 0 after 30 (96.1 um strip)",not run,not recorded,40054,81.1
top-place-6,jodhpur_rtu,aa85af8 RTL,placement (ideal clocks) and global route of the placed floorplan,44.5,0.0,12.8 / -6.4,"406 after 3 iterations, 9 after 15 (100.2 um strip)",not run,not recorded,40137,80.2
top-place-7,jodhpur_rtu,aa85af8 RTL,placement (ideal clocks) and global route of the placed floorplan,72.9,0.0,12.9 / -5.6,"1,693 after 3 iterations (96.1 um, inner banks flipped, rejected)",not run,not recorded,40017,not recorded
top-place-8,jodhpur_rtu,fb21cbc,placement (ideal clocks),50.7,0.0,12.7 / -5.5,not run,not run,6258.5,40048,81.1
top-cts-1,jodhpur_rtu,2e8c9c5,clock tree and global route after the tree (no detailed route),-11.8 (placement estimate),-21.9 (placement estimate),-18.4 after the tree,"217 at 204 edges after 25 iterations",not run,not recorded,not recorded,not recorded
partition-route-2,rtu_partition,d62108b,"routed, finished, GDS and views; whole sign-off run",-19.5 (sign-off),-853.1 (sign-off),-3.2 TT / -9.0 FF (sign-off),0,"0 router violations; sign-off DRC PASS",not recorded,not recorded,not recorded
top-route-1,jodhpur_rtu,d62108b,global route after the tree; detailed route stopped after its first pass,not recorded,not recorded,not recorded,0 after 6 iterations,"23,655 router violations after the first pass (stopped)",not recorded,not recorded,not recorded
top-place-9,jodhpur_rtu,d62108b,placement (ideal clocks) on the routed partition's views,37.8,0.0,12.8 / -5.6,not run,not run,6246.3,39936,81.1
top-cts-2,jodhpur_rtu,e0e4bb3,"clock tree, repair and own hold pass (continued to a 5 ps target)",-5.47 (placement estimates),not recorded,+7.06 / +4.93 (placement estimates),not run,not run,not recorded,not recorded,not recorded
top-route-2,jodhpur_rtu,e0e4bb3,"global route with its repair; detailed route not run",+0.7 (global route),0.0 (global route),+16.5 / -2.6 (global route),0,not run,not recorded,not recorded,not recorded
partition-eco-2,rtu_partition,e0e4bb3,"ECO at 10 ps hold margin: router stopped on DRT-1231 after 151 minutes, retry stopped",+0.1 (estimate after repair),0.0 (estimate),+18.1 / +10.0 (estimate),not run,"863 router violations when stopped",not recorded,not recorded,not recorded
partition-route-3,rtu_partition,06677b2,"rebuilt from sources; routed, finished and GDS; ECO stage stopped in its router (DRT-1231 twice); whole sign-off run on the routed database",-7.4 (sign-off),-18.1 (sign-off),"+7.6 (ECO report) / -5.3 (sign-off)",0,"0 router violations; sign-off DRC PASS",14570.6 (standard cells without fill and taps),"110,912 without fill and taps",not recorded
partition-eco-5,rtu_partition,f6062f0,"ECO stage at 5 ps hold margin with changed nets found by their pins; router stopped on DRT-1231 three times (about an hour each), fourth try stopped",-2.4 (estimate after repair),-2.4 (estimate),"+9.8 / +5.0 (estimate)",not run,not run,not recorded,"571 cells added",not recorded
top-cts-3,jodhpur_rtu,f6062f0,"placement on the routed partition's views; clock tree step stopped in hold repair (RSZ-0060 after 8,370 buffers)",+58.3 after placement; +1.1 after the tree (estimate),0.0,"+12.8 / -5.8 after placement; -109.0 FF after the tree's hold repair",not run,not run,6251.5,40005,81.1
top-cts-4,jodhpur_rtu,f6062f0 with the tree hook's hold left to the own pass,"clock tree, setup repair and own hold pass (12 rounds, 18,659 buffers)",+1.1 (placement estimates),not recorded,"+2.5 before legalisation (placement estimates)",not run,not run,not recorded,not recorded,not recorded
top-route-3,jodhpur_rtu,4fa44bb,"global route with its repair on run top-cts-4; detailed route not run",-21.7 (global route),not recorded,"+14.8 / +0.7 (global route)",0,not run,not recorded,not recorded,82 (design area report)
top-route-4,jodhpur_rtu,d6e031d,"detailed route on run top-route-3, stopped after ten iterations (2,688 router violations, about 10% fewer an iteration)",not recorded,not recorded,not recorded,0,"2,688 router violations at iteration 9",not recorded,not recorded,not recorded
partition-route-4,rtu_partition,c1441ec,"grid at 2.7 um, clock gate balance, repair at global route to 10 ps; stage failed in the incremental route after the repair (GRT-0232)",+6.2 (global route after setup repair),not recorded,"0.0 after the tree (own pass); not recorded at global route",0 before repair; GRT-0232 after,not run,not recorded,"109,345 instances after the tree",not recorded
partition-route-5,rtu_partition,c1441ec with the hold target at global route at 5 ps,"run partition-route-4's tree database; global route failed in the incremental route after the repair (GRT-0232)",+6.2 (global route after setup repair),not recorded,"+5.0 at global route before the failing route (own pass)",0 before repair; GRT-0232 after,not run,not recorded,not recorded,not recorded
top-route-5,jodhpur_rtu,d6e031d with DETAILED_ROUTE_END_ITERATION=4,"detailed route (five iterations), fill, extraction and GDS; whole sign-off run and flat timing",-30.3 (sign-off),-286.9 (stock final report),"-14.4 / -17.7 (sign-off)",0 (global route of top-route-3),"4,623 router violations",not recorded,not recorded,83 (design area report)
top-cts-5,jodhpur_rtu,a1d328a,"tree variants from run top-route-5's placement (register skew traced); the tree again with hold delay cells",not recorded,not recorded,"+5.0 at FF after the tree with 10,235 hold cells (18,659 before)",not run,not run,not recorded,not recorded,not recorded
top-route-6,jodhpur_rtu,a1d328a,"tree and global route with hold delay cells; the route after the repair at global route stopped on congestion (GRT-0116), no database",-33.5 (global route after setup repair),not recorded,"-11.6 after the hold pass (setup reserve)",0 before repair; GRT-0116 after,not run,not recorded,not recorded,not recorded
partition-eco-6,rtu_partition,6ae3a57 without the whole reroute,"ECO stage with a free site beside new cells; stopped by hand in the router's first iteration","-2.4 (estimates, before routing)",-2.4,"+9.8 / +5.0 (estimates)",not recorded,"1,458 router violations after iteration 0 (149 M1 spacing)",not recorded,not recorded,not recorded
top-route-7,jodhpur_rtu,94b48a7,"from the floorplan with the bank row spread: tree, global route, detailed route (seven iterations), fill, extraction and GDS; whole sign-off run and the own checks",-4.0 (sign-off),-4.0 (stock final report),"-8.4 / -18.5 (sign-off)",0 (first route and the route after the repair),"14 router violations",not recorded,"49,937 logic cells counted by the SLVT check",82 (design area report)
top-eco-1,jodhpur_rtu,eb5d52f,"ECO stage on run top-route-7; router stopped on DRT-1231 in its first attempt, second attempt stopped by hand","+1.7 (estimates, before routing)",0.0,"+11.5 / +5.0 (estimates)",not recorded,"742 router violations after iteration 1",not recorded,not recorded,not recorded
partition-eco-7,rtu_partition,bd77cfe,"ECO stage with clock gate balance, hold repair and a whole detailed route from the guides; views and two whole sign-off runs",-3.0 (sign-off),-3.1,"-10.1 / -8.9 (sign-off)",not recorded,0 router violations,14642 (sign-off),not recorded,not recorded
top-eco-2,jodhpur_rtu,0aa4241,"ECO stage: clock leaf buffers moved, scan controls free for the design repair, hold with a 20 ps target on the partitions' endpoints, whole detailed route from the guides; whole sign-off",-2.2 (sign-off),-2.2,"-17.6 / -59.4 (sign-off)",not recorded,0 router violations,not recorded,"52,400 logic cells counted by the SLVT check",not recorded
top-eco-3,jodhpur_rtu,0cef9cc,"second ECO round on run top-eco-2, timed on its extraction, incremental detailed route; whole sign-off",met (sign-off),0.0,"met / -1.6 (sign-off)",not recorded,0 router violations,not recorded,not recorded,not recorded
partition-eco-8,rtu_partition,0886f0d,"second ECO round on run partition-eco-7, timed on its extraction: slew fix at 290 ps, hold margin 8 ps, whole detailed route from the guides; views and one whole sign-off run",+4.5 (sign-off),0.0,"met / -3.1 (sign-off)",not recorded,"0 router violations; 1 M4 corner spacing at sign-off",14772 (sign-off),not recorded,not recorded
top-eco-4,jodhpur_rtu,52be857,"third top ECO round on run top-eco-3 with the views of run partition-eco-8: slew fix at 300 ps, hold margin 8 ps; stopped in detailed route when the machine was replaced","+1.9 (estimates, before routing)",not recorded,"+8.0 at FF (estimates)",not recorded,"648 router violations after iteration 2",not recorded,not recorded,not recorded
rebuild-1,rtu_partition,618c9ab,"make signoff from a clean checkout on a new machine: synthesis to route, finish and the first ECO round (whole route from the guides); stopped at the start of the second round","-19.0 (first ECO round, stage timing on its extraction; +15.0 routed before it)",-257.4,"+8.2 / 0.0 (stage timing)",0 (first route and the route after the repair),0 router violations (route and first ECO round),not recorded,"93,274 placed",55.9 (placed)
partition-eco-9,rtu_partition,d7e6fe6 (flow); f14cf68 (sign-off),"second ECO round on run rebuild-1's first, whole route from the guides, views and sign-off (SIGNOFF OPEN, 23 groups passing)",-24.6 (sign-off),-535.9,"met / met (sign-off; +5.0 / +4.4 stage timing)",not recorded,0 router violations; sign-off routing PASS,14803.4,not recorded,not recorded
top-cts-6,jodhpur_rtu,ac9ed94,"tree step with the clock gate balance by clock, then four tree settings from the same placement (placement estimates)",-55.3 after the stock tree (before repair),not recorded,"register skew 178.6 ps at SS with the stock tree, 125.2 ps with buffers every 30 um and at branch points",not run,not run,not recorded,not recorded,not recorded
top-route-8,jodhpur_rtu,89c8a65 (flow); d06325d (sign-off),"rebuilt from synthesis on the partition's first-round views: new tree settings and clock gate balance by clock, M8/M9 grid, first route to 0 violations, GDS; whole sign-off (SIGNOFF OPEN, 24 groups passing) and own checks; no ECO round",met (sign-off),0.0,"-11.7 / -25.8 (sign-off; 230 endpoints at FF)",0 (global route and the route after the repair),0 router violations; sign-off routing and DRC PASS,not recorded,not recorded,not recorded
partition-ir-1,rtu_partition,f0e4fe0,"study on the routed hand-off set: grids rebuilt by pdngen and solved by analyze_power_grid with sign-off's power table, global route of the tree database for each (no repair, no detailed route)",not run,not run,not run,0 for every grid (raw 1149 to 1643),not run,not recorded,not recorded,not recorded
top-route-9,jodhpur_rtu,90e76c7,"rebuilt from synthesis on the partition's hand-off views with the leaf cut, scan_mode design repair and block hold pass at global route; first route to 0 violations, GDS; sign-off of slack, electrical, clocks, ir, power, routing, levels, parasitics and corners (SIGNOFF PARTIAL)",+3.8 (sign-off),0.0,"met / -14.2 (sign-off; 41 endpoints at FF)",0 (global route and the route after the repair),0 router violations; sign-off routing PASS,not recorded,not recorded,not recorded
top-eco-5,jodhpur_rtu,874004f,"ECO stage in one incremental round on run top-route-9: first try stopped on ODB-1200 in the resizer's hold repair; second try repaired (2,464 cells) and routed incrementally, restarted once after DRT-1231, and ended with 974 router violations; stopped before its final report",+2.9 (stage timing on its own extraction),0.0,"+4.9 / -14.5 (stage timing on its own extraction)",not recorded,974 router violations,not recorded,not recorded,not recorded
top-ir-1,jodhpur_rtu,874004f,"study on the routed top of run top-route-9: analyze_power_grid with sign-off's power table and bump points, as sign-off counts and with the requirement's memory power",not run,not run,not run,not run,not run,not recorded,not recorded,not recorded
top-eco-6,jodhpur_rtu,60a3f01,"ECO round on run top-route-9 with a whole route from the guides (12 passes, 107.2 min), GDS; make signoff on the kept build: both whole sign-offs (partition SIGNOFF OPEN; top SIGNOFF FAIL on gatesim and record, open on ir, slack, clocks, electrical, levels), scan shift and own checks",+11.5 (sign-off),0.0,"met / -14.3 (sign-off; 4 endpoints at FF, -5.1 at TT)",not recorded,0 router violations; sign-off routing and DRC PASS,8327.2 (sign-off),not recorded,not recorded
top-cts-7,jodhpur_rtu,60a3f01,"study from run top-route-9's placement: tree step with the parent nets of cut leaves cut at 60 um, then the global route stage with its repair (scratch build, no detailed route)",-0.4 (global route stage),not recorded,"+14.8 / -1.1 (global route stage)",0,not run,not recorded,not recorded,not recorded
partition-ir-2,rtu_partition,60a3f01,"two tries from synthesis to global route in scratch builds: register file grid, pin channel straps, fanout limit 64 (first try also 2-pin macro clusters); both stopped at global route (GRT-0116 overflow 470; GRT-0232 after the repair); drop estimates on the tree database",-44.9 (tree step; second try),not recorded,not recorded,"470 (first try); 0 first route, GRT-0232 after the repair (second try)",not run,not recorded,"107,517 after the tree step (second try)",not recorded
partition-ir-3,rtu_partition,f50d6cd,"from synthesis to the global route stage in a scratch build: register file grid and fanout limit 64 only; first route and the route after the repair clean, no detailed route","+2.8 (global route stage; -106.2 at the tree step on estimates)",not recorded,"+14.1 / +3.8 (global route stage)",0 (first route and the route after the repair),not run,not recorded,not recorded,not recorded
rebuild-2a,rtu_partition,973b95f,"from synthesis with the register file grid, fanout limit 64 and a design-wide slew bound of 320 ps, 10 threads; the first global route stopped (GRT-0116)",-123.2 (tree step),not recorded,-10.9 (tree step's own hold pass),"928 (955,186 um)",not run,12637.9,93881,56.2
rebuild-2c,rtu_partition,973b95f,"as rebuild-2a at 8 threads with hold delay cells in the tree step's own pass (scratch build); the first global route stopped (GRT-0116)",not recorded,not recorded,not recorded,"260 (941,950 um)",not run,not recorded,not recorded,not recorded
rebuild-2b,rtu_partition,d4541fb,"from synthesis with the register file grid and fanout limit 64, 8 threads, to a routed GDS (8 passes, 109.2 min, 0 antenna); first route and the route after the global route repair clean; the ECO stage started",-10.6 (routed and extracted),-125.2 (routed and extracted),+9.4 / -2.8 (routed and extracted),"0 (717,962 um)",0 router violations,12642.1,94034,56.2
top-views-1,jodhpur_rtu,d18ae07,"scratch top placed on the placed partition's views of rebuild-2b: scan shift of the twenty chains and its fault case, the top's LEF and three Liberty views",not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,not recorded
rebuild-3p,rtu_partition,3498a85,"from synthesis, 8 threads, to a routed GDS (8 passes, 127.7 min, 32.5 GB, 0 antenna), every printed figure as in rebuild-2b; tree step views for the top; no ECO stage",-10.6 (routed and extracted; sign-off),-125.2 (sign-off: 0.1252 ns in all),"-2.8 at FF (routed and extracted; sign-off)","0 (717,962 um)",0 router violations,12642.1,94034,56.2
rebuild-3t,jodhpur_rtu,917032e,"from synthesis beside the partition on its tree step views (6 threads to the global route stage, 8 for the route), on the abstract that left the partitions' margins open; the first global route stage crashed in repair_timing (freed input delays) and passed when run again; no ECO stage",+2.5 (global route stage),not recorded,"+16.0 / +3.5 (global route stage)",0 (first route and after the repair),"route stopped in its fourth pass (4,587 after the third)",6271.7,40193,81.1
rebuild-4p,rtu_partition,0ed71d9,"from synthesis, 8 threads, to a routed GDS (8 passes, 93.8 min, 31.9 GB, 0 antenna), global route repair without a second reading of the constraints; whole sign-off on variant base (SIGNOFF FAIL on record only; open on size, ir, slack); tree step views for the top; no ECO stage",+1.1 (sign-off),0.0 (sign-off),"met / -2.9 (sign-off; 7 endpoints at FF)","0 (717,962 um)",0 router violations; sign-off DRC PASS,14406 (sign-off),94034,56.2
rebuild-4t,jodhpur_rtu,0ed71d9,"from synthesis on the partition's whole-die tree step views (6 threads to the global route stage, 12 for the route; 9 passes, 87.6 min, 20.8 GB, 0 antenna); whole sign-off on variant base (SIGNOFF FAIL on drc, clocks and record; open on ir, slack, electrical, levels); scan shift of the routed top; top views from the routed database; no ECO stage",met (sign-off),0.0 (sign-off),"met / -13.8 (sign-off; 235 endpoints at FF)","0 (822,084 um)","0 router violations; sign-off routing and LVS PASS, DRC FAIL (862 M4.W.3 markers inside the partitions)",8039.3 (sign-off),40193,81.1
drc-pins-1,jodhpur_rtu,4ef66ce,"DRC group alone on run rebuild-4's routed top with the register files' LEF named in the top's configuration (no change: 862 M4.W.3 markers); make check-pin-markers finds all 862 on the register files' M4 supply bars inside the partition copies",not run,not run,not run,not run,"862 M4.W.3 (sign-off DRC), all on register file pins",not recorded,not recorded,not recorded
partition-eco-10,rtu_partition,11e9f3e (flow); c1cf1f7 (sign-off),"ECO stage's one round (variant eco2) on run rebuild-4's routed partition at ten threads, whole route from the guides (6 passes, 84.5 min, 36.2 GB, 0 antenna), views; whole sign-off with --record (SIGNOFF OPEN on size and ir, 24 groups passing); scan shift",+14.1 (sign-off),0.0,"+17.5 / +2.9 (sign-off)",not recorded,0 router violations; sign-off DRC PASS,14513.1 (sign-off),not recorded,not recorded
top-eco-7,jodhpur_rtu,f63ab58 (flow); c1cf1f7 and ffadba1 (sign-off),"ECO round on run rebuild-4's routed top on run partition-eco-10's views at twelve threads, whole route from the guides (8 passes, 63.4 min, 22.9 GB, 0 antenna), views; whole sign-off with --record (SIGNOFF FAIL on slack and clocks, open on ir, drc, electrical, levels) and again with the pending rows renewed; scan shift of the twenty chains and own checks",+20.0 (sign-off),0.0,"+12.4 / +0.9 (sign-off)",not recorded,"0 router violations; sign-off DRC 862 M4.W.3 markers on register file pins (tool row)",8218.4 (sign-off),not recorded,not recorded
