# Jodhpur-RTU

Jodhpur-RTU is the BVH ray traversal unit of a phone GPU's shader core, built in ASAP7 for a core clock of 900 MHz at the slow corner (SS, 0.63 V, 100 C). It walks a compressed four-wide bounding volume hierarchy: every child stores one pair of split planes on one axis, quantized to 8 bits, and a child test clips the parent's entry and exit interval along that axis in a 24-bit reduced floating-point format rounded outward, so that no child hit by the exact test is missed. Leaves leave the unit as candidate records for the shader core, which returns a shrinking t_max. The unit is placed eight times on the chip.

The design has two levels. The top, `jodhpur_rtu`, holds dispatch, the configuration decoder, the node cache (four 64x256 data banks with 64x28 tags), a 4x4 crossbar of 256-bit node words, the miss unit with eight MSHRs, the AXI4 fill manager on the fabric clock, and result return. The hardened partition, `rtu_partition`, is placed four times; each holds 32 ray slots, the ray store (five 32x46 register files), the stack (four 128x64 register files), node setup, four child-test lanes, the hit sort and ray control.

![The top placed: four partitions mirrored round the 96 um strip, the node banks in the strip and the tag RAMs beyond them](doc/images/jodhpur_rtu_placed.png)

The picture is the top after placement (run top-place-5), drawn by `scripts/layout_image.tcl` at 0.5 um per pixel; the power grid covers most of it. Its global-route congestion map after the clock tree, on the views of run partition-route-3 and with no overflow (run top-route-7, before the repair at global route), is `doc/images/jodhpur_rtu_congestion.png`, and the routed top after its ECO stage, the hand-off set (run top-eco-6, 0.5 um per pixel; the M8 and M9 straps cover most of it), is `doc/images/jodhpur_rtu_routed.png`. The placed partition (run partition-place-2, pins along the north edge, register files in mirrored pairs along the south edge) is `doc/images/rtu_partition_placed.png`, and the routed partition of the rebuild on this machine, before its ECO stage (run rebuild-2, 0.2 um per pixel), is `doc/images/rtu_partition_routed.png`.

## Targets and results

