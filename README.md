# Jodhpur-RTU

Jodhpur-RTU is the BVH ray traversal unit of a phone GPU's shader core, built in ASAP7 for a core clock of 900 MHz at the slow corner (SS, 0.63 V, 100 C). It walks a compressed four-wide bounding volume hierarchy: every child stores one pair of split planes on one axis, quantized to 8 bits, and a child test clips the parent's entry and exit interval along that axis in a 24-bit reduced floating-point format rounded outward, so that no child hit by the exact test is missed. Leaves leave the unit as candidate records for the shader core, which returns a shrinking t_max. The unit is placed eight times on the chip.

The design has two levels. The top, `jodhpur_rtu`, holds dispatch, the configuration decoder, the node cache (four 64x256 data banks with 64x28 tags), a 4x4 crossbar of 256-bit node words, the miss unit with eight MSHRs, the AXI4 fill manager on the fabric clock, and result return. The hardened partition, `rtu_partition`, is placed four times; each holds 32 ray slots, the ray store (five 32x46 register files), the stack (four 128x64 register files), node setup, four child-test lanes, the hit sort and ray control.

![The top placed: four partitions mirrored round the 96 um strip, the node banks in the strip and the tag RAMs beyond them](doc/images/jodhpur_rtu_placed.png)

The picture is the top after placement (run top-place-5), drawn by `scripts/layout_image.tcl` at 0.5 um per pixel; the power grid covers most of it. Its global-route congestion map after the clock tree, on the routed partition's views and with no overflow (run top-route-2), is `doc/images/jodhpur_rtu_congestion.png`. The placed partition (run partition-place-2, pins along the north edge, register files in mirrored pairs along the south edge) is `doc/images/rtu_partition_placed.png`, and the routed partition (run partition-route-2, 0.2 um per pixel) is `doc/images/rtu_partition_routed.png`.

## Targets and results

