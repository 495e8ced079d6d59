# Martos-RDU

Martos-RDU is the in-network reduction unit of one 400G port of a 25.6 Tb/s switch. It adds the INT32 vectors that the children of a reduction tree send, discards retransmitted, stale and early contributions, and sends each sum once toward the parent, or toward the children where the tree is rooted here. It is hardened in ASAP7 as one flat macro, `rdu`, for 1.0625 GHz (941 ps) at SS (0.63 V, 100 C), with eight `fakeregfile_128x64` SRAMs holding 32 slots of four 512-bit beats.

![placed layout, run p3](runs/rdu_layout.png)

The picture is the placed design of run p3 (grey SRAMs, blue flops, green logic, orange buffers, magenta clock gates, red taps), drawn by `make picture`.

**The design is not signed off.** No run has yet finished detailed routing and a whole sign-off run. The figures below come from commit 0881026 (RTL and bench), run p3 at commit 7ec55fc (placement) and run p4 at commit 8bc26a7 (clock trees and global route).

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS | 941 ps | WNS -0.24 ps at global route with propagated clocks (-30.1 ps at placement) | runs p4, p3 |
| ingress, egress, AXI4-Lite budgets | 376/423, 376/470, 1035 ps | not measured yet (sign-off only) | |
| utilization | 52% | 51.8% planned, 48.4% placed, 55% after the tree and 10,622 hold buffers | runs p3, p4 |
| aspect ratio | 5:1 | 5.00 (die 324.0 x 64.8 um) | run p3 |
| SLVT share | at most 32% | 0% | run p3, `make check-vt` |
| layers | signals M1 to M7, power M8 and M9 | signal pins on M4 and M5, supply pins on M9, routing limited to M7 | run p3, `make check-floorplan` |
| static IR drop | within 3% a rail | not run yet | |
| placed cells | about 50,000 | 46,126 cells and 3,212 taps at placement, 58,823 instances after the tree and hold repair | runs p3, p4 |
| accepted beats a cycle | at least 0.98 | 1.0000 | bench `+test=workload` |
| latency | at most 7 cycles | 6 | bench `+test=workload` |

## What is here

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file, top `rdu` with parameter `CHILDREN` = 32 |
| `sim/` | the project's simulation model of the SRAM, which corrupts a read of a word written in the same cycle |
| `model/` | the transaction-level reference model and the Murphi models of the protocol (`make model`) |
| `tb/` | the self-checking testbench (ten runs) and the four-state bench (`make xcheck`) |
| `constraints/` | `rdu_func.sdc` and `rdu_shift.sdc` for sign-off, `rdu_flow.sdc` for the flow |
| `flow/` | OpenROAD-flow-scripts settings by stage and the hooks for floorplan, macros, pins, power grid, taps, scan swap and stitching, and the clock tree |
| `scripts/` | own checks: floorplan and scan targets, SLVT share, scan shift simulation, layout picture |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the design plan, the interface specification, the design review, the protocol models, the integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The tools are those of the machine: OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is needed by the tests. `make model` needs the Debian package `rumur`.

| command | does |
|---|---|
| `bash .ci/run` | the test command of CI, about 19 minutes on this machine: `signoff run signoff/rdu.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and `make check-floorplan check-vt` |
| `make place`, `make cts`, `make route`, `make final` | the flow into `build/rdu`, each stage rerun when the content of its inputs changes |
| `make bench`, `make xcheck` | the testbench runs in Verilator, the four-state simulation in Icarus |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make scan-sim` | a pattern shifted through every scan chain of a netlist |
| `make check-floorplan`, `make check-vt` | the floorplan, scan and SLVT targets on a database |

The design is one flat level, so the flat-timing script that a hierarchy needs does not apply.

## Closed and open

Closed: the specification and the review table, the protocol models, the complete RTL, the testbench with every run passing, coverage of 100% of lines and 99.6% of branches (the branch left is the test-mode reset bypass, which the functional bench holds low), mutants at the bar with one survivor (a capture enable in `rdu_regs` that no access can reach), the four-state simulation, gate-level simulation of the synthesized netlist (every run passes from three random starts and from all ones; the final netlist does not exist yet), 16 scan chains stitched in placement, the constraints of both modes, the flow through placement with its checks, and `signoff run --early` with no failing item (run p3).

RTL freeze is declared at commit 0881026: `rtl/` and `sim/` have not changed since, and later RTL changes need a reason from a report, a review or a failing test. The outline is 324.00 x 64.80 um (20,995.2 um2 of die), with a core of 321.84 x 62.64 um.

Open:
- Detailed routing does not converge yet: run p4 stood at 5,492 violations after five passes, nearly all on M4 and M5, and was stopped. GDS, the hand-off views and a whole sign-off run have not been made.
- Hold repair added 10,622 buffers, mostly on the ingress inputs, and took utilization to 55%.
- The outline is not yet among the locked limits.
