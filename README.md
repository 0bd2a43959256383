# Jodhpur-RTU

Jodhpur-RTU is the BVH ray traversal unit of a phone GPU's shader core, built in ASAP7 for a core clock of 900 MHz at the slow corner (SS, 0.63 V, 100 C). It walks a compressed four-wide bounding volume hierarchy: every child stores one pair of split planes on one axis, quantized to 8 bits, and a child test clips the parent's entry and exit interval along that axis in a 24-bit reduced floating-point format rounded outward, so that no child hit by the exact test is missed. Leaves leave the unit as candidate records for the shader core, which returns a shrinking t_max. The unit is placed eight times on the chip.

The design has two levels. The top, `jodhpur_rtu`, holds dispatch, the configuration decoder, the node cache (four 64x256 data banks with 64x28 tags), a 4x4 crossbar of 256-bit node words, the miss unit with eight MSHRs, the AXI4 fill manager on the fabric clock, and result return. The hardened partition, `rtu_partition`, is placed four times; each holds 32 ray slots, the ray store (five 32x46 register files), the stack (four 128x64 register files), node setup, four child-test lanes, the hit sort and ray control.

![The top placed: four partitions mirrored round the 96 um strip, the node banks in the strip and the tag RAMs beyond them](doc/images/jodhpur_rtu_placed.png)

The picture is the top after placement (run top-place-5), drawn by `scripts/layout_image.tcl` at 0.5 um per pixel; the power grid covers most of it. Its global-route congestion map after the clock tree, on the views of run partition-route-3 and with no overflow (run top-route-7, before the repair at global route), is `doc/images/jodhpur_rtu_congestion.png`, and the routed top after its ECO stage, the hand-off set (run top-eco-7, 0.5 um per pixel; the M8 and M9 straps cover most of it), is `doc/images/jodhpur_rtu_routed.png`. The placed partition (run partition-place-2, pins along the north edge, register files in mirrored pairs along the south edge) is `doc/images/rtu_partition_placed.png`, and the routed partition after its ECO stage, the hand-off set (run partition-eco-10, 0.2 um per pixel), is `doc/images/rtu_partition_routed.png`.

## Targets and results