Figures come from the runs named, recorded in `runs/` (table `runs/runs.csv`) with the commit of each; bench figures are from `signoff run --only lock,design,bench` and `--only mutants` in a clean-clone run of `make ci` on commit 2e8c9c5, and coverage from `--only coverage` on the same RTL. The partition's routed figures come from one whole `signoff run signoff/rtu_partition.toml` on the database of run partition-route-2 (flow of commit d62108b). Nothing is signed off: that run ended SIGNOFF FAIL, and a second whole run with `--record` (row in `runs/signoff.csv`), with the pending list and the structure entries in place, ended SIGNOFF OPEN with 18 groups passing; the top has no routed database. The top's figures of runs top-cts-2 and top-route-2 come from the flow of the commit that adds their records. Sign-off's configuration now names the ECO variant's database and views, for which no sign-off run exists yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.111 ns | partition: setup WNS -10.4 ps after placement; +0.2 ps after the tree; -19.5 ps routed and extracted (125 endpoints, lane code multiply), no repair after the tree | partition-place-2, partition-route-1, partition-route-2 (sign-off) |
| | | top: setup WNS +37.8 ps after placement on the routed partition's views; -5.5 ps after the tree (placement estimates, two clock gate enables in dispatch); -83.5 ps at global route before its repair and +0.7 ps after it (global-route parasitics) | top-place-9, top-cts-2, top-route-2 |
| placed slack at this stage | within 5% of the period (-56 ps) | met at both levels | partition-place-2, top-place-5 |
| hold | not negative at any corner | partition 0.0 ps after the tree with 9,917 hold buffers; routed -9.0 ps at FF (257 endpoints) and -3.2 ps at TT; top +4.9 ps at FF after the tree with 9,494 hold buffers (placement estimates), -2.6 ps at global route (one scan input, global-route parasitics) after 1,346 more | partition-route-1, partition-route-2 (sign-off), top-cts-2, top-route-2 |
| clock insertion and skew | the top balances each partition's pin against its view | partition registers 307 / 362 / 416 ps at SS (min / mean / max), skew 109 ps; register files 202 to 369 ps | partition-route-1 (`make clock-report`) |
| throughput, workload run | at least 3.96 nodes per cycle | 3.976 | bench (test=workload) |
| virus run node rate | at least 3.96 nodes per cycle | 3.995 | bench (test=virus) |
| per-ray loop | at most 12 cycles | 11 cycles, checked by an assertion in every run; 18 cycles a node for a lone ray including the cache | bench (test=directed) |
| coverage | 90% of lines and branches | 100% of lines (1,175), 99.4% of branches (476 of 479) | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | top's draw 28 of 30 (93.3%), 19 of 20 in control (95%); the partition's own draw 24 of 30 (80%) | `make ci` on 2e8c9c5; partition-route-2 (sign-off) |
| partition cells | about 26,000 (limit 78,000 logic cells at synthesis) | 93,270 placed, 85,209 without buffers, ties and taps, 12,895 scan flops | partition-place-2 |
| top's own cells | about 15,000 (limit 45,000) | 40,048 placed, 31,665 without buffers, ties and taps, 9,855 scan flops | top-place-8 |
| SLVT share | at most 35% of cells | partition 19.5%, top 9.4% (taps, ties and fill not counted) | `make check-vt-share` on partition-place-2 and top-place-8 |
| partition outline | about 1.4:1 at 56% | 192.9 x 139.1 um die, core 1.400:1, 56.1% | partition-place-2 |
| partition pins | all on the north edge | all 734 signal pins on the north edge | partition-place-2 |
| top outline and channels | channels at most 12 um, strip about 70 um | 398.1 x 376.4 um, channels 10.0 um, strip 96.1 um (raised for routing, see the specification) | top-place-5, `make check-top-floorplan` |
| macros | 44, in mirrored pairs | 44 (36 in the partitions, 8 at the top), pairs mirrored, pins facing the crossbar | `make check-top-floorplan` on top-place-8 |
| top global route | no overflow | placed floorplan 0 after 30 rip-up iterations; after the tree 217 at 204 edges after 25 (stock layer adjustments), 0 after 6 with the upper layers opened; 0 on the routed partition's views, before and after the repair at global route | top-place-5, top-cts-1, top-route-1, top-route-2 |
| scan | four chains per partition, four at the top (three core, one fabric) | partition 4 chains of 3,223 to 3,224 flops, shifted at netlist level; top 3 x 2,574 on core_clk and 2,132 on fabric_clk | partition-place-2 (`make scan-shift`), top-place-8 |
| protocol models | no error | fill protocol, lookup pipeline and reset handshake models pass, each planted fault caught | `make model` |
| four-state run | no control output unknown after reset | 0 unknowns in 1,252 core and 1,112 fabric samples, as written and in mux form | `make xcheck` |
| static IR drop at 1.25 times virus power | 3% shared: 0.4% partition, 2.0% top at the virus run's own power | not run | |
| routing, DRC, LVS | sign-off | partition: 0 router violations after seven passes, antenna 0, sign-off DRC and LVS PASS; top: not routed | partition-route-2 |
| netlist against RTL | equivalent | partition: the routed netlist carries the request credit count of an earlier synthesis (four, not six), so request_credits[1] differs and the workload and virus runs on the final netlist reach 3.19 nodes per cycle; a functional ECO is written | partition-route-2 (sign-off) |
| flat timing | sign-off | not run: the top is not routed | |

## Status

The RTL is frozen at commit 6811a50 (see the specification, section RTL freeze): from there on, a change to `rtl/` names in its commit the report, review finding or failing test that calls for it.

Closed: the specification, interface and design review documents; the full RTL at its planned structure (LANES = 4); the reference model and the exact double-precision traversal; the twelve-run testbench, every run passing, with 100% line and 99.4% branch coverage and the top's mutation bars met; the three protocol models; constraints for both levels and both modes; both levels placed within the stage's slack target; the scan chains of both levels, the partition's shifted at netlist level; the four-state run; the project's own checks, each with its fault case; the hand-off view writer and `make signoff`; the partition routed (0 router and antenna violations) with its GDS, its hand-off views from the routed database one corner a session, and one whole sign-off run on it, in which DRC, LVS, placement, grid, parasitics, corners, crossings, macros, coverage and the bench pass; the top's global route after its tree without overflow.

