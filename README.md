# Martos-RDU

Martos-RDU is the in-network reduction unit of one 400G port of a 25.6 Tb/s switch. It adds the INT32 vectors that the children of a reduction tree send, discards retransmitted, stale and early contributions, and sends each sum once toward the parent, or toward the children where the tree is rooted here. It is hardened in ASAP7 as one flat macro, `rdu`, for 1.0625 GHz (941 ps) at SS (0.63 V, 100 C), with eight `fakeregfile_128x64` SRAMs holding 32 slots of four 512-bit beats.

![routed layout, run p8](runs/rdu_layout.png)

The picture is the signed-off design of run p8 (grey SRAMs, blue flops, green logic, orange buffers, magenta clock gates, red taps, dark grey fillers), drawn by `make picture`.

**Release 1.0 is signed off.** `make signoff` on run p8 gives `SIGNOFF PASS rdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record`, and the project's own checks pass. Sign-off ran in a fresh clone without the lock folder beside it, so its lock check had nothing to compare; `signoff lock` in the development checkout gives LOCK PASS. Release 1.0 is the commit that carries this README; its RTL is that of commit 0881026 and its flow and sign-off configuration those of commit 9a261c3, built as run p8 (`runs/p8_closure.rst`), and the figures below come from that run unless another is named.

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

Closed:
- The specification and the review table, the protocol models, the complete RTL (frozen at commit 0881026), and the testbench with all twelve runs passing. The two runs added for this release, `+test=meeting` and `+test=unaligned`, judge the meeting rules, the counter clear and register reads against changes of their slots by the distance between an access and a header, and unaligned AXI addresses, whose handling the interface specification now settles (bits 1:0 are not decoded). The four-state run checks from the first edge of each clock. Each new check fails on a fault planted in a copy of the RTL, and two of them are sign-off faults. Coverage is 100% of lines and 99.6% of branches (the branch left is the test-mode reset bypass), and the mutants are at the bar with one survivor, `u_regs.pending` stuck at 1, which the bench record shows step by step to be equivalent to the design under the 2:1 clock relation (`runs/bench_weak_spots.rst`).
- Timing in both modes at SS, TT and FF on the signed-off database, with every sign-off check of run p8 passing. The repair margins (setup 30 ps, hold 15 ps) come from the gap between the estimate at global route and the routed extraction on the 100 worst endpoints of run p6 (`runs/p6_correlation.rst`), and the hold repair repeats until a pass adds no cell. `scan_en` is timed in one core period without any exception. The flow's fast corner reads the SRAM's timing arcs, shown by its hold at an SRAM write data pin equalling sign-off's (p6 record).
- Electrical: no pin over the slew or load limits at either corner, and a buffer at every port that switches, the scan ports buffered at stitching. The flow's design repair works under a fanout limit of 24 and with slew and load margins, after placement, after the tree and at global route.
- The clock tree: after the tree builder, each clock gate's group and the free tree are padded with BUFx4 buffers to one insertion at SS, and each SRAM is clocked from a buffer beside its pins in parallel with the nearest register leaf, balanced with its column (the derivation is in the design plan, under Clocks). Routed, the registers of `clk` lie within 40.5 ps at SS and 30.5 ps at FF, against 75.0 and 43.6 ps in run p6.
- The ECO stage is part of `make handoff` and `make signoff`: on the routed database of run p8 it inserted 9 hold buffers for 9 AXI-domain endpoints at -3.9 ps, routed every net again and wrote its database ahead of every extraction, and it gives the scan inputs' nets their ports' names.
- The hand-off views of run p8 (`make handoff`): GDS, LEF, Liberty with supply pins and SPEF written one session a corner, the final netlist, the SDC of both modes and setup and hold reports at both corners in both modes. `make handoff-compare` passes on them: the netlist, LEF, both Liberty views and the database have the same 1,306 ports, every pin is on its planned edge and layer, and at eleven named ports the Liberty's setup, hold and clock-to-output figures agree with the block's own timing under the view's conditions within 1.0 ps. The integration notes give the outline, pins, keep-outs, clocks, budgets, resets, test and power, with the measured figures generated from run p8 (`doc/integration_figures.rst`).
- The project's own checks on the signed-off database and netlist: the scan shift simulation of the final netlist (`SCAN SHIFT PASS: 16 chains, longest 776 stages, 14134 bits checked in 1616 cycles`), the four-state simulation (`XCHECK PASS 280 cycles and 30 result beats`), the SLVT share (1.49%) and the floorplan and scan targets (utilization 59.9% after routing, within the 45 to 60% that the check allows). Each of them is seen to fail on its planted fault under sign-off's `faults` check, which passed 9 of 9.
- Gate-level simulation of the final netlist and the synthesized netlist, every bench run (the workload, both reset runs and the rest) from three random starts and from all ones, by sign-off's `gatesim` check.
- The stage thread count is fixed at 8, and every stage reruns when the content of its inputs changes.

Open:
- One `make signoff` from a clean checkout was not run from start to end. Run p8 was built in a fresh clone with an empty build folder over four invocations, the stages of each rerun only when the content of their inputs had changed (`runs/p8_closure.rst`).
- The clock spread after routing is 40.5 ps at SS, above the aim of 35 ps, from the free tree's own spread and the gates with more than one leaf.
- The router does not route only what an ECO changed: on a routed database it works through every net, and with the repair's cells among the old wires it diverged (p6 record). The ECO stage therefore routes every net again whenever it changes anything, which cost 81 minutes in run p8 and moves every wire.
- Hold buffers: 20,202, which is 28% of the 72,457 cells after routing (15,232 on scan shift steps, 2,863 behind the ingress ports, 1,618 on other paths and 489 at the SRAM inputs). The 15 ps margin applies to every shift step, and the gates' groups, balanced at SS, come out up to 55 ps apart at FF. Utilization is 50% at placement against the planned 52%, and 59.9% after routing, and the cell count is above the requirement's estimate of about 50,000 (the locked ceiling is 100,000).
- `clk_axi`, built to the insertion of `clk` on placement estimates, arrives 22 ps after `clk` at SS and level with it at FF once routed; the port skew check passes.
- The stitching leaves each scan input's name on the net behind its port buffer, and the ECO stage swaps the names before it writes the netlist. The fix at the stitching itself would rerun the flow from placement and has not been made.
- Column 7's SRAM is clocked from a register leaf about 40 um from its pins.
- The SRAM has a typical-only abstract view, so its timing at both corners, its power and its share of the IR drop are estimates. The Liberty views of the block leave out the 5% derates and give maximum clock-to-output only.
- Signals route on M2 to M7 (the requirements allow M1 to M7). The Murphi models have not been run at eight entries.
