# Martos-RDU

Martos-RDU is the in-network reduction unit of one 400G port of a 25.6 Tb/s switch. It adds the INT32 vectors that the children of a reduction tree send, discards retransmitted, stale and early contributions, and sends each sum once toward the parent, or toward the children where the tree is rooted here. It is hardened in ASAP7 as one flat macro, `rdu`, for 1.0625 GHz (941 ps) at SS (0.63 V, 100 C), with eight `fakeregfile_128x64` SRAMs holding 32 slots of four 512-bit beats.

![routed layout of release 1.4, run p21](runs/rdu_layout.png)

The picture is release 1.4's routed layout from run p21 (grey SRAMs, blue flops, green logic, orange buffers, magenta clock gates, red taps, dark grey fillers), drawn by `make picture` from ECO 1's final database.

**Release 1.4 (ECO 1: interface revision 2 and the reset mend) is the block that `make handoff` delivers. It passes sign-off but is not signed off, because its utilization after routing is 54.1% against the block's 54%.** Revision 2 counts late duplicates in a new counter 9, and its reset synchronizers sample both edges of their pins, so that a reset reaches the other clock domain and the ports only from a register (`doc/interface.rst`, section Revision 2). The frozen RTL, model, testbench and flow stay as they are, and the changes are patches in `eco/`. The patched RTL passes the testbench, coverage (100% of lines, 99.57% of branches) and mutants (30 of 30, 19 of 20 in control logic), and the bench fails without the reset mend. `make eco1` lays the patched copy out again with the base's whole flow and ECO stage, with every pin where release 1.3's io placement put it, and with a clock trim of its own. Run p21 (`runs/p21_release_1_4_clock_trim.rst`) is one `make signoff SIGNOFF_FLAGS=--record` at commit a8c66b9 on 2026-12-30, on run p20's build folder, in which every stage up to the copy's ECO stage was up to date by its content key. It gives `SIGNOFF PASS rdu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, with 0 changes of ports, pins, pin order and outline against the base's final database. The scan shift simulation (16 chains, longest 779 stages), the four-state simulation, the SLVT share, the count of hold buffers and `make handoff-compare` pass, and the floorplan check fails on utilization alone, so `make signoff` ended with status 2. A second sign-off of the same layout at commit d356f70, against the record that run p21 wrote, gave `SIGNOFF PASS rdu_eco1: 30 passed`. The table below gives release 1.4's figures from run p21.

**Main's base flow (commit f2fcb35's base; later commits change only ECO 1, the route stages' thread setting, documents and records) passes sign-off but is not signed off.** Run p16 built it from an empty build folder (`runs/p16_release_1_3_rebuilt.rst`), and runs p18, p20 and p21 rebuilt or signed off the same database with the same figures: `SIGNOFF PASS rdu`, setup +22.1 ps at SS, hold +9.1 ps at FF, 86.9 mW, 3,995 hold buffers, the balanced registers within 29.6 ps at SS and 23.0 ps at FF, and 54.2% utilization after routing, over the block's 54%. Its base is release 1.3's, and its ECO stage counts the ingress hold paths and routes pass by pass.

