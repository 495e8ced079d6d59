# Martos-RDU

Martos-RDU is the in-network reduction unit of one 400G port of a 25.6 Tb/s switch. It adds the INT32 vectors that the children of a reduction tree send, discards retransmitted, stale and early contributions, and sends each sum once toward the parent, or toward the children where the tree is rooted here. It is hardened in ASAP7 as one flat macro, `rdu`, for 1.0625 GHz (941 ps) at SS (0.63 V, 100 C), with eight `fakeregfile_128x64` SRAMs holding 32 slots of four 512-bit beats.

![routed layout, run p6](runs/rdu_layout.png)

The picture is the routed design of run p6 (grey SRAMs, blue flops, green logic, orange buffers, magenta clock gates, red taps, dark grey fillers), drawn by `make picture`.

**The design is not signed off.** Run p6 went through every stage to GDS and the hand-off views. `make signoff` on it gives SIGNOFF OPEN: 28 checks pass, and two fail, timing slack (-11.1 ps of setup at SS, -8.0 ps of hold at FF) and electrical (the slew limit on 275 pins, six scan ports without a buffer), with every failing item in `signoff/pending`. The figures below come from RTL commit 0881026 and run p6 (flow 935049d) unless another run is named.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS | 941 ps | setup WNS -11.1 ps, TNS -55.5 ps after routing (6 endpoints) | run p6, sign-off |
| hold at FF | 8 ps uncertainty, met | WNS -8.0 ps (82 endpoints) | run p6, sign-off |
| ingress, egress, AXI4-Lite budgets | 376/423, 376/470, 1035 ps | in the SDC of both modes; sign-off's `sdc` and `clocks` checks pass (port registers within 40.6 ps of the mean at SS, limit 47 ps) | run p6, sign-off |
| utilization | 52% | 51.8% planned, 48.4% placed, 54% after the tree and 9,284 hold buffers | runs p3, p6 |
| aspect ratio | 5:1 | 5.00 (die 324.0 x 64.8 um) | run p6 |
| SLVT share | at most 32% | 1.08% of the 58,197 cells after routing (taps, fillers and macros left out) | run p6, `make check-vt` |
| layers | signals M1 to M7, power M8 and M9 | signals routed on M2 to M7, supply pins on M9; sign-off's `routing` check passes | run p6, sign-off |
| static IR drop | within 3% a rail | 1.86% on VDD, 1.85% on VSS (2 mW a macro) | run p6, sign-off |
| placed cells | about 50,000 | 46,126 cells and 3,212 taps at placement, 58,197 cells without taps, fillers and macros after routing | runs p3, p6 |
| accepted beats a cycle | at least 0.98 | 1.0000 | bench `+test=workload` |
| latency | at most 7 cycles | 6 | bench `+test=workload` |
| power | not given | 85.7 mW at TT on the workload, 62.9 mW of it the SRAMs' stated figure | run p6, sign-off |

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
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow into `build/rdu`, each stage rerun when the content of its inputs changes |
| `make eco` | timing repair on the routed database, then the final report and the stream-out again (`build/rdu/results/asap7/rdu/eco`) |
| `make handoff` | GDS, LEF, Liberty and SPEF at both corners, netlist, SDC and timing reports into `build/handoff` |
| `make signoff` | the whole flow, the hand-off views, `signoff run signoff/rdu.toml` and the project's own checks (scan shift simulation, four-state simulation, SLVT share, floorplan and scan targets) |
| `make bench`, `make xcheck` | the testbench runs in Verilator, the four-state simulation in Icarus |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make scan-sim` | a pattern shifted through every scan chain of a netlist |
| `make check-floorplan`, `make check-vt` | the floorplan, scan and SLVT targets on a database |

The design is one flat level, so the flat-timing script that a hierarchy needs does not apply.

## Closed and open

Closed:
- The specification and the review table, the protocol models, the complete RTL, the testbench with every run passing, coverage of 100% of lines and 99.6% of branches (the branch left is the test-mode reset bypass, which the functional bench holds low), mutants at the bar with one survivor (a capture enable in `rdu_regs` that no access can reach), and the four-state simulation.
- The flow to GDS (run p6): 16 scan chains stitched in placement, both clock trees, detailed routing with no violation, and the stream-out. Sign-off on that database passes DRC, LVS, routing, placement, grid and IR drop, macros, equivalence of the final and synthesized netlists, the RTL against the final netlist, gate-level simulation of both netlists, crossings, clocks and port skew, constraints, exceptions, power, structure, coverage, mutants and the goals.
- The project's own checks on the final database and netlist of run p6: the scan shift simulation (16 chains, 14,134 bits, `make scan-sim`), the four-state simulation, the SLVT share and the floorplan and scan targets. Each of them, and each of the five floorplan and scan faults, the scan break and the reset fault of the four-state run, is seen to fail on its planted fault under sign-off's `faults` check.
- `make signoff` as one command on run p6's build (every flow stage was found up to date): sign-off gives SIGNOFF OPEN, and the own checks pass.
- The hand-off views of run p6 (`make handoff`): GDS, LEF, Liberty and SPEF written in one session a corner, the final netlist, the SDC of both modes and setup and hold reports at both corners in both modes.
- RTL freeze is declared at commit 0881026: `rtl/` and `sim/` have not changed since, and later RTL changes need a reason from a report, a review or a failing test. The outline is 324.00 x 64.80 um (20,995.2 um2 of die), with a core of 321.84 x 62.64 um.

Open:
- The misses of sign-off on run p6, each in `signoff/pending`: setup -11.1 ps at SS on 6 endpoints (the C1 to C2 path from the tree table lookup into the tracker), hold -8.0 ps at FF on 82 endpoints (worst at an SRAM write data input), the 320 ps Liberty slew limit on 275 pins at SS (worst 481 ps at `_48800_/B`), and six scan ports without a port buffer (`scan_in[5]`, `scan_in[7]`, `scan_out[0]`, `scan_out[1]`, `scan_out[2]`, `scan_out[15]`).
- The ECO stage (`flow/eco.tcl`, `make eco`) repairs all four on the routed database, but its detailed route diverges at 30% of the first pass (about 605,000 violations, 24 GB), with and without the slew repair, and the cause is not known (run p6 record). It is kept out of `make handoff` and `make signoff`.
- The outline is not yet among the locked limits, and the locked cell count (100,000) is twice the requirement's estimate of about 50,000.
- The flow gives `scan_en` a multicycle of ten core periods, which rests on the tester changing it only with the 10 ns shift clock; no proof or testbench assertion covers it, and sign-off, which holds `scan_en` by case analysis, does not use it.
- There is no clock-path slew limit in the SDC, so the project's own clock slew script does not apply and has not been written.
