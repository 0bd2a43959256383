# Jodhpur-RTU

Jodhpur-RTU is the BVH ray traversal unit of a phone GPU's shader core, built in ASAP7 for a core clock of 900 MHz at the slow corner (SS, 0.63 V, 100 C). It walks a compressed four-wide bounding volume hierarchy: every child stores one pair of split planes on one axis, quantized to 8 bits, and a child test clips the parent's entry and exit interval along that axis in a 24-bit reduced floating-point format rounded outward, so that no child hit by the exact test is missed. Leaves leave the unit as candidate records for the shader core, which returns a shrinking t_max. The unit is placed eight times on the chip.

The design has two levels. The top, `jodhpur_rtu`, holds dispatch, the configuration decoder, the node cache (four 64x256 data banks with 64x28 tags), a 4x4 crossbar of 256-bit node words, the miss unit with eight MSHRs, the AXI4 fill manager on the fabric clock, and result return. The hardened partition, `rtu_partition`, is placed four times; each holds 32 ray slots, the ray store (five 32x46 register files), the stack (four 128x64 register files), node setup, four child-test lanes, the hit sort and ray control.

![The top placed: four partitions mirrored round the 96 um strip, the node banks in the strip and the tag RAMs beyond them](doc/images/jodhpur_rtu_placed.png)

The picture is the top after placement (run top-place-5), drawn by `scripts/layout_image.tcl` at 0.5 um per pixel; the power grid covers most of it. Its global-route congestion map after the clock tree, on the views of run partition-route-3 and with no overflow (run top-route-3), is `doc/images/jodhpur_rtu_congestion.png`, and the routed top (run top-route-5, router stopped after five iterations, 0.5 um per pixel) is `doc/images/jodhpur_rtu_routed.png`. The placed partition (run partition-place-2, pins along the north edge, register files in mirrored pairs along the south edge) is `doc/images/rtu_partition_placed.png`, and the routed partition (run partition-route-3, before its ECO stage, 0.2 um per pixel) is `doc/images/rtu_partition_routed.png`.

## Targets and results