**Release 1.3** is commit 81f95c1 (run p13, `runs/p13_release_1_3.rst`), built by one uninterrupted `make signoff SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder. It passes sign-off and is not signed off for the same utilization (54.1%): setup +19.8 ps at SS, hold +5.7 ps at FF, 3,933 hold buffers, 86.9 mW, and the balanced registers 29.2 and 23.6 ps apart.

**Release 1.2** is commit b2549d1 (run p12, `runs/p12_release_1_2.rst`), which passes sign-off and is not signed off for the same utilization: setup +16.2 ps at SS, hold +6.6 ps at FF, 3,932 hold buffers, 54.1% utilization after routing, 86.8 mW, and the balanced registers 41.4 and 29.2 ps apart.

**Release 1.1** is commit e38144e (run p11, `runs/p11_release_1_1.rst`), which is signed off: SIGNOFF PASS with every own check passing, setup +0.1 ps at SS, hold +2.7 ps at FF, 3,679 hold buffers, 53.8% utilization after routing and 86.4 mW. Its Liberty views' latest clock-to-output is up to 23.8 ps early at SS, which its hand-off comparison did not show (see its record).

**Release 1.0** is commit 63714c6 (run p8, `runs/p8_closure.rst`), which gave `SIGNOFF PASS rdu: 28 passed` with 20,202 hold buffers, 59.9% utilization after routing, setup +18.5 ps at SS, hold +5.6 ps at FF and 87.5 mW. The earlier releases stay buildable from their commits.

| target | specification | release 1.4, measured | source |
|---|---|---|---|
| core clock at SS | 941 ps | setup slack +25.0 ps at SS, +153.7 ps at TT, +205.6 ps at FF, all 49,916 endpoints | run p21, sign-off |
| hold at FF | 8 ps uncertainty, met | hold slack +9.1 ps at FF, +18.8 ps at TT, +31.1 ps at SS | run p21, sign-off |
| shift mode | 10 ns | setup +4.59 ns at SS, hold as in functional mode | run p21, sign-off |
| ingress, egress, AXI4-Lite budgets | 376/423, 376/470, 1035 ps | in the SDC of both modes; sign-off's `sdc` and `clocks` checks pass (port registers within 37.1 ps of the mean, of 47.05 ps allowed) | run p21, sign-off |
| utilization | 52% | 49.9% placed, 52.1% after the tree, 54.1% after routing with 3,733 hold buffers; **misses** the block's 54% after routing, so `make check-floorplan` fails | run p21, flow logs and `make check-floorplan` |
| aspect ratio | 5:1 | 5.00 (die 324.0 x 64.8 um, 20,995.2 um2) | run p21 |
| SLVT share | at most 32% | 3.30% of the 55,795 cells after routing (taps, fillers and macros left out) | run p21, `make check-vt` |
| layers | signals M1 to M7, power M8 and M9 | signals routed on M2 to M7, supply pins on M9; sign-off's `routing` and `drc` checks pass | run p21, sign-off |
| static IR drop | within 3% a rail | 1.86% on VDD, 1.85% on VSS (2 mW a macro, an estimate) | run p21, sign-off |
| placed cells | about 50,000 | 55,795 without taps, fillers and macros after routing | run p21 |
| clock tree | balanced | `clk` 369.5 ps mean at SS; the 9,515 balanced registers within 23.9 ps at SS and 24.5 ps at FF, within the plan's aims of 35 and 25 ps; `clk_axi` 378.7 ps at SS and 227.6 ps at FF against 369.5 and 229.0 ps; clock pin slew 43.4 ps | run p21, `make clock-latency`, sign-off |
| accepted beats a cycle | at least 0.98 | 1.0000 | bench of revision 2, `+test=workload`, in run p21's sign-off |
| latency | at most 7 cycles | 6 | bench of revision 2, `+test=workload`, in run p21's sign-off |
| power | not given | 86.5 mW at TT on the workload, 62.9 mW of it the SRAMs' stated figure (an estimate) | run p21, sign-off |

## What is here

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file, top `rdu` with parameter `CHILDREN` = 32 |
| `sim/` | the project's simulation model of the SRAM, which corrupts a read of a word written in the same cycle |
| `model/` | the transaction-level reference model and the Murphi models of the protocol (`make model`) |
| `tb/` | the self-checking testbench (twelve runs) and the four-state bench (`make xcheck`) |
| `eco/` | ECO 1 (interface revision 2 and the reset mend): the patches of the RTL, the reset synchronizer, the reference model, the testbench, the four-state bench and the scan swap, and the design description of the patched copy |
| `constraints/` | `rdu_func.sdc` and `rdu_shift.sdc` for sign-off, `rdu_flow.sdc` for the flow |
| `flow/` | OpenROAD-flow-scripts settings by stage and the hooks for floorplan, macros, pins, power grid, taps, scan swap and stitching, clock tree and its balancing, repair limits, hold passes, the ECO stage and the hand-off views |
| `scripts/` | own checks and reports: floorplan and scan targets, SLVT share, scan shift simulation, layout picture, clock latency by group, hold buffers by group, estimate against extraction, hand-off comparison, integration figures |
| `signoff/` | the sign-off configuration, the locked limits and the planted faults |
| `doc/` | the design plan, the interface specification, the design review, the protocol models, the integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The tools are those of the machine: OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is needed by the tests. `make model` needs the Debian package `rumur`. Every flow stage runs at 8 threads.

| command | does |
|---|---|
| `bash .ci/run` | the test command of CI: `signoff run signoff/rdu.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/rdu_eco1.toml --only lock,design,bench` on the patched copy, the flow through placement, `signoff run --early` on the placed database, and `make check-floorplan check-vt` |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow into `build/rdu`, each stage rerun when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database (`build/rdu/results/asap7/rdu/eco`): the clock trim, then repair only where the extracted slack misses 15 ps of setup or 5 ps of hold, then the final report and the stream-out again |
| `make eco1-source` | the frozen `rtl/`, `model/`, `tb/`, `flow/`, `constraints/`, `scripts/`, `sim/`, `mk/` and `Makefile` copied to `build/eco1/source` with the patches of `eco/` applied |
| `make eco1` | ECO 1: the base's stages and ECO stage (`make eco`) run on the patched copy, into `build/rdu_eco1`, with release 1.3's pin placement from the base's place stage, which runs first |
| `make handoff` | from ECO 1's database: GDS, LEF, a late and an early Liberty view and SPEF at both corners, netlist, SDC and timing reports into `build/handoff` |
| `make signoff` | the whole flow with the ECO stage, `signoff run signoff/rdu.toml` beside ECO 1's flow, the hand-off views, `signoff run signoff/rdu_eco1.toml`, and the project's own checks on both (scan shift simulation, four-state simulation, SLVT share, floorplan and scan targets, at most 4,000 hold buffers) |
| `make handoff-compare` | the hand-off views against each other and against the database's own timing |
| `make clock-latency`, `make hold-buffers`, `make correlate` | clock arrival by group, hold buffers by group, and global route against the extracted layout with the falls by margin class, on a run after sign-off |
| `make bench`, `make xcheck` | the testbench runs in Verilator, the four-state simulation in Icarus |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make scan-sim` | a pattern shifted through every scan chain of a netlist |
| `make check-floorplan`, `make check-vt` | the floorplan, scan and SLVT targets on a database |

