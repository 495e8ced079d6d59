# Martos-RDU

Martos-RDU is the in-network reduction unit of one 400G port of a 25.6 Tb/s switch. It adds the INT32 vectors that the children of a reduction tree send, discards retransmitted, stale and early contributions, and sends each sum once toward the parent, or toward the children where the tree is rooted here. It is hardened in ASAP7 as one flat macro, `rdu`, for 1.0625 GHz (941 ps) at SS (0.63 V, 100 C), with eight `fakeregfile_128x64` SRAMs holding 32 slots of four 512-bit beats.

![routed layout, run p8](runs/rdu_layout.png)

The picture is the signed-off design of run p8 (grey SRAMs, blue flops, green logic, orange buffers, magenta clock gates, red taps, dark grey fillers), drawn by `make picture`.

**Release 1.0 is signed off.** `make signoff` on run p8 gives `SIGNOFF PASS rdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record`, and the project's own checks pass. Sign-off ran in a fresh clone without the lock folder beside it, so its lock check had nothing to compare; `signoff lock` in the development checkout gives LOCK PASS. Release 1.0 is commit 63714c6; its RTL is that of commit 0881026 and its flow and sign-off configuration those of commit 9a261c3, built as run p8 (`runs/p8_closure.rst`). The table below gives release 1.0's figures, from run p8 unless another is named.

**This commit is not signed off.** It carries the scan, clock and hold changes that follow release 1.0, on the same RTL and testbench: chains stitched through whole clock groups and leaves, every clock gate and free-tree leaf balanced at SS and FF, the column pipeline and the SRAMs clocked early, a 6 ps hold margin on the `in_data` paths, and a floorplan check held to 52% at placement and 54% after routing (`doc/plan.rst`, `runs/p9_hold_recovery.rst`). Run p9, at commit 13e0466, routed clean with 3,691 hold buffers (20,202 in run p8), 53.8% utilization after routing (59.9%), 55,570 cells (72,457), setup +5.9 ps at SS and hold +2.6 ps at FF. Its sign-off failed on the logic of 19 registers, which the chains' second stitching had changed (`gatesim`, `equiv` and `rtl`, and `power` and `ir` for want of activity). Commit 81cb0a4 fixes the stitching, and commit 254fab4 makes every stitching check that each logic input keeps its driving cell. Run p10, one `make signoff` at commit 81cb0a4 in a fresh clone, had not finished when this commit was made. `signoff/pending` lists the five checks.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS | 941 ps | setup slack +18.5 ps at SS, +205.3 ps at FF, all 49,792 endpoints | run p8, sign-off |
| hold at FF | 8 ps uncertainty, met | hold slack +5.6 ps at FF, +19.1 ps at SS | run p8, sign-off |
| shift mode | 10 ns | setup +4.59 ns at SS, hold as in functional mode | run p8, sign-off |
| ingress, egress, AXI4-Lite budgets | 376/423, 376/470, 1035 ps | in the SDC of both modes; sign-off's `sdc` and `clocks` checks pass (port registers within 20.4 ps of the mean) | run p8, sign-off |
| utilization | 52% | 50% placed, 59.9% after routing, with 20,202 hold buffers | run p8 |
| aspect ratio | 5:1 | 5.00 (die 324.0 x 64.8 um, 20,995.2 um2) | run p8 |
| SLVT share | at most 32% | 1.49% of the 72,457 cells after routing (taps, fillers and macros left out) | run p8, `make check-vt` |
| layers | signals M1 to M7, power M8 and M9 | signals routed on M2 to M7, supply pins on M9; sign-off's `routing` and `drc` checks pass | run p8, sign-off |
| static IR drop | within 3% a rail | 1.86% on VDD, 1.85% on VSS (2 mW a macro, an estimate) | run p8, sign-off |
| placed cells | about 50,000 | 51,378 with taps at placement; 72,457 without taps, fillers and macros after routing | run p8 |
| clock tree | balanced | `clk` 375.1 ps mean at SS, registers within 40.5 ps (30.5 ps at FF), SRAM pins 8 to 30 ps after the mean; clock pin slew 36.7 ps | run p8, `make clock-latency` |
| accepted beats a cycle | at least 0.98 | 1.0000 | bench `+test=workload` |
| latency | at most 7 cycles | 6 | bench `+test=workload` |
| power | not given | 87.5 mW at TT on the workload, 62.9 mW of it the SRAMs' stated figure (an estimate) | run p8, sign-off |