Figures come from the runs named, recorded in `runs/` (table `runs/runs.csv`) with the commit of each. Bench, coverage and mutant figures are from `signoff run --only lock,design,bench,coverage` and `--only mutants` at both levels on commit 06677b2's RTL and bench. The partition's routed figures come from one whole `signoff run signoff/rtu_partition.toml -D variant=base --record` (run on commit c1441ec) on the database of run partition-route-3 (flow of commit 06677b2), whose figures `runs/signoff.csv` now holds; it ends SIGNOFF OPEN with size, ir, slack, clocks and electrical open and 22 groups passing. The top's routed figures come from one whole `signoff run signoff/jodhpur_rtu.toml -D partition_views=build/flow/results/asap7/rtu_partition/base` on run top-route-5 (flow of commit d6e031d, router stopped after five iterations by `DETAILED_ROUTE_END_ITERATION=4` on the command line), with the views, abstract and GDS of run partition-route-3; its DRC and gate-level groups had not finished when the session's runs ended, so the run has no verdict (the other groups' lines are in `runs/excerpts/signoff_jodhpur_rtu_top_route_5.txt`); that run had no crossing or allowed-structure entries and failed crossings and structure, which pass in `--only crossings,structure` on the same database with the entries added since. Flat timing, the IR sum, clock insertion and skew, SLVT share and the top floorplan check were run by the project's own scripts on the same two databases. Nothing is signed off. Runs partition-route-4 and partition-route-5 tried a denser partition grid, which failed at global route and was put back; the ECO stage (run partition-eco-5) stopped in its router, so the base variant stands in for the ECO variant as the hand-off set in every figure above.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.111 ns | partition: setup WNS -10.4 ps after placement; -48.0 ps at global route before its repair and -19.0 ps after it (functional mode, one clock gate enable class); -7.4 ps routed and extracted (5 endpoints, register file write data) | partition-place-2, partition-route-3 (sign-off) |
| | | top: routed and extracted (router stopped after five iterations, run top-route-5), setup WNS -30.3 ps at SS (28 endpoints, tag RAM write data and miss unit clock gate enables; sign-off); before, +58.3 ps after placement on run partition-route-3's views (top-cts-3), +1.1 ps after the tree (placement estimates, top-cts-4), -21.7 ps at global route after its repair (7 endpoints, tag RAM write data, top-route-3); earlier, +37.8 ps after placement on the routed partition's views; -5.5 ps after the tree (placement estimates, two clock gate enables in dispatch); -83.5 ps at global route before its repair and +0.7 ps after it (global-route parasitics) | top-route-5 (sign-off), top-cts-3, top-cts-4, top-route-3, top-place-9, top-cts-2, top-route-2 |
| placed slack at this stage | within 5% of the period (-56 ps) | met at both levels | partition-place-2, top-place-5 |
| hold | not negative at any corner | partition 0.0 ps after the tree with 6,585 hold buffers and +1.8 ps at FF at global route with 2,710 more; routed -5.3 ps at FF (38 endpoints) and -1.5 ps at TT (1); top routed and extracted -14.4 ps at SS and TT, -17.7 ps at FF (37 endpoints at FF; top-route-5, sign-off); top on run partition-route-3's views +2.5 ps after the tree with 18,659 hold buffers (placement estimates, top-cts-4) and +0.7 ps at FF at global route after 1,852 more (top-route-3); earlier, +4.9 ps after the tree with 9,494 and -2.6 ps at global route after 1,346 more (top-cts-2, top-route-2) | partition-route-3 (sign-off), top-route-5 (sign-off), top-cts-4, top-route-3, top-cts-2, top-route-2 |
| clock insertion and skew | the top balances each partition's pin against its view | routed and extracted at SS: partition registers 271.4 / 335.2 / 374.4 ps (min / mean / max), skew 103.0 ps, register files 196.7 to 358.2 ps (partition-route-3); top `core_clk` registers 589.4 / 650.6 / 747.2 ps, skew 157.8 ps, partition clock pins 291.9 to 356.6 ps, memories 322.9 to 700.8 ps, `fabric_clk` 240.8 to 273.6 ps (top-route-5), all from `make clock-report` on the final databases; sign-off on the routed partition: 37 of 2,358 port registers up to 61.4 ps from the mean against 55.6 ps, all behind one clock gate hung on an early leaf | partition-route-3, top-route-5 (`make clock-report`), partition-route-3 (sign-off) |
| throughput, workload run | at least 3.96 nodes per cycle | 3.976 | bench (test=workload) |
| virus run node rate | at least 3.96 nodes per cycle | 3.995 | bench (test=virus) |
| per-ray loop | at most 12 cycles | 11 cycles, checked by an assertion in every run; 18 cycles a node for a lone ray including the cache | bench (test=directed) |
| coverage | 90% of lines and branches | top: 100% of lines (1,175), 99.4% of branches (476 of 479); partition: 100% of lines (573) and branches (228) | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | top's draw 29 of 30 (96.7%), 19 of 20 in control (95%); the partition's draw 26 of 30 (86.7%, one more proved equivalent by the command), 16 of 20 in control (80%); five partition survivors answered by `make mutant-proofs` (one proved, four proved under stated conditions) | `signoff run --only mutants` |
| partition cells | about 26,000 (limit 78,000 logic cells at synthesis) | 93,270 placed, 85,209 without buffers, ties and taps, 12,895 scan flops | partition-place-2 |
| top's own cells | about 15,000 (limit 45,000) | 40,048 placed, 31,665 without buffers, ties and taps, 9,855 scan flops | top-place-8 |
| SLVT share | at most 35% of cells | routed: partition 16.8%, top 6.4% (taps, ties, fill and decap not counted); placed: 19.5% and 9.4% | `make check-vt-share` on partition-route-3 and top-route-5; partition-place-2 and top-place-8 |
| partition outline | about 1.4:1 at 56% | 192.9 x 139.1 um die, core 1.400:1, 56.1% | partition-place-2 |
| partition pins | all on the north edge | all 734 signal pins on the north edge | partition-place-2 |
| top outline and channels | channels at most 12 um, strip about 70 um | 398.1 x 376.4 um, channels 10.0 um, strip 96.1 um (raised for routing, see the specification) | top-place-5, `make check-top-floorplan` |
| macros | 44, in mirrored pairs | 44 (36 in the partitions, 8 at the top), pairs mirrored, pins facing the crossbar | `make check-top-floorplan` on top-place-8 |
| top global route | no overflow | placed floorplan 0 after 30 rip-up iterations; 0 on run partition-route-3's views after the tree (top-route-3); after the tree 217 at 204 edges after 25 (stock layer adjustments), 0 after 6 with the upper layers opened; 0 on the routed partition's views, before and after the repair at global route | top-place-5, top-cts-1, top-route-1, top-route-2 |
| scan | four chains per partition, four at the top (three core, one fabric) | partition 4 chains of 3,223 to 3,224 flops, shifted at netlist level; top 3 x 2,574 on core_clk and 2,132 on fabric_clk | partition-place-2 (`make scan-shift`), top-place-8 |
| protocol models | no error | fill protocol, lookup pipeline and reset handshake models pass, each planted fault caught | `make model` |
| four-state run | no control output unknown after reset | 0 unknowns in 1,252 core and 1,112 fabric samples, as written and in mux form | `make xcheck` |
| static IR drop at 1.25 times virus power | 3% shared: 0.4% partition, 2.0% top at the virus run's own power | partition 1.17% on VDD and 1.06% on VSS at the virus run's power, local to the ray store register files (average 0.23 mV), whose macro grid gives each file six M5-M6 crossings; top 3.73% on VDD and 4.04% on VSS at the partitions' supply pins, fed at the bump points on M9, on a database with a VDD to VSS short; sum at 1.25 times: 6.12% on VDD and 6.38% on VSS against 3% (`make ir-sum`) | partition-route-3 (sign-off), top-route-5 (sign-off) |
| routing, DRC, LVS | sign-off | partition: 0 router violations after six passes (1 h 18 min on ten threads), antenna 0, sign-off routing and LVS PASS, sign-off DRC PASS; top: router stopped by an iteration limit after five iterations with 4,623 violations, 4,485 of them in the 100 x 100 um square at the strip's centre; sign-off's routing check fails 36 of its 40 items and LVS finds 208 shorts (among them VDD to VSS); sign-off DRC not finished | partition-route-3, top-route-5 |
| netlist against RTL | equivalent | partition: equivalence, RTL and gate-level checks pass on the routed netlist (scan held off), and the bench passes on it from random starts | partition-route-3 (sign-off) |
| flat timing | sign-off | both levels' routed netlists and SPEFs, four partition copies, 501,722 instances: setup -30.3 ps at SS (TNS -338.7 ps, tag RAM write data and miss unit clock gate enables), +241.3 ps at FF, +147.8 ps at TT; hold -14.4 ps at SS, -17.7 ps at FF, -14.2 ps at TT (a result return to miss unit scan input), the partition's own scan input at -5.5 ps at FF inside each copy (`make flat-timing FLAT_PARASITICS=spef`) | top-route-5 with partition-route-3 |

## Status

The RTL is frozen at commit 6811a50 (see the specification, section RTL freeze): from there on, a change to `rtl/` names in its commit the report, review finding or failing test that calls for it.

Closed: the specification, interface and design review documents; the full RTL at its planned structure (LANES = 4); the reference model and the exact double-precision traversal; the testbench, every run passing at both levels, with full line coverage and both levels' mutation bars met; the three protocol models; constraints for both levels and both modes; both levels placed within the stage's slack target; the scan chains of both levels, each chain end through a port buffer; the four-state run; the project's own checks, each with its fault case; the hand-off view writer and `make signoff`; the partition rebuilt from its sources and routed with its repair at global route (0 router and antenna violations), and one whole sign-off run on it with its figures recorded, in which equivalence, the RTL and gate-level checks, the bench on the netlist, power, LVS, routing, placement, grid, structure, parasitics, corners, crossings, macros, constraints and coverage pass. The top routed (dirty), extracted and streamed to GDS on the partition's views, and one whole sign-off run on it; flat timing and the two-level IR sum run on both routed levels.

Open, each listed in `signoff/pending` with its figure:

- Partition timing, routed and extracted (run partition-route-3): setup -7.4 ps at SS on five register file data pins, hold -5.3 ps at FF on 38 scan inputs and -1.5 ps at TT. The ECO stage repairs them on estimates (run partition-eco-5: 571 cells, setup -2.4 ps on one clock gate enable, hold +5.0 ps at FF), but its router stops on DRT-1231 at a pin beside the new cells, about an hour a try, with a new pin each time; so the ECO variant, which is the hand-off set, has no database and no views yet, and `make signoff` from a clean checkout stops at that stage. Unrouting only the nets whose pins changed halved the nets routed again and did not change the first failing pin.
- Partition slew: 82 scan enable pins up to 0.383 ns against 0.32 at SS, from `repair_design` at global route with `scan_en` held at 0. With `scan_en` free the ECO stage found 6 nets over and buffered them, in the run whose router did not finish.
- Partition port register skew: 37 of 2,358 port registers up to 61.4 ps from the mean against 55.6 ps. All sit behind the clock gate `u_control/g_buffer[3]`, which the tree hangs on an early leaf (152.9 ps against about 218.7 ps for its seven siblings at SS). The tree hook now puts a buffer at the clock pin of every gate whose registers read more than 20 ps ahead of the mean (`flow/common/clock_balance.tcl`); on the tree of run partition-route-4 it buffered seven gates and left the earliest 18.4 ps ahead, but no routed database has the step yet.
- Partition IR drop: 1.17% on VDD against its 0.4% share, at the ray store register files, and 0.6% at clock buffer clusters. Sign-off's current report shows each 5.6 mW file fed by two M5 straps with three M5-M6 crossings each (1.0 to 1.66 mA a crossing). A grid with M5 and M6 at a 2.7 um pitch and the files' straps at 1.2 um had no overflow at the first global route, but the route of the nets repaired at global route stopped on congestion (GRT-0232) at a 10 ps hold target (run partition-route-4) and at 5 ps (run partition-route-5), so the grid is back as routed; and the hand-off views and the top still come from run partition-route-3.
- The partition is 3.3 times the planned 26,000 cells and over the locked 78,000-cell synthesis bar; the top's own logic is about twice its estimate.
- The top is routed only in part: with its iteration limit the router ended with 4,623 violations (run top-route-5), 4,485 of them in the 100 x 100 um square at the strip's centre between the inner node banks; without the limit it still removed only about 10% an iteration after ten (run top-route-4). That square holds the crossbar, the miss unit and most of the top's 19,891 hold cells, which end on 3,012 scan inputs and 2,044 data pins of top flops and pay for a register skew of 172.0 ps on the top's tree (157.8 ps routed), not yet traced to its branch. The own hold pass also put three or four buffers in front of each partition's clock pin and one tag RAM's, taking them as data pins; it now leaves clock pins alone (commit c1441ec), not yet in a top database. Sign-off on this database: setup -30.3 ps at SS, hold -17.7 ps at FF, 139 slew pins, one clock slew at TT, LVS with 208 shorts, routing rule violations, IR drop 3.73% on VDD and 4.04% on VSS against the top's 2.0%; its DRC and gate-level simulation were not finished.
- The two levels' IR drops add to 6.12% on VDD and 6.38% on VSS at 1.25 times the virus power, against 3% (`make ir-sum`).
- Flat timing across the hierarchy on both levels' routed netlists and SPEFs: setup -30.3 ps at SS, hold -14.4 ps at SS, -17.7 ps at FF and -14.2 ps at TT, the same worst paths as the top's sign-off.
- Surviving mutants: the partition's draw keeps 14, 18, 24 and 27 in all modules and 99, 101, 103 and 109 in control; `make mutant-proofs` proves 14 equivalent and 99, 101, 103 and 109 equivalent in the functional mode from zero registers with node words answering open requests (the specification, section Mutants answered by proof), and 27 only delays an update within the interface's bound. The top's draw keeps the stack pointer's reset value (`make equivalence`) and one clock gate reset term.
- The bench reaches odd clock ratios only through `+period_ns` on the core clock; a reset of one domain inside the other's handshake at such ratios is covered by the reset handshake model, not by a bench run.
- `make ci` took 43 minutes at the last landing, over the 20 minutes aimed at, because synthesis and placement of the partition alone take about 30.

## Use

Test command: `make ci`

| command | what it does |
|---|---|
| `make ci` | what CI runs: sign-off of lock, design and bench at both levels, mutants, the protocol models, the four-state run, the partition flow through placement with its log and floorplan checks, the netlist scan shift, the cheap own checks with their fault cases, and early sign-off of the placed partition and the synthesised top |
| `make signoff` | every level from a clean checkout: the partition to GDS and its hand-off views, sign-off of the partition, the top to GDS on those views, sign-off of the top, then the project's own checks on the final databases |
| `make partition-place`, `partition-cts`, `partition-grt`, `partition-route`, `partition-final` | the partition's flow stage by stage, a database saved after each |
| `make partition-eco` | the ECO stage on the routed partition (flow variant `eco`, the hand-off set) |
| `make partition-views` | the partition's abstract and its slow, fast and typical timing views, one corner a session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top's flow on the partition's views |
| `make top-groute-placed` | global route of the placed top with a set number of rip-up iterations, and its congestion map |
| `make model` | the Murphi models of the fill protocol, the reset handshake and the lookup pipeline, with their planted faults |
| `make mutant-proofs` | the z3 induction proofs of the partition's surviving mutants, with `mutant-proofs-fault` (about 23 minutes at `-j2`) |
| `make xcheck`, `make scan-shift` | the four-state Icarus run of the top, and the netlist-level scan shift (each with a `-fault` target) |
| `make checks` | the own physical checks: top floorplan, SLVT share, clock insertion and skew, flat timing across the hierarchy, the two-level IR sum (each with a `-fault` target) |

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