The design is one flat level, so the flat-timing script that a hierarchy needs does not apply. The SDC sets no clock-path slew limit, so no clock slew script applies either.

## Closed and open

Closed in release 1.0 (commit 63714c6, run p8), and held in release 1.1:
- The specification and the review table, the protocol models, the complete RTL (frozen at commit 0881026), and the testbench with all twelve runs passing. Coverage is 100% of lines and 99.6% of branches (the branch left is the test-mode reset bypass), and the mutants are at the bar with one survivor, `u_regs.pending` stuck at 1, which the bench record shows step by step to be equivalent to the design under the 2:1 clock relation (`runs/bench_weak_spots.rst`).
- Timing in both modes at SS, TT and FF, electrical limits, the power grid and IR drop, DRC, LVS, gate-level simulation and equivalence on the signed-off database, and the project's own checks (scan shift simulation of the final netlist, four-state simulation, SLVT share, floorplan and scan targets).

Closed in release 1.1 (commit e38144e, run p11):
- Scan chains through whole clock groups and, after the tree, through whole leaves: 15 chains of 776 flops on `clk` and one of 98 on `clk_axi`, with each scan input's net named for its port at the stitching, so that the ECO stage only checks the names. Each stitching checks that every logic input keeps its driving cell. No lockup latch is used, and the plan says why. Scan shift hold buffers fell from 15,232 to 547, and the scan shift simulation passes.
- Every clock gate, free-tree leaf and SRAM clock buffer balanced at both corners, on a clock wire estimate taken from run p8's extraction (M6). The balanced registers lie within 31.0 ps at SS and 24.3 ps at FF once routed, against aims of 35 and 25 ps. `make clock-latency` reports the group means by class.
- `clk_axi` level with `clk` once routed: its mean is 0.7 ps before the balanced registers' mean at SS and 1.8 ps after it at FF (22 ps late at SS in release 1.0), from a chain that mixes SLVT and LVT buffers.
- Column 7's SRAM clocked from a buffer beside its pins, on a net 10.7 um away (40 um in release 1.0).
- The ingress capture registers and the column pipeline clocked about 30 ps (SS) and 18 ps (FF) before the mean, and the registers behind `out_ready` at the mean, inside the port skew window (40.3 ps of 47.05 ps). The `in_data` paths' hold margin is 6 ps, from the largest fall of their routed slack below the estimate (5.3 ps in runs p8 and p9).
- The job's targets: 3,679 hold buffers after the ECO stage (at most 5,000; `make hold-buffers`: 215 at the SRAM inputs, 1,498 behind the ingress ports, 547 on scan shift, 1,419 other), 53.8% utilization after routing (at most 54%), 86.4 mW on the workload at TT (at most 87.5 mW), and every figure of release 1.0 held. The floorplan check holds placement to 52% within 3 points and the built layout to 54%, and it fails on run p8's routed database (59.9%).
- The review of the scan and clock plan (cases C1 to C12 in `doc/design_review.rst`), and the reason why the platform bars the HB delay cells, which stay unused.
- The hand-off views of run p11 (`make handoff`) and their comparison with each other and with the database (`make handoff-compare`: HANDOFF COMPARE PASS), and the integration notes with figures generated from run p11 (`doc/integration_figures.rst`). That comparison named seven ports, and over every output the views' latest clock-to-output was later found up to 23.8 ps early at SS, which release 1.2 mends.