Open, each listed in `signoff/pending` with its figure:

- The routed partition was built from a synthesis that still had four request credits, where the RTL has six (the placed database predates the last synthesis, and the clock-tree step was started on it directly). Sign-off's equivalence check finds exactly one register of the synthesised netlist different (`request_credits[1]`, which resets to 0 instead of 1), and the workload and virus runs on the final netlist reach 3.19 nodes per cycle, so power and IR have no figure yet. The ECO stage (`make partition-eco`, flow variant `eco`, now the partition's hand-off set) applies a one-gate patch, buffers the four scan outputs and repairs timing. Its first run at the flow's 10 ps hold margin added 4,950 cells and was stopped by the router (DRT-1231 after 151 minutes, run partition-eco-2); the margin is now 3 ps (945 cells, setup +0.1 ps and hold +3.0 ps on estimates after repair), and that run's detailed route had not ended when this commit was made, so the ECO has no routed result and no sign-off run yet.
- Routed timing of the partition, as signed off on the database before the ECO: setup -19.5 ps at SS, hold -9.0 ps at FF and -3.2 ps at TT, one slew 9% over its limit. `repair_design` on the extraction finds no slew to mend, so the slew figure needs a sign-off run on the ECO's result.
- The partition's sign-off also fails on its structure (two tied outputs, the partition field of leaf records, and the reserved bits of the node word left unread, not yet listed as allowed), on its own mutant draw (80% against 85%), and on 141 registers of node setup's split multiply that the RTL check cannot pair.
- The partition is 3.3 times the planned 26,000 cells and over the locked 78,000-cell synthesis bar; the top's own logic is about twice its estimate.
- The top has no routed database. On the routed partition's views it is placed (top-place-9), its tree built (top-cts-2) and its global route clean with a repair step on the route's parasitics (top-route-2). Its detailed route could not run beside the partition's ECO route in the machine's memory and was stopped. The tree spreads registers on gated branches, so the top carries about 10,800 hold buffers, nearly all on scan inputs.
- IR drop under the virus load, flat timing across the hierarchy and the two-level IR sum have no figures yet.
- The two survivors of the top's draw are answered but the draw has not been run again: bit 2 of partition 3's hit update (`rtl/rtu_partition.sv`, line 66) fails the new t_max limits case in the hit_race run, and the stack pointer's reset value (`rtl/rtu_stack.sv`, line 148) is proved equivalent by `make -f tb/verification.mk equivalence` (z3 induction on a miter, functional mode, no pop on an empty stack, the latter proved on ray control), which gives sat on a non-equivalent fault case.
- The bench reaches odd clock ratios only through `+period_ns` on the core clock; a reset of one domain inside the other's handshake at such ratios is covered by the reset handshake model, not by a bench run.
- `make ci` took 51 minutes at the last landing, over the 20 minutes aimed at, because synthesis and placement of the partition alone take about 30.

## Use

Test command: `make ci`

| command | what it does |
|---|---|
| `make ci` | what CI runs: sign-off of lock, design and bench at both levels, mutants, the protocol models, the four-state run, the partition flow through placement with its log and floorplan checks, the netlist scan shift, the cheap own checks with their fault cases, and early sign-off of the placed partition and the synthesised top |
| `make signoff` | every level from a clean checkout: the partition to GDS and its hand-off views, sign-off of the partition, the top to GDS on those views, sign-off of the top, then the project's own checks on the final databases |
| `make partition-place`, `partition-cts`, `partition-route`, `partition-final` | the partition's flow stage by stage, a database saved after each |
| `make partition-views` | the partition's abstract and its slow, fast and typical timing views, one corner a session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top's flow on the partition's views |
| `make top-groute-placed` | global route of the placed top with a set number of rip-up iterations, and its congestion map |
| `make model` | the Murphi models of the fill protocol, the reset handshake and the lookup pipeline, with their planted faults |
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