Figures come from the runs named, recorded in `runs/` (table `runs/runs.csv`) with the commit of each. The hand-off sets were built on this machine: both levels from synthesis to their routed GDS (run rebuild-4, flow of commit 0ed71d9), then the partition's ECO stage, one round on its routed database (run partition-eco-10, flow of commit 11e9f3e), and the top's ECO stage on the partition's hand-off views (run top-eco-7, flow of commit f63ab58), each with its abstract and timing views. Sign-off figures come from whole `signoff run`s on those sets, whose figures `runs/signoff.csv` holds: the partition's with `--record` on commit c1cf1f7, SIGNOFF OPEN, and the top's with `--record` on commit c1cf1f7 and again on commit ffadba1, SIGNOFF OPEN (result lines in `runs/excerpts/signoff_rtu_partition_eco10.txt` and `runs/excerpts/signoff_jodhpur_rtu_eco7.txt`). The scan shifts and the own checks that `make signoff` runs after them were run by hand with its arguments on the same build (`runs/excerpts/checks_eco7.txt`, `runs/excerpts/scan_shift_top_eco7.txt`). Bench, coverage and mutant figures are those of the same sign-off runs. Figures of earlier runs and machines stand in their run records. Nothing is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.111 ns | partition: met at every corner, +14.1 ps at SS; top: met at every corner, +20.0 ps at SS; flat across both levels: +14.1 ps at SS, inside partition 2's ray control. The last hand-off set of the machine before this one missed the partition's setup by 24.6 ps at SS after its second ECO round, whose whole route took 30 ps from the repair's estimates (run partition-eco-9) | partition-eco-10, top-eco-7 (sign-off), `make flat-timing` |
| placed slack at this stage | within 5% of the period (-56 ps) | met at both levels | partition-place-2, top-place-5 |
| hold | not negative at any corner | partition: met at every corner, +2.9 ps at FF; top: met at every corner, +0.9 ps at FF; flat across both levels: met at SS (+12.4 ps) and TT (+6.6 ps), -7.9 ps at FF on 5 paths from the node cache's registers into partition 1, which sign-off meets on the partition's timing view (pending row `flat_timing`) | partition-eco-10, top-eco-7 (sign-off), `make flat-timing` |
| clock insertion and skew | the top balances each partition's pin against its view | routed and extracted at SS (`make clock-report`): partition registers 288.5 / 311.9 / 337.9 ps (min / mean / max), skew 49.4 ps, register files 164.2 to 325.1 ps; top `core_clk` registers 581.1 / 629.7 / 717.9 ps, skew 136.8 ps, partition clock pins 323.4 to 356.3 ps, memories 422.4 to 662.6 ps, `fabric_clk` 234.6 to 259.2 ps. Sign-off: partition port register skew 26.8 ps at SS (at most 55.6), clock slew 40.2 ps at TT (at most 60); top clock slew within its bound, port register skew 56.1 ps against 55.6 at SS on 1 of 698 port registers after the ECO stage's whole route, within it before (pending row `jodhpur_rtu:clocks`) | partition-eco-10, top-eco-7 (`make clock-report`, sign-off), rebuild-4 |
| throughput, workload run | at least 3.96 nodes per cycle | 3.976 | bench (test=workload) |
| virus run node rate | at least 3.96 nodes per cycle | 3.995 | bench (test=virus) |
| per-ray loop | at most 12 cycles | 11 cycles (12 with fewer than four lanes), checked by an assertion in every run; 18 cycles a node for a lone ray including the cache (19 with fewer than four lanes) | bench (test=directed) |
| coverage | 90% of lines and branches | top: 100% of lines (1,177), 99.4% of branches (476 of 479); partition: 100% of lines (575) and branches (228) | `signoff run`, coverage group, on top-eco-7 and partition-eco-10 |
| mutants | 26 of 30, 14 of 20 in control | top's draw 29 of 30 (96.7%), 19 of 20 in control (95%); the partition's draw 26 of 30 (86.7%, one more proved equivalent by the command), 16 of 20 in control (80%); five partition survivors answered by `make mutant-proofs` (one proved, four proved under stated conditions) | `signoff run`, mutants group, on top-eco-7 and partition-eco-10 |
| partition cells | about 26,000 (limit 78,000 logic cells at synthesis) | 93,270 placed, 85,209 without buffers, ties and taps, 12,895 scan flops | partition-place-2 |
| top's own cells | about 15,000 (limit 45,000) | 40,048 placed, 31,665 without buffers, ties and taps, 9,855 scan flops | top-place-8 |
| SLVT share | at most 35% of cells | routed hand-off sets: partition 17.3%, top 6.4% (taps, ties, fill and decap not counted); placed: 19.5% and 9.4% | `make check-vt-share` on partition-eco-10 and top-eco-7; partition-place-2 and top-place-8 |
| partition outline | about 1.4:1 at 56% | 192.9 x 139.1 um die, core 1.400:1, 56.1% | partition-place-2 |
| partition pins | all on the north edge | all 734 signal pins on the north edge | partition-place-2 |
| top outline and channels | channels at most 12 um, strip about 70 um | 398.1 x 376.4 um, channels 10.0 um, strip 96.1 um (raised for routing, see the specification) | top-place-5, `make check-top-floorplan` |
| macros | 44, in mirrored pairs | 44 (36 in the partitions, 8 at the top), pairs mirrored, pins facing the crossbar | `make check-top-floorplan` on top-place-8 |
| top global route | no overflow | placed floorplan 0 after 30 rip-up iterations; after the tree with the bank row spread 0, and 0 again after the repair at global route (top-route-7); on the old bank row the route after the repair overflowed (top-route-6); rebuilt with the new tree, 0 before and after the repair (top-route-8), and again on the hand-off views (top-route-9) | top-place-5, top-route-7, top-route-6, top-route-8, top-route-9 |
| scan | four chains per partition, four at the top (three core, one fabric) | partition 4 chains of 3,223 to 3,224 flops, top 2,574, 2,574 and 2,575 on `core_clk` and 2,132 on `fabric_clk`; the partition's four chains shift on its hand-off netlist, and all twenty chains of the top's hand-off netlist shift with the partition's hand-off netlist inside it; the top's fault case fails on exactly the two chains it ties | partition-eco-10 (`make scan-shift`), top-eco-7 (`make scan-shift-top`) |
| protocol models | no error | fill protocol, lookup pipeline and reset handshake models pass, each planted fault caught | `make model` |
| four-state run | no control output unknown after reset | 0 unknowns in 1,252 core and 1,112 fabric samples, as written and in mux form | `make xcheck` |
| static IR drop at 1.25 times virus power | 3% shared: 0.4% partition, 2.0% top at the virus run's own power | partition 1.68% on VDD and 1.61% on VSS at the virus run's power, at a clock leaf buffer, `clkbuf_leaf_17_core_clk`, beside the edge cell of a short row segment; the register files read at most 0.36% and 0.69% (run rebuild-4, the same grid); top 2.52% on VDD and 2.94% on VSS at the partitions' supply pins, each copy counted at its own run's 93.19 mW; sum at 1.25 times 5.26% on VDD and 5.69% on VSS against 3% (`make ir-sum`). The command adds the locked SRAM power to the power that the kit's Liberty gives each memory, where the requirements give the SRAM power for IR as those figures alone; with the requirement's figures the project's own analyses of earlier databases read 0.58% in the partition and 1.32% on VDD and 1.56% on VSS at the top | partition-eco-10, top-eco-7 (sign-off), rebuild-4, partition-ir-1, top-ir-1 |
| routing, DRC, LVS | sign-off | partition: 0 router violations after the ECO stage's whole route from the guides (six passes, 84.5 min at ten threads), 0 antenna, sign-off routing, DRC and LVS PASS; top: 0 router violations after its ECO stage's whole route (eight passes, 63.4 min at twelve threads), 0 antenna, sign-off routing and LVS PASS, DRC open on 862 M4.W.3 markers, all on the register files' M4 supply bars inside the partition copies, which the command draws without the files' pins (pending row `jodhpur_rtu:drc`, a `tool:` row; `make check-pin-markers` finds every marker on those pins). The deck runs on 56 of the partition's 280 windows of 10 um and on 304 of the top's 1,520 | partition-eco-10, top-eco-7 (sign-off), drc-pins-1 |
| netlist against RTL | equivalent | both hand-off netlists: equivalence, RTL and gate-level checks pass (scan held off), the gate-level runs 24 of 24 at each level | partition-eco-10, top-eco-7 (sign-off) |
| flat timing | sign-off | both hand-off sets' netlists and SPEFs, four partition copies, 496,522 instances, port budgets counted from the top's own 7,749 `core_clk` registers as at sign-off: setup +14.1 ps at SS (inside partition 2's ray control), +300.3 ps at FF, +240.2 ps at TT; hold +12.4 ps at SS, +6.6 ps at TT, -7.9 ps at FF on 5 paths from the node cache's registers into partition 1, worst `u_node_cache.word_valid[1]` to `u_partition_1/u_control/buffer_write_pointer[1]` (`make flat-timing FLAT_PARASITICS=spef`) | partition-eco-10 with top-eco-7 |

## Status

The RTL is frozen at commit 6811a50 (see the specification, section RTL freeze): from there on, a change to `rtl/` names in its commit the report, review finding or failing test that calls for it. Three changes have followed: commit fb46d3e, which arms the ray control's bench checks on two low reset edges in a row, for the top's failing gate-level runs; commit 8a53fa3, which corrects the comment over the node cache's request queues and changes no logic; and commit b61150a, which corrects the comment over the reset handshake's phase steps after a fabric reset in an open round and changes no logic.

Closed: the specification, interface and design review documents; the full RTL at its planned structure (LANES = 4); the reference model and the exact double-precision traversal; the testbench, every run passing at both levels, with full line coverage and both levels' mutation bars met; the three protocol models; constraints for both levels and both modes, with the slew bound at the partitions' and SRAMs' pins in the top's constraints and at the register files' pins in the partition's; both levels placed within the stage's slack target; the scan chains of both levels, each chain end through a port buffer; the four-state run; the project's own checks, each with its fault case; coverage in CI at both levels. The partition's hand-off set (run partition-eco-10) meets setup and hold at every corner, and its sign-off passes 24 groups, electrical, clocks, DRC, LVS, routing, equivalence and the gate-level runs among them. The top's hand-off set (run top-eco-7), built on the partition's hand-off views, meets setup and hold at every corner and passes routing, LVS, equivalence, the gate-level runs and mutants. Both levels' abstracts and slow, fast and typical timing views are written from the hand-off sets, one corner a session, and every scan chain of both levels' hand-off netlists shifts.

Open, each listed in `signoff/pending` with its figure:

- Partition IR drop: 1.68% on VDD and 1.61% on VSS against its 0.4% share, at a clock leaf buffer, `clkbuf_leaf_17_core_clk`, beside the edge cell of a row segment that starts at x = 175.6 um; 29 instances on VDD and 35 on VSS were over 0.4% on the same grid before the ECO stage (run rebuild-4). The register files read at most 0.36% and 0.69% with their own grid. No grid change for such row segments and clock buffers has been tried.
- The partition is 3.3 times the planned 26,000 cells and over the locked 78,000-cell synthesis bar; the top's own logic is about twice its estimate.
- Top IR drop: 2.52% on VDD and 2.94% on VSS against its 2.0%, at the partitions' supply pins, each copy counted at its own run's 93.19 mW. The two levels add to 5.26% and 5.69% at 1.25 times the virus power, against 3% (`make ir-sum`).
- IR drop and the locked SRAM power: the command adds `power.macro_mw` to the power that the kit's Liberty gives each memory at the virus run (2.42 mW for each fakeram7, 4.84 mW for each register file), so that a tag RAM draws 3.05 mW and a ray store file 5.6 mW, where the requirements give the SRAM power for IR as 0.5 and 0.6 mW. The limit is the specification's and stays as it is. The project's own analyses with the requirement's figures, on earlier databases (runs partition-ir-1, top-ir-1): the partition's worst point is then a BUFx24 clock buffer at 0.58% (the register files read 0.12%), and the top reads 1.32% on VDD and 1.56% on VSS, within its 2.0%; the two would add to about 2.4% and 2.7% at 1.25 times the virus power, an estimate, against 3%.
- Top slew: one pin at 0.323 ns against 0.32 at SS, the input of a BUFx2 hold buffer that the ECO stage's block hold pass put at partition 1's `record_credit[1]` pin, 120 um from its INVx1 driver. The stage's slew fix runs before its hold passes, so it never saw that net with the buffer on it. No partition or memory pin is over the 320 ps bound.
- Top port register skew: 56.1 ps against 55.6 at SS on 1 of 698 port registers, `u_node_cache.g_queue[2].g_entry[2].entry_index[32]`. The ECO stage's whole route routes the clock nets again; the same registers were within the bound before it (run rebuild-4).
- Top DRC: 862 markers of rule M4.W.3, all on the register files' M4 supply bars inside the partition copies. The partition's GDS holds the kit's register files as empty cells, and the command takes a kit memory as its LEF pins only where it is placed at the level it judges, so the pads of the register file grid's vias stand alone at the top; the partition's own DRC of the same GDS passes. This is a `tool:` row: `make check-pin-markers` stands in for sign-off's DRC at these markers and finds all 862 on those pins (run drc-pins-1 and top-eco-7).
- Top levels: the partition's sign-off is open on size and IR.
- Flat timing across the hierarchy: hold -7.9 ps at FF on 5 paths from the node cache's registers into partition 1, worst `u_node_cache.word_valid[1]` to `u_partition_1/u_control/buffer_write_pointer[1]`, where sign-off, timing the partitions by their views, meets hold at FF (+0.9 ps); setup and the other corners are met.
- Surviving mutants: the partition's draw keeps 14, 18, 24 and 27 in all modules and 99, 101, 103 and 109 in control; `make mutant-proofs` proves 14 equivalent and 99, 101, 103 and 109 equivalent in the functional mode from zero registers with node words answering open requests (the specification, section Mutants answered by proof), and 27 only delays an update within the interface's bound. The top's draw keeps the stack pointer's reset value (`make equivalence`) and one clock gate reset term, survivor 95, the change of the partition's survivor 99 in partition 2: a core reset with every slot busy, after which a ray takes slot 24 (the `reset` run), gives the same port trace with and without it, because the registers behind that gate are written before they are read (the specification, section Mutants of the top's draw).
- The bench reaches odd clock ratios only through `+period_ns` on the core clock; a reset of one domain inside the other's handshake at such ratios is covered by the reset handshake model, not by a bench run.