Closed in release 1.2 (commit b2549d1, run p12), with sign-off passing:
- The cause of the decode's lost setup: its select nets were buffered as chains up to nine deep along the control band, and their many-pin nets routed up to 44% of their length outside their guides on M4 to M6 (`runs/p12_release_1_2.rst`, with a picture of the nets). The flow now builds those trees by location ahead of detailed placement, and `u_decode.c2_bad` went from +31.4 to +223 ps at global route.
- Setup and hold margins by path class, derived in the plan from run p11's `make correlate` and applied as clock uncertainty on each class's capture pins, and the ECO stage repairing to the block's slack targets. Setup at SS is +16.2 ps (target at least +15) and hold at FF +6.6 ps in both modes (target at least +5), with 3,932 hold buffers (at most 4,000: 490 at the SRAM inputs, 1,533 behind the ingress ports, 336 on scan shift, 1,573 other) and 86.8 mW (at most 87.5). SLVT share, IR drop, port budgets and the clocks check held.
- Boundary views for hold: an early and a late Liberty view at each corner, each corner written in a session of its own, with sign-off's derate in the constraints and the derate commands for the clock-to-output arcs in the integration notes. `make handoff-compare` checks the latest and earliest clock-to-output of all 605 timed outputs (HANDOFF COMPARE PASS on run p12's views, within 0.12 ps) and fails on a view moved by 10 ps.

Closed in release 1.3 (commit 81f95c1, run p13), with sign-off passing:
- The cause of release 1.2's clock spread: from the balance's estimate to the routed tree the groups moved by -19 to +5 ps at SS and -4 to +13 ps at FF, on the tree's nets above them and more in the north half (`runs/p13_release_1_3.rst`). The ECO stage now trims the routed tree by swapping late groups' own cells to SLVT, which changes no wire, and the balanced registers lie within 29.2 ps at SS and 23.6 ps at FF (aims 35 and 25). The plan's change was reviewed (cases T1 to T5 in `doc/design_review.rst`).
- Setup +19.8 ps at SS, hold +5.7 ps at FF in both modes, 3,933 hold buffers and 86.9 mW, with the SLVT share (2.27%), IR drop, port budgets and the clocks check held.

