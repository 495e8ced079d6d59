p6: estimate against extraction, clock arrival by group, ECO route
===================================================================

These measurements were taken on the databases of run p6 (RTL 0881026, flow 935049d), with no new run of the flow, to set the margins and the clock balancing of the next run.

Global route against the routed extraction
------------------------------------------

``scripts/correlate.tcl`` was run twice inside the flow, with both corners loaded and the flow's own constraints (``rdu_flow.sdc``, tree built, clocks propagated). The first session read ``5_1_grt.odb`` and estimated the wires from its global route, as the flow's repair does. The second read ``6_final.odb`` with sign-off's extracted SPEF for SS and FF. ``scripts/correlate_report.py`` then took the 100 worst routed endpoints for setup and for hold at each corner and printed the gap, routed minus estimate, by class::

    setup, worst corner (ps): 100 worst routed endpoints
      class                        paths routed worst  gap mean  gap min  gap max
      u_decode data                   22          0.1     -23.3    -29.3     -8.0
      u_result data                    5         20.8      19.2     17.8     20.2
      u_tracker data                  73        -11.1       4.6    -17.9     22.9
    hold at fast (ps): 100 worst routed endpoints
      sram wdata_in                   82         -8.0      -9.5    -13.1     -4.6
      sram wen_in                      2         -2.2      -7.4     -9.9     -5.0
      u_decode scan in                 5         -4.4      -9.5    -11.4     -7.2
      u_regs scan in                   5         -6.1     -10.7    -12.9     -7.5
      all                            100         -8.0      -9.2    -13.1     -3.5
    hold at slow (ps): 100 worst routed endpoints
      column scan in                  76          5.8      -3.0    -12.0      2.8
      u_regs scan in                   2          8.2     -22.9    -27.9    -17.8
      all                            100         -3.3      -3.9    -27.9      2.8

Routed hold came out 3.5 to 13.1 ps below the estimate at the fast corner, so the repair margin of 4 ps left the SRAM write data 8 ps short. Setup moved both ways, by up to 29 ps on the tree table paths of ``u_decode``. The next run repairs with a hold margin of 15 ps and a setup margin of 30 ps at every stage. The 11,738 scan enable pins were left out of the 100, because sign-off holds ``scan_en`` constant in both modes. Without the flow's ten-period exception, the scan enable tree of p6 missed one core period by 2.48 ns, so the next run times it in one period and builds it under the fanout limit.

The second session read the SRAM Liberty for the fast corner with the STA-1140 warning (the library is read for both corners under one name), and its fast-corner hold at ``u_column_2.u_sram.u_macro/wdata_in[20]`` was -8.0 ps, the figure of sign-off's FF run at the same pin. The flow's fast corner therefore has the SRAM's timing arcs, and its hold misses there come from the margin, not from a missing view.

The worst setup path, from ``u_decode.port_tree[1]`` to ``u_tracker.operand_bitmap[19]``, spent 185 ps in ``place6518`` (BUFx4f, 25 loads), whose input hangs at the far end of ``net6520``. That net, from ``place6521`` (BUFx10), had 95 loads spread over the tracker, and its routed slew reached 0.48 ns at SS and 0.50 ns at FF. The 275 slew misses at SS sat on eleven nets of 55 to 103 loads::

    nets  pins over  driver                                         loads
       4        155  placement repair buffers (place6521, place7343,  data pins of u_tracker and u_decode
                     place7522, place7585)
       7        120  BUFx24 of the tree builder's and the repair's     scan enable (SE) pins
                     wire and load slew buffers

At FF, 503 pins on 22 such nets missed, and the slew at the far loads was higher than at SS, so it was set by the wire and not by the driver. Global route had seen 8 slew misses. The next run caps the fanout of the flow's repair at 24 and repairs slew and load with 30% and 20% margins.

Clock arrival by group
----------------------

``scripts/clock_latency.tcl`` on the routed database with sign-off's SPEF (ps)::

    clock corner group                                   pins   mean    min    max
    clk   slow   registers                              11642  352.2  317.8  392.8
    clk   slow   column0/gated:g_entry.u_gate             512  324.9  320.5  329.3
    clk   slow   column4/gated:u_gate_c4                   64  390.0  388.8  391.0
    clk   slow   column1/gated:u_gate_c4                   64  319.7  319.0  320.9
    clk   slow   control/free                            1338  352.7  341.5  377.1
    clk   slow   control/gated:u_tracker.g_slot.u_gate   1664  363.3  340.8  384.9
    clk   fast   registers                              11642  221.6  199.1  242.7
    clk_axi slow registers                                100  373.5  371.4  376.5

The registers behind one clock gate lie within 1 to 3 ps of each other, but the gates' groups spread from 320 to 390 ps at SS, and that spread between groups makes up most of the 75 ps of the tree. The tree builder balances the tree to the 168 gates only coarsely. The next run pads each early gate's clock input, and the root of the free tree, with BUFx4 buffers (24 ps each at SS) until every group's mean meets the latest group's (``flow/clock_balance.tcl``). Tried on p6's tree after the tree stage, with placement estimates, the group means went from 381 to 458 ps down to a spread of 24 ps in four rounds and 669 buffers, and the register spread stayed at 74 ps, because the free tree and the gates with more than one leaf keep their own spread. The first version of the loop re-aimed at the latest group after every round, overshot and climbed 70 ps; the committed one aims at the latest group as built.

ECO route
---------

The ECO stage's detailed route had diverged three times. A probe on p6's routed database added one port buffer, took the wires off its one changed net, ran the incremental global route and one pass of detailed routing at 4 threads. Every other net kept its routed wires (58,324 of 58,370 nets with wires after the global route). The router still did pin access for all 61,915 instances, track assignment for 409,000 wires and its first pass at the pace and memory of a full route (9.1 GB at 10%, 18.3 GB at 30%), and stood at 552 violations at 30%, against 606,088 at 30% when the repair's cells were in. It was stopped there. So the router does not route only what changed on this database, and with the repair's cells among the old wires it cannot converge. The ECO stage now takes every signal wire off when it changes anything and routes again from the global route, which is the flow's own detailed route on the repaired placement, and it routes nothing when the repair changes nothing.
