# Martos-RDU

Martos-RDU is the in-network reduction unit of one 400G port of a 25.6 Tb/s switch. It adds the INT32 vectors that the children of a reduction tree send, discards retransmitted, stale and early contributions, and sends each sum once toward the parent, or toward the children where the tree is rooted here. It is hardened in ASAP7 as one flat macro, `rdu`, for 1.0625 GHz (941 ps) at SS (0.63 V, 100 C), with eight `fakeregfile_128x64` SRAMs holding 32 slots of four 512-bit beats.

![routed layout, run p11](runs/rdu_layout.png)

The picture is the signed-off design of run p11 (grey SRAMs, blue flops, green logic, orange buffers, magenta clock gates, red taps, dark grey fillers), drawn by `make picture` from the ECO stage's database.

**Release 1.1 is signed off.** It is commit e38144e, built as run p11: one uninterrupted `make signoff SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder and the lock folder beside it, from 23:26:44 UTC on 2026-12-25 to 01:49:03 UTC on 2026-12-26 (exit status 0). It gives `SIGNOFF PASS rdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`, with the lock check passing, and the project's own checks pass (`runs/p11_release_1_1.rst`). Release 1.1 has the RTL of commit 0881026 and the testbench of release 1.0, and carries the scan, clock and hold changes of `doc/plan.rst`: chains stitched through whole clock groups and leaves, every clock gate and free-tree leaf balanced at SS and FF, the column pipeline, the ingress capture registers and the SRAMs clocked early, a 6 ps hold margin on the `in_data` paths, and a floorplan check held to 52% at placement and 54% after routing. Against release 1.0 it has 3,679 hold buffers instead of 20,202, 53.8% utilization after routing instead of 59.9%, 55,555 cells instead of 72,457 and 86.4 mW instead of 87.5 mW. The figures below are run p11's; this commit records them and changes no input of the build apart from the integration figures' generator, which now lists the register classes of the clock report.

**Release 1.0** is commit 63714c6 (run p8, `runs/p8_closure.rst`), which gave `SIGNOFF PASS rdu: 28 passed` with 20,202 hold buffers, 59.9% utilization after routing, setup +18.5 ps at SS, hold +5.6 ps at FF and 87.5 mW. It stays buildable from its commit.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS | 941 ps | setup slack +0.1 ps at SS, +157.5 ps at TT, +215.8 ps at FF, all 49,792 endpoints | run p11, sign-off |
| hold at FF | 8 ps uncertainty, met | hold slack +2.7 ps at FF, +11.1 ps at TT, +20.3 ps at SS | run p11, sign-off |
| shift mode | 10 ns | setup +4.58 ns at SS, hold as in functional mode | run p11, sign-off |
| ingress, egress, AXI4-Lite budgets | 376/423, 376/470, 1035 ps | in the SDC of both modes; sign-off's `sdc` and `clocks` checks pass (port registers within 40.3 ps of the mean, of 47.05 ps allowed) | run p11, sign-off |
| utilization | 52% | 49.7% placed, 53.6% after the tree, 53.8% after routing, with 3,679 hold buffers | run p11, `make check-floorplan` |
| aspect ratio | 5:1 | 5.00 (die 324.0 x 64.8 um, 20,995.2 um2) | run p11 |
| SLVT share | at most 32% | 2.40% of the 55,555 cells after routing (taps, fillers and macros left out) | run p11, `make check-vt` |
| layers | signals M1 to M7, power M8 and M9 | signals routed on M2 to M7, supply pins on M9; sign-off's `routing` and `drc` checks pass | run p11, sign-off |
| static IR drop | within 3% a rail | 1.86% on VDD, 1.85% on VSS (2 mW a macro, an estimate) | run p11, sign-off |
| placed cells | about 50,000 | 55,555 without taps, fillers and macros after routing | run p11 |
| clock tree | balanced | `clk` 372.1 ps mean at SS; the 9,482 balanced registers within 31.0 ps at SS and 24.3 ps at FF, the 2,082 registers early by design on average 29.0 ps (SS) and 18.7 ps (FF) before them; `clk_axi` 376.6 ps at SS and 233.2 ps at FF against 372.1 and 228.0 ps; clock pin slew 42.3 ps | run p11, `make clock-latency`, sign-off |
| accepted beats a cycle | at least 0.98 | 1.0000 | bench `+test=workload` |
| latency | at most 7 cycles | 6 | bench `+test=workload` |
| power | not given | 86.4 mW at TT on the workload, 63.0 mW of it the SRAMs' stated figure (an estimate) | run p11, sign-off |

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
- The hand-off views of run p11 (`make handoff`) and their comparison with each other and with the database (`make handoff-compare`: HANDOFF COMPARE PASS), and the integration notes with figures generated from run p11 (`doc/integration_figures.rst`).

Open:
- Slack is thin, though met: setup +0.1 ps at SS on the decode's paths from its early port registers (`u_decode.port_tree[1]` to `u_decode.c2_bad`), whose routed slack fell up to 31.3 ps below the global-route estimate against the flow's 30 ps margin, and hold +2.7 ps at FF on column 4's SRAM write data, which fell up to 18.8 ps against the 15 ps margin. Release 1.0 had +18.5 and +5.6 ps. Two trials after the release run (`runs/p11_release_1_1.rst`) found that neither a 40 ps setup margin nor balancing the decode's port registers gives these paths more room: the decode path's data delay grows 29.4 ps (3%) from global route to extraction, because its high-fanout nets route 10 to 15% longer than their global route, while the 1,821 nets of the 300 worst paths come out 11% below the estimate in all. Finding why those control-band nets route longer, or a setup margin of their own for the decode's paths, is the next step, and needs a new release run.
- 1,498 hold buffers remain behind the ingress ports. The early clock that would cover the derate on a port path is bounded by the port skew window at SS.
- The router does not route only what an ECO changed, so the ECO stage routes every net again whenever it changes anything (81 minutes in run p8; nothing to change in run p11).
- The SRAM has a typical-only abstract view, so its timing at both corners, its power and its share of the IR drop are estimates. The Liberty views of the block leave out the 5% derates and give maximum clock-to-output only.
- Signals route on M2 to M7 (the requirements allow M1 to M7). The Murphi models have not been run at eight entries.