Done for release 1.4, not signed off:
- Interface revision 2 as a change against revision 1, the RTL, model, testbench and flow patches, the patched copy (`make eco1-source`), and `signoff/rdu_eco1.toml` with the locked limits under the ECO's name, a `[frozen]` table against the base's final database that keeps the ports, pins, pin order and outline, and the slack and power goals. `signoff run signoff/rdu_eco1.toml --only lock,design,bench` runs in CI.
- The reset mend (`eco/reset.patch`): each synchronizer samples both edges of its pin, so the synchronized reset is a register of its own clock, and a domain enters reset at the second or third edge after its pin falls. The minimum lengths of revision 2 are 10 `clk` and 6 `clk_axi` cycles. The bench of revision 2 fails without the mend in six of its twelve runs, on a monitor of the ready and valid ports, and its `reset_axi` run drops each reset inside the other clock's cycles of a tree enable, a counter clear and a read. The four-state bench of revision 2 (`eco/xcheck.patch`) checks from the third edge of each clock. The mend was reviewed from the requirements and the plan (cases M1 to M5 in `doc/design_review.rst`).
- The layout of the patched copy by the whole flow (`make eco1`, commit 00ab08d): `eco/flow.patch` keeps the synchronizer stages, now plain flops, out of the scan swap and lets the stitching accept them, and has the stitching join a scan input's new net before it sweeps the old one, which lost chain 14 on the copy's placement (run p19, try 1). Its pin hook places every pin where release 1.3's io placement put it, from the pin placement file that the base's place stage writes (`3_2_place_iop.tcl`), so `make eco1` runs the base through placement first. The copy's route and ECO stage run at 14 threads (`ROUTE_CORES`), the base's at 8. `make hold-buffers` takes `HOLD_LIMIT` and fails above it, and `make signoff` holds both levels to 4,000. The plan's ECO 1 section was reviewed again for this method (cases L1 to L8 in `doc/design_review.rst`).
- The copy's own clock trim (`eco/flow.patch`, commit a8c66b9; plan, section Clock trim of the copy): a group's late registers are tried in turn, tree buffers above a group's padding whose every clock pin is a balanced register may be swapped, and each swap is timed and taken back where a register falls below the spread limit (25 ps at SS, 22 ps at FF). With release 1.3's trim the copy's balanced registers lay 25.8 ps apart at SS and 27.8 ps at FF (run p20), with this trim 23.9 and 24.5 ps (run p21), within the aims of 35 and 25 ps. Review cases T1 and T2 in `doc/design_review.rst` name the change.
- The hand-off views of release 1.4 and their comparison (`make handoff-compare`: HANDOFF COMPARE PASS on run p21's views), and the integration notes with figures generated from run p21 (`doc/integration_figures.rst`), among them the 779 shift cycles of a full scan load.
- The change on release 1.3's routed database (run p17), with its patch finder (`scripts/eco_cones.py`), its stage (`flow/eco1.tcl`, `flow/eco1_free_nets.py`, `flow/eco1_routed.tcl`), its swaps on the routed database (`flow/eco1_trim.tcl`, `flow/eco1_trim_apply.tcl`, `flow/eco1_pin_cover.py`) and its except list (`scripts/eco1_except.py`). These stay in the tree outside the build and CI, and run with `make eco1` at commit 0eaa13b.
- The ECO stage (`flow/eco.tcl`) takes off the hold false path on `in_data` that the global route's settings set, before it judges and repairs hold. Runs p12 and p13 read +10.0 and +9.8 ps of hold in the stage where sign-off gave +6.6 and +5.7 ps on the `in_data` paths. On the database that the stage judges (run p15), its worst setup and hold agree with sign-off's to 0.01 ps. On the ECO's own database (run p16) the stage read +9.57 ps of hold after its route and sign-off +9.1 ps, on an ingress path.
- The interface specification states the window at a core reset release from the last `clk_axi` cycle before it, and the outcomes that it left open (refused reads, `STATUS` after the fall of `rst_n`, a disable with other bits set, the overflow flag at an enable or a cut, a cut after its tree's entry was written, the fields of a result after a restart, when counter 6 counts, the credit of a multi-beat re-send, queued and in flight).

Open:
- Release 1.4 (run p21) is not signed off: its utilization after routing is 54.1% against at most 54%, the base's miss. Run p21's `make signoff` started on run p20's build folder, whose stages up to the copy's ECO stage matched commit a8c66b9 by content; no build from an empty folder has run at that commit.
- The last finished layout that holds the mend (attempt i) misses setup at SS by 0.24 ps at `u_regs.access_word[3]` to `u_regs.response_data[15]` (target +15 ps), rerouted 7,042 nets against the job's 3,000 and took 60 minutes against 30, because the detailed router, started on a routed database, works through the whole block and rips up kept nets at its markers (`runs/p17_eco1_routed.rst`). A layout by the whole flow has no ECO stage on release 1.3's database, so those two limits do not apply to it, and its own run time is in its record.
- On the ingress paths the ECO stage reads more hold than sign-off on the same database (+6.38 against +5.2 ps at `in_data[196]` before its repair in run p15; in run p16 the stage's worst hold after its route, +9.57 ps, lay above sign-off's +9.1 ps at an ingress path), because the constraints take the ingress input delays' reference pin from the register nearest the mean arrival at every loaded corner: the stage loads both corners and picks one register, sign-off loads one corner at a time and picks one for each. In ECO 1 the 32 new flops moved the mean, and sign-off's reference register for the port inputs changed from `u_result.g_entry[7].value[23]` to `u_column_4.g_entry[7].value[38]`, so the stage read +8.90 ps where sign-off read +4.5 ps in attempt e and +5.7 ps in attempt g of run p17, at `scan_in[1]` and the ingress paths.
- Counting the ingress paths, the ECO stage adds 74 hold buffers where run p13's added 12, and the block has 3,995 against the job's 4,000 (`make hold-buffers` on run p16's ECO database: 490 at the SRAM write pins, 1,595 behind the ingress ports, 337 on scan shift, 1,573 others). Attempt i of ECO 1 also has 3,995.
- The bench of revision 2 does not watch the inputs of the other domain's registers, because sign-off's design check refuses a bench that reaches inside the design. Sign-off's crossing check passed on the synthesized netlist of the patched RTL (run p15's record): the reset pins reach only the synchronizers' first stages, and it leaves the paths between `clk` and `clk_axi`, among them those from each synchronized reset, to timing, which proves arrival and not what those registers hold when a reset lands in a transfer (an AXI reset in the apply cycle of a tree enable, a core reset in each cycle of a read; review case L4). On ECO 1's final database of run p17 (attempt g) sign-off's crossing check passed.
- Utilization after routing is 54.1% (54.2% for the base in runs p16 and p20, 54.1% for release 1.4 in runs p20 and p21, 54.4% for attempt i of ECO 1 in run p17) against the job's 54%, so the floorplan check fails and releases 1.2, 1.3 and 1.4 and main's flow are not signed off. Three attempts missed it (54.1%, 54.2% and 54.1% at global route), and power recovery, which met it, cost 12 ps of setup. It stands in `signoff/pending`.
- The routed slack of the tracker and of the rest fell further below the estimate in run p12 than in run p11, so the ECO stage repairs and routes again the nets that its repair touched. The margins that run p12's correlation gives were not set, and the plan says why. The scan inputs and the ingress paths keep hold margins below the derived ones, to hold the hold-buffer count.
- 1,595 hold buffers remain behind the ingress ports in the base, and 1,670 in release 1.4. The early clock that would cover the derate on a port path is bounded by the port skew window at SS.
- The route pass by pass reads back about 1,326 markers of the routed database that are not in it at the end of the route stage: metal spacing between the clock tree's root nets, which carry a non-default rule, and `VDD` or `VSS` (run p16, on the base's final database with nothing changed). Its first two passes therefore each take about as long as a full pass of the router (15 and 16 minutes in run p16), and the second reroutes those root nets near the rails after the clock trim. Sign-off's routing check holds such nets to the LEF's spacing, and passed. The stage gives the route up for the full route after five passes without a lower count or 40 passes in all.
- The SRAM has a typical-only abstract view, so its timing at both corners, its power and its share of the IR drop are estimates.
- Signals route on M2 to M7 (the requirements allow M1 to M7). The Murphi models have not been run at eight entries.