Figures come from the runs named, recorded in `runs/` (table `runs/runs.csv`) with the commit of each. Bench, coverage and mutant figures are from `signoff run --only lock,design,bench,coverage` and `--only mutants` at both levels on commit 06677b2's RTL and bench; the top's bench, coverage and mutants gave the same figures again on commit afb80d3's bench (`runs/excerpts/top_mutants_afb80d3.txt`) and on commit a580619's, where both levels' bench and coverage pass and the partition's draw keeps the same eight survivors, and the partition's whole sign-off of run partition-eco-9 passed its bench, coverage and mutants again. The partition's routed figures come from one whole `signoff run signoff/rtu_partition.toml -j 6 --record` (on commit f14cf68) on the second round of its ECO stage as rebuilt on this machine, run partition-eco-9 (variant `eco2`, flow of commit d7e6fe6, the hand-off set), whose figures `runs/signoff.csv` holds; it ends SIGNOFF OPEN with size, ir, slack and electrical open and 23 groups passing (result lines in `runs/excerpts/signoff_rtu_partition_eco9.txt`). The top was rebuilt from synthesis on that hand-off set to a routed GDS (run top-route-9, variant `base`, flow of commit 90e76c7), and its ECO stage's round, with a whole route from the guides, made the top's hand-off set (run top-eco-6, variant `eco`, flow of commit 60a3f01). Then `make signoff SIGNOFF_CORES=8` on that build folder, where every stage was up to date, wrote the partition's views again and ran the whole sign-off of both levels: the partition's gave the figures of run partition-eco-9 again (SIGNOFF OPEN, 24 groups passing; `runs/excerpts/signoff_rtu_partition_top_eco_6.txt`), and the top's ended SIGNOFF FAIL on its gate-level runs and its record, open on ir, slack, clocks, electrical and levels, with 23 groups passing (`runs/excerpts/signoff_jodhpur_rtu_top_eco_6.txt`). The target stopped there, so the scan shift and the own checks were run by hand with its arguments (`runs/excerpts/checks_top_eco_6.txt`); the target now runs them whatever the sign-off gives. The top's figures in `runs/signoff.csv` were renewed from this build with `--record`. The gate-level runs failed on a check of the bench that a random start of the reset registers can arm too early; with that check corrected in the ray control's RTL (a change of the bench's checks only), the top's gate-level runs of the same netlist pass, 24 of 24. The IR studies of runs partition-ir-1 and top-ir-1 are the project's own analyses, not sign-off's. The machine was then replaced again with an empty build folder, twice, so the databases of runs partition-eco-9 and top-eco-6 are gone and their figures stand in the run records; both levels are being rebuilt from synthesis (runs rebuild-2 to rebuild-4). Run rebuild-4 (flow of commit 0ed71d9) routed both levels before their ECO stages; its figures come from a whole sign-off of each level on that build, the partition's with `-D variant=base` and the top's with `-D top_variant=base` on the partition's tree step views and routed GDS (result lines in `runs/excerpts/signoff_rtu_partition_rebuild4_base.txt` and `runs/excerpts/signoff_jodhpur_rtu_rebuild4_base.txt`). Nothing is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.111 ns | partition: rebuilt from synthesis and routed before its ECO stage, met at every corner (+1.1 ps at SS; rebuild-4, sign-off); setup WNS -10.4 ps after placement; -48.0 ps at global route before its repair and -19.0 ps after it (functional mode, one clock gate enable class); -7.4 ps routed and extracted (5 endpoints, register file write data), -3.0 ps after the ECO stage (2 endpoints, the same class), met at every corner after its second round (+4.5 ps at SS); rebuilt on this machine, -24.6 ps at SS after the second round (35 register file write mask endpoints, TNS -535.9 ps), whose whole route cost 30 ps against the repair's estimates | rebuild-4 (sign-off), partition-place-2, partition-route-3, partition-eco-7, partition-eco-8 (sign-off), partition-eco-9 (sign-off) |
| | | top: rebuilt from synthesis on the partition's tree step views and routed before its ECO stage, met at every corner (rebuild-4, sign-off); after the ECO stage's round, the hand-off set, met at every corner (+11.5 ps at SS; top-eco-6, sign-off); rebuilt from synthesis on the partition's hand-off views, met at every corner routed before the ECO stage (+3.8 ps at SS; top-route-9, sign-off); met at every corner after the second ECO round (run top-eco-3, sign-off), and met at every corner routed before any ECO round when rebuilt with the new tree and grid (run top-route-8, sign-off); -2.2 ps after the first (top-eco-2, one miss unit waiting clock gate enable) and -4.0 ps routed before it (run top-route-7, 14 router violations left); +86.1 ps after placement, +4.5 ps at global route after its repair; before the bank row was spread, -30.3 ps at SS on run top-route-5 (tag RAM write data) | rebuild-4 (sign-off), top-eco-6 (sign-off), top-route-9 (sign-off), top-route-8 (sign-off), top-eco-3 (sign-off), top-eco-2, top-route-7, top-route-5 |
| placed slack at this stage | within 5% of the period (-56 ps) | met at both levels | partition-place-2, top-place-5 |
| hold | not negative at any corner | partition rebuilt and routed before its ECO stage: met at SS and TT, -2.9 ps at FF on 7 scan inputs (rebuild-4, sign-off); top rebuilt on the partition's tree step views and routed before its ECO stage: met at SS and TT, -13.8 ps at FF on 235 endpoints, worst from the miss unit's MSHR index to the request FIFO (rebuild-4, sign-off); partition 0.0 ps after the tree with 6,585 hold buffers and +1.8 ps at FF at global route with 2,710 more; routed -5.3 ps at FF (38 endpoints) and -1.5 ps at TT (1); after the ECO stage -10.1 ps at SS, -10.7 ps at TT and -8.9 ps at FF (115 to 182 scan inputs between clock gate branches, partition-eco-7); after its second round met at SS and TT, -3.1 ps at FF on 3 scan inputs in node setup (partition-eco-8, sign-off), and met at every corner when rebuilt, the round without the clock gate balance (partition-eco-9, sign-off); top after the ECO stage's round, the hand-off set: met at SS, -5.1 ps at TT (3 endpoints) and -14.3 ps at FF (4 endpoints; top-eco-6, sign-off), the worst endpoint one whose own setup slack (36.5 ps) is under the hold passes' reserve; top rebuilt on the partition's hand-off views and routed before the ECO stage met at SS, -3.3 ps at TT and -14.2 ps at FF (41 endpoints, paths from the partitions' outputs; top-route-9, sign-off, with 9,965 hold cells at the tree, and 3,221 and 3,981 for the partitions' outputs at global route); top after the second ECO round met at SS and TT, -1.6 ps at FF on 1 endpoint (an `east_data` scan input; top-eco-3, sign-off); rebuilt and routed before any ECO round -11.7 ps at SS, -19.5 ps at TT, -25.8 ps at FF (230 endpoints, paths from the partitions' outputs; top-route-8, sign-off, with 10,540 hold cells at the tree and 4,046 at global route); after the first round -17.6 ps at SS, -44.8 ps at TT, -59.4 ps at FF (23 `east_data` registers behind the clock leaf buffers that the round moved, top-eco-2); routed before it -8.4 ps at SS, -9.2 ps at TT, -18.5 ps at FF (183; top-route-7), after 8,968 hold cells at the tree and 3,594 at global route, the kit's hold delay cells taken by shortfall (run top-route-5 needed 19,891 buffers and ended at -17.7 ps at FF) | rebuild-4 (sign-off), partition-eco-9 (sign-off), partition-eco-8 (sign-off), partition-eco-7 (sign-off), top-eco-6 (sign-off), top-route-9 (sign-off), top-eco-3 (sign-off), top-route-8 (sign-off), top-eco-2, top-route-7, top-cts-5, top-route-5 |
| clock insertion and skew | the top balances each partition's pin against its view | routed and extracted at SS: partition registers 308.8 / 338.7 / 373.8 ps (min / mean / max), skew 64.9 ps, register files 194.5 to 358.2 ps after the ECO stage's clock gate balance (partition-eco-7; skew 103.0 ps in partition-route-3); top `core_clk` registers 572.4 / 653.0 / 771.9 ps, skew 199.5 ps, partition clock pins 205.5 to 243.2 ps, memories 485.0 to 625.5 ps, `fabric_clk` 221.0 to 259.9 ps (top-eco-3), all from `make clock-report` on the final databases; sign-off: partition port registers within 55.6 ps of the mean at every corner after the ECO stage (61.4 ps before); top 277 of 698 up to 96.9 ps at SS, and clock slew 116.4 ps against 60 at TT on 12 `east_data` clock pins (155.9 ps on 58 before the ECO stage moved their leaf buffers). Rebuilt with buffers every 30 um on the tree's wires and at its branch points and the clock gate balance by clock (top-route-8, routed, before any ECO round): top `core_clk` registers 737.1 / 780.6 / 852.0 ps, skew 115.0 ps, partition clock pins 310.0 to 355.1 ps, memories 576.3 to 754.3 ps, `fabric_clk` 233.5 to 260.9 ps; sign-off's port register skew passes at every corner; clock slew 220.6 ps at TT on 77 `east_data` clock pins, whose gated branch ends in leaf nets up to 113 um wide. Rebuilt on the partition's hand-off views with the leaf cut (top-route-9, routed, before the ECO stage): top `core_clk` registers 712.7 / 770.1 / 847.9 ps, skew 135.1 ps, partition clock pins 309.9 to 341.1 ps, memories 567.2 to 726.8 ps, `fabric_clk` 224.0 to 264.3 ps; partition registers 317.7 / 344.8 / 393.7 ps, skew 76.0 ps (partition-eco-9); sign-off's clock slew passes (36.7 ps at TT), and its port register skew fails: 70.7 ps against 55.6 at SS on 19 of 698 port registers, behind a parent net that the cut's copies load. After the ECO stage's round (top-eco-6): top `core_clk` registers 712.4 / 771.0 / 842.4 ps, skew 129.9 ps, partition clock pins 310.1 to 342.5 ps, memories 568.1 to 728.4 ps, `fabric_clk` 223.9 to 265.6 ps; port register skew 63.9 ps at SS (14 of 698); cutting the parent nets too took it to 49.1 ps at global route (top-cts-7, not yet built) | partition-eco-7, top-eco-3, top-route-8, top-route-9, top-eco-6 (`make clock-report`, sign-off), top-cts-7 |
| throughput, workload run | at least 3.96 nodes per cycle | 3.976 | bench (test=workload) |
| virus run node rate | at least 3.96 nodes per cycle | 3.995 | bench (test=virus) |
| per-ray loop | at most 12 cycles | 11 cycles (12 with fewer than four lanes), checked by an assertion in every run; 18 cycles a node for a lone ray including the cache (19 with fewer than four lanes) | bench (test=directed) |
| coverage | 90% of lines and branches | top: 100% of lines (1,175), 99.4% of branches (476 of 479); partition: 100% of lines (573) and branches (228) | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | top's draw 29 of 30 (96.7%), 19 of 20 in control (95%); the partition's draw 26 of 30 (86.7%, one more proved equivalent by the command), 16 of 20 in control (80%); five partition survivors answered by `make mutant-proofs` (one proved, four proved under stated conditions) | `signoff run --only mutants` |
| partition cells | about 26,000 (limit 78,000 logic cells at synthesis) | 93,270 placed, 85,209 without buffers, ties and taps, 12,895 scan flops | partition-place-2 |
| top's own cells | about 15,000 (limit 45,000) | 40,048 placed, 31,665 without buffers, ties and taps, 9,855 scan flops | top-place-8 |
| SLVT share | at most 35% of cells | routed: partition 16.4% (partition-eco-9), top 6.3% after the ECO stage (top-eco-6) and 6.6% before it (top-route-9; taps, ties, fill and decap not counted); on the machine before this one 16.6% and 6.9% after the ECO stages; placed: 19.5% and 9.4% | `make check-vt-share` on partition-eco-9, top-eco-6 and top-route-9; partition-eco-7 and top-eco-3; partition-place-2 and top-place-8 |
| partition outline | about 1.4:1 at 56% | 192.9 x 139.1 um die, core 1.400:1, 56.1% | partition-place-2 |
| partition pins | all on the north edge | all 734 signal pins on the north edge | partition-place-2 |
| top outline and channels | channels at most 12 um, strip about 70 um | 398.1 x 376.4 um, channels 10.0 um, strip 96.1 um (raised for routing, see the specification) | top-place-5, `make check-top-floorplan` |
| macros | 44, in mirrored pairs | 44 (36 in the partitions, 8 at the top), pairs mirrored, pins facing the crossbar | `make check-top-floorplan` on top-place-8 |
| top global route | no overflow | placed floorplan 0 after 30 rip-up iterations; after the tree with the bank row spread 0, and 0 again after the repair at global route (top-route-7); on the old bank row the route after the repair overflowed (top-route-6); rebuilt with the new tree, 0 before and after the repair (top-route-8), and again on the hand-off views (top-route-9) | top-place-5, top-route-7, top-route-6, top-route-8, top-route-9 |
| scan | four chains per partition, four at the top (three core, one fabric) | partition 4 chains of 3,223 to 3,224 flops, shifted at netlist level; top 2,574, 2,574 and 2,575 on core_clk and 2,132 on fabric_clk; all twenty chains of the top after its global route stage shifted with the routed partition's netlist inside it, and its fault case fails on the two chains it ties (run rebuild-3, not the hand-off set; the same on a placed scratch top, run top-views-1) | partition-place-2 (`make scan-shift`), rebuild-3 and top-views-1 (`make scan-shift-top`) |
| protocol models | no error | fill protocol, lookup pipeline and reset handshake models pass, each planted fault caught | `make model` |
| four-state run | no control output unknown after reset | 0 unknowns in 1,252 core and 1,112 fabric samples, as written and in mux form | `make xcheck` |
| static IR drop at 1.25 times virus power | 3% shared: 0.4% partition, 2.0% top at the virus run's own power | partition 1.17% on VDD and 1.06% on VSS at the virus run's power, at the ray store register files (partition-eco-9, the same figures since partition-eco-7); top 2.54% on VDD and 2.96% on VSS at the partitions' supply pins, each copy counted at its own run's 93.62 mW, before and after the ECO stage (top-route-9, top-eco-6); sum at 1.25 times 4.63% on VDD and 5.02% on VSS against 3% (`make ir-sum` on top-eco-6 and partition-eco-9). The command adds the locked SRAM power to the power that the kit's Liberty gives each memory, where the requirements give the SRAM power for IR as those figures alone; with the requirement's figures the project's own analyses read 0.58% in the partition (a BUFx24 clock buffer; 0.12% at the register files) and 1.32% on VDD and 1.56% on VSS at the top. Earlier top figures: 2.27% and 2.46% with the partitions counted at 0 W (top-route-8), 3.73% and 4.04% with the old M8/M9 straps (top-eco-3) | partition-eco-9 (sign-off), top-eco-6 (sign-off), top-route-9 (sign-off), partition-ir-1, top-ir-1, top-route-8 (sign-off), top-eco-3 (sign-off) |
| routing, DRC, LVS | sign-off | rebuilt on this machine (rebuild-4, before the ECO stages): partition 0 router and 0 antenna violations, sign-off routing, DRC and LVS PASS; top on the whole-die abstract 0 router and 0 antenna violations, sign-off routing and LVS PASS, DRC FAIL on 862 M4.W.3 markers inside the partitions at their register files' pins (pending row jodhpur_rtu:drc). Earlier: partition: 0 router violations after six passes (1 h 18 min on ten threads), antenna 0, and again 0 after the ECO stage's whole route from the guides (seven passes, 73.8 min on ten threads, partition-eco-7), sign-off routing and LVS PASS, sign-off DRC PASS; after the second round's whole route 0 router violations (eight passes, 85.2 min), sign-off LVS and DRC PASS, and sign-off routing FAIL on one M4 corner spacing at the north edge, a rule the router does not check (partition-eco-8); rebuilt, 0 router violations after eight passes (78.1 min) and sign-off routing, LVS and DRC PASS (partition-eco-9); top: 0 router violations and 0 antenna after the ECO stage's whole route from the guides (nine passes, 83 min on eight threads, top-eco-2) and again after the second round's incremental route (five passes, 43 min, top-eco-3), where the first route had stopped by an iteration limit with 14 violations in the crossbar gap (top-route-7; 4,623 on the old bank row, top-route-5); sign-off's routing and LVS items pass on it; sign-off DRC PASS on the 304 of the die's 1,520 windows that its deck samples, with the markers of the rules that stock blocks break too left unjudged, as the command does; rebuilt with the new tree and grid, the top's first route ends at 0 violations after eight passes (83.6 min on eight threads), and sign-off routing, LVS and DRC PASS on it (top-route-8); rebuilt on the partition's hand-off views, 0 violations after nine passes (87.0 min on eight threads) and sign-off routing PASS (top-route-9; DRC and LVS not run); its ECO stage's round routed every net again from the guides to 0 violations (twelve passes, 107.2 min on eight threads), and sign-off routing, LVS and DRC PASS on it (top-eco-6, the hand-off set) | rebuild-4, partition-eco-9, partition-eco-8, partition-eco-7, top-eco-3, top-eco-2, top-route-7, top-route-8, top-route-9, top-eco-6 |
| netlist against RTL | equivalent | partition: equivalence, RTL and gate-level checks pass on the routed netlist after the ECO stage (scan held off), and the bench passes on it from random starts, after both rounds, and again on the rebuilt hand-off set; top: equivalence and RTL checks pass on the hand-off set, and its gate-level runs failed in every test from the third random start on a bench check in partition 2's ray control, armed by a single low reset edge that the random start of the reset registers gives while the top's logic is still unreset (12 of 24); with the check armed by two edges in a row, the same netlist passes 24 of 24 (`signoff run --only gatesim`) | partition-eco-7, partition-eco-8, partition-eco-9, top-eco-6 (sign-off) |
| flat timing | sign-off | both levels' routed netlists and SPEFs after their ECO stages, four partition copies, 500,162 instances, port budgets counted from the top's own 7,749 `core_clk` registers as at sign-off, where the partitions are blocks: setup -6.3 ps at SS (TNS -56.6 ps, inside partition 1: register file write data, as the partition's own sign-off finds), +278.1 ps at FF, +217.2 ps at TT; hold -10.1 ps at SS, -8.9 ps at FF and -10.7 ps at TT, all on the partition's scan inputs between clock gate branches, as its own sign-off finds. Before the ECO stages the paths from the partitions' outputs read 14.6 ps worse here than sign-off read them on the partition's view (-33.1 against -18.5 ps at FF, top-route-7 with partition-route-3); with their 20 ps target they are no longer among the worst. Counted over all 59,365 registers, the partitions' included, the mean of `core_clk` read 547.5 ps against 642.8 ps at SS (`make flat-timing FLAT_PARASITICS=spef`). The top of run top-route-8, routed before any ECO round, with the partition's hand-off set (508,333 instances): setup -28.2 ps at SS inside partition 1 (the ray store write mask, as the partition's sign-off finds), met at FF and TT; hold -44.4 ps at SS, -41.4 ps at FF and -42.0 ps at TT on paths from the partitions' outputs. The top rebuilt on the hand-off views (top-route-9, before its ECO stage; 510,942 instances): setup the same, hold -14.0 ps at SS, -28.2 ps at FF and -23.4 ps at TT, worst from `u_partition_2/u_control/node_req_valid`. After its ECO stage's round, the hand-off set (top-eco-6; 513,406 instances): setup -28.2 ps at SS inside partition 1, +292.3 ps at FF, +205.3 ps at TT; hold -14.1 ps at SS, -28.3 ps at FF and -23.6 ps at TT, on the same path, which sign-off reads at -14.3 ps at FF on the partition's view | top-eco-3 with partition-eco-7, top-route-8, top-route-9 and top-eco-6 with partition-eco-9 |

## Status

The RTL is frozen at commit 6811a50 (see the specification, section RTL freeze): from there on, a change to `rtl/` names in its commit the report, review finding or failing test that calls for it. Three changes have followed: commit fb46d3e, which arms the ray control's bench checks on two low reset edges in a row, for the top's failing gate-level runs; commit 8a53fa3, which corrects the comment over the node cache's request queues and changes no logic; and commit b61150a, which corrects the comment over the reset handshake's phase steps after a fabric reset in an open round and changes no logic.

Closed: the specification, interface and design review documents; the full RTL at its planned structure (LANES = 4); the reference model and the exact double-precision traversal; the testbench, every run passing at both levels, with full line coverage and both levels' mutation bars met; the three protocol models; constraints for both levels and both modes; both levels placed within the stage's slack target; the scan chains of both levels, each chain end through a port buffer; the four-state run; the project's own checks, each with its fault case; the hand-off view writer for both levels, read with the view constraints alone and blocking each used layer over the whole die, and `make signoff` with the scan shift of both levels; coverage in CI at both levels; the slew bound at the partitions' and SRAMs' pins in the top's constraints and at the register files' pins in the partition's functional sign-off; the partition rebuilt from its sources and routed with its repair at global route (0 router and antenna violations), the ECO stage on it with a whole route from the guides (0 router violations) and the tree step's clock gate balance, which closes the port register skew, its hand-off views, and one whole sign-off run on the result with its figures recorded, in which clocks, equivalence, the RTL and gate-level checks, the bench on the netlist, power, LVS, routing, placement, grid, structure, parasitics, corners, crossings, macros, constraints and coverage pass. The top routed, extracted and streamed to GDS on the partition's views, and its ECO stage routed clean with a whole route from the guides, with one whole sign-off run on each; flat timing and the two-level IR sum run on both routed levels. On an earlier machine: the partition rebuilt through its second ECO round with hold met at every corner and sign-off routing, LVS and DRC passing (run partition-eco-9); the top rebuilt from synthesis on the partition's hand-off views to a clean first route with setup met at every corner and sign-off's clock slew passing (run top-route-9), and its ECO stage's round routed clean with a whole route, the hand-off set, with sign-off's routing, LVS and DRC passing on it; one `make signoff` on the kept build folder ran the whole sign-off of both levels on their hand-off sets (run top-eco-6).

Open, each listed in `signoff/pending` with its figure:

- Partition timing. Rebuilt from synthesis and routed before its ECO stage (run rebuild-4, whole sign-off on variant `base`): setup met at every corner (+1.1 ps at SS), hold -2.9 ps at FF on 7 scan inputs (7.4 ps in all). The ECO rounds, which repair hold to 5 and 8 ps with a whole route from the guides each, have not run on it. The last hand-off set, after the second round of the ECO stage (run partition-eco-9): hold met at every corner, setup -24.6 ps at SS on 35 endpoints, the write mask pins of the ray store register files behind long nets from ray control; its whole route took 30 ps from the repair's estimates, as the first round's did (run rebuild-1).
- Partition slew: sign-off's electrical items pass on the partition rebuilt with the fanout limit and routed before its ECO stage, with the register files' pins bounded at 320 ps (runs rebuild-3 and rebuild-4); the hand-off set after the ECO rounds is not yet built. The last hand-off set (run partition-eco-9) had 38 scan enable pins up to 0.338 ns at SS on one net that a BUFx24 drove to 110 loads, with no fanout limit in the constraints.
- Partition IR drop: 1.68% on VDD and 1.61% on VSS against its 0.4% share on the partition rebuilt with the register file grid (run rebuild-4, routed before its ECO stage), at a clock leaf buffer, `clkbuf_leaf_17_core_clk`, beside the edge cell of a row segment that starts at x = 175.6 um; 29 instances on VDD and 35 on VSS are over 0.4%. The register files, the worst points of the last hand-off set without the file grid (1.17% and 1.06%, run partition-eco-9), now read at most 0.36% and 0.69%, each counted at the command's memory power (see the IR bullet below). With the requirement's memory power, clock buffers far from a via stack were the worst points too (run partition-ir-1). No grid change for such row segments and clock buffers has been tried.
- The partition is 3.3 times the planned 26,000 cells and over the locked 78,000-cell synthesis bar; the top's own logic is about twice its estimate.
- The top's hand-off set, its ECO stage's round on the rebuilt top (run top-eco-6): setup met at every corner (+11.5 ps at SS); sign-off SIGNOFF FAIL, open on hold (-5.1 ps at TT on 3 endpoints, -14.3 ps at FF on 4, worst `u_partition_2/node_req_valid` to `u_node_cache.store_count[2][2]`, whose D pin's 36.5 ps of setup slack is under the hold passes' 60 ps reserve), slew (2 pins, 0.330 ns, BUFx2 cells into partition pins that read under the round's threshold before its whole route), port register skew (63.9 ps against 55.6 at SS, 14 of 698, the leaf cut's copies on a parent net), IR drop (2.54% / 2.96%) and levels, and failed on its gate-level runs (a bench check armed too early from one random start, answered by commit fb46d3e; 24 of 24 pass on the same netlist since) and on its record (renewed from this build). The port register skew fix (the cut of the nets that feed cut leaves) is built on the routed top before its ECO stage, where sign-off's clocks group passes (run rebuild-4); the ECO stage's hold and slew fixes are not yet built on it.
- The earlier top after its ECO stage (run top-eco-3, on the machine before this one, on the partition's views of that time) met setup and had hold -1.6 ps at FF on one endpoint, 17 slew pins up to 0.348 ns, clock slew 116.4 ps on 12 `east_data` pins and port register skew 96.9 ps at SS.
- IR drop and the locked SRAM power: the command adds `power.macro_mw` to the power that the kit's Liberty gives each memory at the virus run (2.42 mW for each fakeram7, 4.84 mW for each register file), so that a tag RAM draws 3.05 mW and a ray store file 5.6 mW, where the requirements give the SRAM power for IR as 0.5 and 0.6 mW. The limit is the specification's and stays as it is. The project's own analyses with the requirement's figures (runs partition-ir-1, top-ir-1): the partition's worst point is then a BUFx24 clock buffer at 0.58% (over its 0.4%; the register files read 0.12%), and the top reads 1.32% on VDD and 1.56% on VSS, within its 2.0%; the two would add to about 2.4% and 2.7% at 1.25 times the virus power, an estimate, against 3%. A grid of three 0.216 um M5 strap pairs over each register file took the files from 8.17 to 1.77 mV with the command's power and left the global route as it was; it is not yet built (run partition-ir-1).
- The two levels' IR drops as the command counts them add to 4.63% on VDD and 5.02% on VSS at 1.25 times the virus power, against 3% (`make ir-sum` on runs partition-eco-9 and top-eco-6).
- Flat timing across the hierarchy on the top's hand-off set and the partition's (runs top-eco-6, partition-eco-9): setup -28.2 ps at SS (TNS -2,155.0 ps) inside partition 1, the ray store write mask, as the partition's own sign-off finds, met at FF (+292.3 ps) and TT (+205.3 ps); hold -14.1 ps at SS, -28.3 ps at FF and -23.6 ps at TT, worst `u_partition_2/u_control/node_req_valid` to `u_node_cache.store_count[2][2]`, which sign-off reads at -14.3 ps at FF on the partition's timing view. Port budgets count from the top's own registers, as sign-off's do.
- Surviving mutants: the partition's draw keeps 14, 18, 24 and 27 in all modules and 99, 101, 103 and 109 in control; `make mutant-proofs` proves 14 equivalent and 99, 101, 103 and 109 equivalent in the functional mode from zero registers with node words answering open requests (the specification, section Mutants answered by proof), and 27 only delays an update within the interface's bound. The top's draw keeps the stack pointer's reset value (`make equivalence`) and one clock gate reset term, survivor 95, the change of the partition's survivor 99 in partition 2: a core reset with every slot busy, after which a ray takes slot 24 (the `reset` run), gives the same port trace with and without it, because the registers behind that gate are written before they are read (the specification, section Mutants of the top's draw).
- The bench reaches odd clock ratios only through `+period_ns` on the core clock; a reset of one domain inside the other's handshake at such ratios is covered by the reset handshake model, not by a bench run.
- Rebuild: the machine has been replaced four times with an empty build folder, and the databases of runs partition-eco-9, top-route-9, top-eco-6 and rebuild-1 to rebuild-3 are gone; their figures stand in the run records. This build (run rebuild-4, flow of commit 0ed71d9) took the partition from synthesis to its routed GDS at eight threads (detailed route 94 minutes, 31.9 GB, 0 router and 0 antenna violations), and the top from synthesis on the partition's tree step views, whose abstract blocks the whole die, to its routed GDS (detailed route 88 minutes at twelve threads, 20.8 GB, 0 router and 0 antenna violations). Still to run: the partition's two ECO rounds, its hand-off views and sign-off, and the top's ECO stage on those views, its views and sign-off; about six hours of flow at these thread counts, of which three detailed routes of 1.5 to 2 hours each cannot run beside each other on this machine's memory.
- The top's stages up to its route take the partition's views from its tree step, so that the top runs beside the partition's route and ECO rounds; the top's ECO stage, views and sign-off take the hand-off views, and its hold repair there sees the routed partition's clock-to-output. Every view blocks each occupied layer over the whole die, since the routed partition has wires on M2 to M6 in the margin between its core and die (run rebuild-3). On that abstract the top routed to 0 violations in nine passes with no wire more than 0.1 um inside a partition's die (a scratch reading of its DEF), and sign-off's routing and LVS pass on it with the routed partition's GDS (run rebuild-4); sign-off's DRC of the merged GDS fails on 862 markers of rule M4.W.3, all inside the partitions' dies at their register files' M4 pins, which the partition's own DRC of the same GDS passes with the register files taken as their LEF pins (pending row jodhpur_rtu:drc).
- The repair at global route of both levels keeps the tree step's port budget reference registers and reads no constraints again: a second reading chose other registers and left OpenSTA reading freed input delays, and the top's stage crashed on it once (run rebuild-3). Without it the partition's stage gave the same figures at SS and hold -0.2 ps at FF against -0.4 (run rebuild-4).
- Built on the routed top before its ECO stage (run rebuild-4, sign-off on the partition's tree step views): the cut of the nets that feed cut leaves, with which sign-off's clocks group passes, port register skew included, so the top's clocks pending row is removed; the block hold pass's choice of an earlier pin on the path (all 4,128 endpoints that the partitions' outputs reach at 20 ps or more at the global route stage); the slew bound at the partitions' and memories' pins, all 3,564 of which are within it (worst 262.1 ps at SS, a scratch OpenSTA reading on sign-off's database), with 2 top pins over 0.32 ns left for the ECO stage; the scan shift of the top's twenty chains with the routed partition inside, which passes, and its fault case, which fails on exactly chains 6 and 17; and the top's views, written one corner a session from that database (655 pins, the die blocked on every used layer). In the flow but not yet built: the top ECO round's 270 ps slew threshold and its split of any data net, the partition's second ECO round's 30 ps setup margin, and the top's views and scan shift on a hand-off set. The slew fix's split ran at full size once (run partition-eco-9, one net) and left another net over the limit after the route.
- Every partition timing view written before commit d18ae07 carried the flow's input driving cell, `core_clk` included, which put about 145 ps at SS and 114 ps at FF on the clock-to-output arcs of the partition's tree database (run top-views-1). The top's figures at the partition pins in runs top-route-9 and top-eco-6 rest on such views, and the 15 ps by which flat timing read those paths worse at FF may come from it; it was not measured on a routed level.
- The hold pass of `flow/common/block_hold.tcl` repeats the selection loop of `flow/common/hold_fix.tcl`, which was left as it is so that the partition's stage inputs keep their content.
- `make ci` took 19.1 minutes on a clean clone of commit d5b52e9 at four threads beside the partition's detailed route at eight, within the 20 minutes aimed at, and 26.8 minutes on commit e2bac3f beside a whole sign-off of the top at eight jobs; the checks that read the placed partition now run in four streams side by side. The run before that change took 28.4 minutes (commit 5d80486, beside both levels' global route stages). Synthesis and placement of the partition take about 17 of the 19 minutes.

## Use

Test command: `make ci`

| command | what it does |
|---|---|
| `make ci` | what CI runs: sign-off of lock, design, bench and coverage at both levels, mutants, the protocol models, the four-state run, the partition flow through placement with its log and floorplan checks, the netlist scan shift, the cheap own checks with their fault cases, and early sign-off of the placed partition and the synthesised top |
| `make signoff` | every level from a clean checkout: the partition to GDS and its hand-off views, sign-off of the partition, the top to GDS on those views, sign-off of the top, the top's hand-off views, the scan shift of every chain of both levels, then the project's own checks on the final databases |
| `make partition-place`, `partition-cts`, `partition-grt`, `partition-route`, `partition-final` | the partition's flow stage by stage, a database saved after each |
| `make partition-eco-2`, `make partition-eco` | the ECO stage's round on the routed partition, with the slew fix and without the clock gate balance (flow variant `eco2`, the hand-off set); `make partition-eco` is the first round of the two that the stage took until run rebuild-4 (variant `eco`, with the clock gate balance), on which `ECO2_SOURCE=eco` runs the hand-off round as before |
| `make top-eco` | the same stage on the routed top in one round with the slew fix and a whole route from the guides (flow variant `eco`, the hand-off set, which sign-off reads) |
| `make partition-views`, `make top-views` | each level's abstract and its slow, fast and typical timing views from its hand-off set, one corner a session (`make top-views-placed` writes the top's from its placement, to try them before the route) |
| `make partition-abstract` | the partition's abstract and timing views from its tree step, for the top's stages up to its route |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top's flow on the partition's tree step views and its GDS before the ECO stage |
| `make top-groute-placed` | global route of the placed top with a set number of rip-up iterations, and its congestion map |
| `make model` | the Murphi models of the fill protocol, the reset handshake and the lookup pipeline, with their planted faults |
| `make mutant-proofs` | the z3 induction proofs of the partition's surviving mutants, with `mutant-proofs-fault` (about 23 minutes at `-j2`) |
| `make xcheck`, `make scan-shift`, `make scan-shift-top` | the four-state Icarus run of the top, the netlist-level scan shift of the partition, and that of the top's twenty chains with the partition's netlist inside it, whose fault case runs with it (each with a `-fault` target or case) |
| `make checks` | the own physical checks: top floorplan, SLVT share, clock insertion and skew, flat timing across the hierarchy, the two-level IR sum, and the top's DRC markers on the register files' pins inside the partitions (`check-pin-markers`, which stands in for sign-off's DRC there; each with a `-fault` target) |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in slang front end, OpenROAD, OpenSTA, Verilator, Icarus Verilog and rumur (from Debian's packages, installed by `.ci/run` when missing).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the reference model, the exact traversal and the Murphi protocol models |
| `tb/` | the top testbench `jodhpur_rtu_tb`, the project's own SRAM and clock-gate simulation models, the four-state run and the scan shift |
| `tests/cases/` | hand-made inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks by level and stage |
| `scripts/` | the project's own checks and flow helpers |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and records of deciding runs |