## What is here

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file, top `rdu` with parameter `CHILDREN` = 32 |
| `sim/` | the project's simulation model of the SRAM, which corrupts a read of a word written in the same cycle |
| `model/` | the transaction-level reference model and the Murphi models of the protocol (`make model`) |
| `tb/` | the self-checking testbench (twelve runs) and the four-state bench (`make xcheck`) |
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
| `bash .ci/run` | the test command of CI: `signoff run signoff/rdu.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and `make check-floorplan check-vt` |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow into `build/rdu`, each stage rerun when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database (`build/rdu/results/asap7/rdu/eco`): repair only where sign-off would fail, then the final report and the stream-out again |
| `make handoff` | from the ECO stage's database: GDS, LEF, Liberty and SPEF at both corners, netlist, SDC and timing reports into `build/handoff` |
| `make signoff` | the whole flow with the ECO stage, the hand-off views, `signoff run signoff/rdu.toml` and the project's own checks (scan shift simulation, four-state simulation, SLVT share, floorplan and scan targets) |
| `make handoff-compare` | the hand-off views against each other and against the database's own timing |
| `make clock-latency`, `make hold-buffers`, `make correlate` | clock arrival by group, hold buffers by group, and global route against the extracted layout, on a run after sign-off |
| `make bench`, `make xcheck` | the testbench runs in Verilator, the four-state simulation in Icarus |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make scan-sim` | a pattern shifted through every scan chain of a netlist |
| `make check-floorplan`, `make check-vt` | the floorplan, scan and SLVT targets on a database |

The design is one flat level, so the flat-timing script that a hierarchy needs does not apply. The SDC sets no clock-path slew limit, so no clock slew script applies either.

## Closed and open

Closed in release 1.0 (commit 63714c6, run p8):
- The specification and the review table, the protocol models, the complete RTL (frozen at commit 0881026), and the testbench with all twelve runs passing. Coverage is 100% of lines and 99.6% of branches (the branch left is the test-mode reset bypass), and the mutants are at the bar with one survivor, `u_regs.pending` stuck at 1, which the bench record shows step by step to be equivalent to the design under the 2:1 clock relation (`runs/bench_weak_spots.rst`).
- Timing in both modes at SS, TT and FF, electrical limits, the power grid and IR drop, DRC, LVS, gate-level simulation and equivalence on the signed-off database, and the project's own checks (scan shift simulation of the final netlist, four-state simulation, SLVT share, floorplan and scan targets).
- The hand-off views of run p8 (`make handoff`) and their comparison with each other and with the database (`make handoff-compare`), and the integration notes with figures generated from run p8 (`doc/integration_figures.rst`).

Closed at this commit, as run p9 measured them:
- Scan chains through whole clock groups and, after the tree, through whole leaves, 16 chains of 776 flops on `clk` and one of 98 on `clk_axi`, with each scan input's net named for its port at the stitching, so that the ECO stage only checks the names. Scan shift hold buffers fell from 15,232 to 551, and the scan shift simulation passes.
- Every clock gate, free-tree leaf and SRAM clock buffer balanced at both corners, on a clock wire estimate taken from run p8's extraction (M6). The balanced registers lie within 32.5 ps at SS and 25.1 ps at FF once routed, against aims of 35 and 25 ps.
- `clk_axi` level with `clk` once routed, +0.7 ps at SS and +0.3 ps at FF (+22.3 ps at SS in run p8), from a chain that mixes SLVT and LVT buffers.
- Column 7's SRAM clocked from a buffer beside its pins on a net 10.7 um away (40 um in run p8).
- The ingress capture registers and the column pipeline clocked about 30 ps (SS) and 18 ps (FF) before the mean, and the registers behind `out_ready` at the mean, inside the port skew window (38.9 ps of 47.05 ps). The `in_data` paths' hold margin is 6 ps, from the largest fall of their routed slack below the estimate (5.3 ps in runs p8 and p9).
- Hold buffers 3,691 in all after the ECO stage (at most 5,000 was the aim) and utilization 53.8% after routing (at most 54%). The floorplan check now holds placement to 52% within 3 points and the built layout to 54%, and it fails on run p8's routed database (59.9%).
- The review of the scan and clock plan (cases C1 to C12 in `doc/design_review.rst`), and the reason why the platform bars the HB delay cells, which stay unused.

Open:
- Sign-off at this commit. Run p9's sign-off failed on the stitching fault that commit 81cb0a4 fixes, and run p10, which checks the fix, has not finished. Release 1.1 needs one uninterrupted `make signoff` from an empty build folder in a fresh clone with the lock beside it, and it has not been run.
- Power on the workload at TT and IR drop were not measured on run p9, so the aim of at most 87.5 mW is open.
- Slack is thinner than in release 1.0: setup +5.9 ps at SS (the decode's paths fell up to 31.8 ps below the estimate, against a 30 ps margin) and hold +2.6 ps at FF (the SRAM write data fell up to 18.4 ps, against 15 ps).
- 1,498 hold buffers remain behind the ingress ports. The early clock that would cover the derate on a port path is bounded by the port skew window at SS.
- The router does not route only what an ECO changed, so the ECO stage routes every net again whenever it changes anything (81 minutes in run p8).
- The SRAM has a typical-only abstract view, so its timing at both corners, its power and its share of the IR drop are estimates. The Liberty views of the block leave out the 5% derates and give maximum clock-to-output only.
- Signals route on M2 to M7 (the requirements allow M1 to M7). The Murphi models have not been run at eight entries.