Notes on the build:

- The partition's ECO stage is one round (variant `eco2`) on its routed database. The first round of the two that the stage took until run rebuild-4 (`make partition-eco`, variant `eco`, with the clock gate balance of `flow/rtu_partition/eco_patch.tcl`) is no longer part of the hand-off set's build, nor of CI; it stays in the tree and last ran at commit 618c9ab (run rebuild-1), and `make partition-eco-2 ECO2_SOURCE=eco` puts the hand-off round on it as at commit d7e6fe6 (run partition-eco-9).
- The machine has been replaced four times with an empty build folder; the databases of runs before rebuild-4 are gone and their figures stand in their run records. This build is the one whose figures the tables give.
- The top's stages up to its route take the partition's views from its tree step, so that the top runs beside the partition's route and ECO stage; the top's ECO stage, views and sign-off take the hand-off views, and its hold repair there sees the routed partition's clock-to-output. Every view blocks each occupied layer over the whole die, since the routed partition has wires on M2 to M6 in the margin between its core and die (run rebuild-3); on that abstract the top's router kept out of the partitions' dies (a scratch reading of the routed top's DEF, run rebuild-4).
- The repair at global route of both levels keeps the tree step's port budget reference registers and reads no constraints again: a second reading chose other registers and left OpenSTA reading freed input delays, and the top's stage crashed on it once (run rebuild-3).
- The hold pass of `flow/common/block_hold.tcl` repeats the selection loop of `flow/common/hold_fix.tcl`, which was left as it is so that the partition's stage inputs keep their content.
- Weaknesses: the top's scan fault case does not test a break inside a partition copy; the minimum reset pulse check is a one-cycle-short pulse, not a synchroniser model; the reset handshake model does not check that a read is issued once between resets; why a design-wide fanout bound upsets the partition's placer was not found.
- `make ci` took 22.7 minutes on a clean clone of commit f63ab58 at four threads beside the partition's sign-off and the top's ECO stage, and 18.0 minutes on commit ffadba1 beside the top's second sign-off run; the checks that read the placed partition run in four streams side by side. Synthesis and placement of the partition take about 17 minutes of it.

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
