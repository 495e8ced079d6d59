Martos-RDU runs
===============

Every run is at ``CHILDREN`` = 32 with 8 threads, timed at SS with the flow SDC (ideal clocks before the tree, 28 ps setup uncertainty, 5% OCV, 10% on the SRAM). Runs that decided something have a record of their own.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - p1
     - 29fc62e
     - detailed placement
     - -298.9 (-113.1 between registers)
     - -18,224
     - not run
     - not run
     - not run
     - 7,605 (design area 9,852 with macros)
     - ``p1_placement.rst``
   * - p2
     - 232e243
     - detailed placement
     - -9.2
     - -20.7
     - not run
     - not run
     - not run
     - 7,496 (design area 9,743 with macros)
     - ``p2_prefix_adder.rst``
   * - p3
     - 7ec55fc
     - detailed placement
     - -30.1
     - -2,415
     - not run
     - not run
     - not run
     - 7,412
     - ``p3_tag_path.rst``

   * - p4
     - 0881026 (RTL), 8bc26a7 (flow)
     - global route
     - -0.2
     - -0.3
     - met at SS after 10,622 hold buffers
     - 0
     - not run
     - 8,814 (design area 11,061 with macros, 55%)
     - ``p4_clock_tree.rst``
   * - p5
     - 0881026 (RTL), 9361a2d (flow)
     - GDS and sign-off
     - -4.8 (sign-off, SS)
     - -8.5
     - -9.7 at FF
     - 0
     - 0 after detailed route; sign-off DRC passes
     - 8,627 (design area 10,968 with macros, 54%)
     - ``p5_routing.rst``
   * - p6
     - 0881026 (RTL), 935049d (flow)
     - GDS, hand-off views and sign-off
     - -11.1 (sign-off, SS)
     - -55.5
     - -8.0 at FF
     - 0
     - 0 after detailed route; sign-off DRC passes
     - 8,625 (design area 10,965 with macros, 54%)
     - ``p6_grid_and_eco.rst``, ``p6_correlation.rst``
   * - p7
     - 0881026 (RTL), 5855613 (flow)
     - global route, stopped
     - +30.0 after the tree (flow estimate, margin 30)
     - 0
     - -25.5 after the tree, -5.3 at global route (flow estimate)
     - 0
     - not run
     - 7,762 at placement (design area 10,009 with macros, 50%)
     - ``p7_hold_passes.rst``
   * - p8
     - 0881026 (RTL), ebea9ed, ECO 9a261c3 (flow)
     - GDS, ECO stage, hand-off views and sign-off (release 1.0)
     - +18.5 (sign-off, SS)
     - 0
     - +5.6 at FF
     - 0
     - 0 after detailed route, 0 after the ECO stage's route; sign-off DRC, LVS and routing pass
     - 9,728 (design area 11,975 with macros, 59.9%)
     - ``p8_closure.rst``
   * - p9
     - 0881026 (RTL), 13e0466 (flow)
     - GDS, ECO stage and sign-off, which failed on the logic of 19 registers (the second stitching's fault, fixed at 81cb0a4)
     - +5.9 (sign-off, SS)
     - 0
     - +2.6 at FF
     - 0
     - 0 after detailed route, nothing for the ECO stage to repair; sign-off DRC, LVS and routing pass
     - 8,500 (design area 10,747 with macros, 53.8%)
     - ``p9_hold_recovery.rst``
   * - p10
     - 0881026 (RTL), 81cb0a4 (flow)
     - sign-off, stopped at the end of its session after the corners check; the checks left were run on its database with ``--only`` and passed
     - +0.1 (sign-off, SS)
     - 0
     - +2.7 at FF
     - 0
     - 0 after detailed route, nothing for the ECO stage to repair; sign-off DRC, LVS and routing pass
     - 8,498 (53.8%)
     - ``p11_release_1_1.rst``
   * - p11
     - 0881026 (RTL), e38144e (flow), release 1.1
     - ``make signoff`` in a fresh clone: SIGNOFF PASS and every own check
     - +0.1 (sign-off, SS)
     - 0
     - +2.7 at FF
     - 0
     - 0 after detailed route, nothing for the ECO stage to repair; sign-off DRC, LVS and routing pass
     - 8,498 (design area 10,839 with macros, 53.8%)
     - ``p11_release_1_1.rst``
   * - p12
     - 0881026 (RTL), b2549d1 (flow), release 1.2
     - ``make signoff`` in a fresh clone: SIGNOFF PASS, the floorplan check failed on utilization (54.1%)
     - +16.2 (sign-off, SS)
     - 0
     - +6.6 at FF
     - 0
     - 0 after detailed route, and 0 after the ECO stage's repair and route; sign-off DRC, LVS and routing pass
     - 8,571 (design area 10,912 with macros, 54.1%)
     - ``p12_release_1_2.rst``
   * - p13
     - 0881026 (RTL), 81f95c1 (flow), release 1.3
     - ``make signoff`` in a fresh clone: SIGNOFF PASS, the floorplan check failed on utilization (54.1%)
     - +19.8 (sign-off, SS)
     - 0
     - +5.7 at FF
     - 0
     - 0 after detailed route, and 0 after the ECO stage's repair and route; sign-off DRC, LVS and routing pass
     - 8,571 (design area 10,912 with macros, 54.1%)
     - ``p13_release_1_3.rst``
   * - e1
     - ECO 1 patches on 0881026, run p13's database: first complete ECO 1 stage
     - detailed route stopped after 14 minutes (DRT-1231 on a pin of an untouched net)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``e1_eco1_trials.rst``
   * - e2
     - ECO 1 patches on 0881026, run p13's database: one clear site round new cells, access-point check, leaf limit
     - detailed route stopped after 12 minutes on the same pin
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``e1_eco1_trials.rst``
   * - e3
     - ECO 1 patches on 0881026, run p13's database: tap rule, route rerun past DRT-1231
     - stopped by hand before routing (setup -4.2 ps at the slot gates from loads on ``u_regs.apply``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``e1_eco1_trials.rst``
   * - e4
     - ECO 1 patches on 0881026, run p13's database: stops spread over equal nets by load
     - stopped by hand before routing (setup repair took the patch from +11.9 to -52.9 ps)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``e1_eco1_trials.rst``
   * - e5
     - ECO 1 patches on 0881026, run p13's database: hold repair only
     - detailed route stopped twice on DRT-1231 and then by hand, 7,692 violations after the second pass of its last run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``e1_eco1_trials.rst``
   * - p14
     - a67b656 (ECO stages counting the ingress hold paths), clean build on a slower machine
     - detailed route, stopped in its seventh pass when its session ended
     - not run
     - not run
     - not run
     - not run
     - 4 after the sixth pass
     - not run
     - ``e6_eco1_reset_mend.rst``
   * - e6
     - ECO 1 with the reset mend and the route pass by pass, on the base's database before its ECO stage
     - not run (run p14 stopped in its route; run p15's ECO stage took the machine)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``e6_eco1_reset_mend.rst``
   * - p15
     - e7dcf6c through the route stage (run p14's stamped stages up to the tree), 8ac2c62 for the ECO stage (route pass by pass)
     - ECO stage, in the first pass of its detailed route when the records were written
     - +5.99 before the ECO (sign-off +5.987 on the stage's database)
     - 0
     - -1.80 before the ECO (sign-off -1.796)
     - none
     - 0 after the route stage's eighth pass
     - not measured
     - ``p15_eco_stage_pass_by_pass.rst``
   * - p16
     - 11f3514 through the final stage, f2fcb35 for the ECO stage, clean build on a faster machine
     - ECO stage complete (0 violations after five passes); ECO 1 stopped in its third route pass (DRT-1231)
     - +22.1
     - 0
     - +9.1
     - none
     - 0
     - 8,577 (design area 10,918 with macros, 54.2%)
     - ``p16_release_1_3_rebuilt.rst``
   * - e7
     - ECO 1 on run p16's ECO database, with the 1,353 nets that meet a pin's own M2 bar away from its access points also freed (scratch copy of the stage)
     - ECO 1's route complete (0 violations after three passes); stopped in its fill step on overlapping fill
     - not run
     - not run
     - not run
     - not run
     - 0 after the third pass
     - not run
     - ``p16_release_1_3_rebuilt.rst``
   * - p17a
     - ECO 1 at 9812984 on run p16's ECO database: the nets at M2 pin bars freed, the gaps filled by the stage
     - ECO 1's route complete (0 violations after three passes); stopped by a script edit during the run (STA-0341)
     - not run
     - not run
     - not run
     - not run
     - 0 after the third pass
     - not run
     - ``p17_eco1_routed.rst``
   * - p17b
     - ECO 1 at 305eae0: hold-buffer exchange by ``remove_buffers``
     - stopped before the route (GRT-0703)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``p17_eco1_routed.rst``
   * - p17c
     - ECO 1 at 82f7c60: hold-buffer exchange by odb
     - ECO 1 routed and filled (0 violations after four passes); final report and stream-out run by hand after a stop at the SDC copy
     - -245.5 (final report)
     - -31,395 (final report)
     - +7.0 (final report)
     - not run
     - 0 after the fourth pass
     - not run
     - ``p17_eco1_routed.rst``
   * - p17d
     - ECO 1 at d7d643a: placement by net centres, setup repair of the patch on the placement estimate
     - stopped in its first route pass for p17e
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``p17_eco1_routed.rst``
   * - p17e
     - ECO 1 at 70bb485: SLVT on the start's cells of the missing paths
     - ECO 1 complete; sign-off FAIL (frozen, slack, electrical, goals, record)
     - -75.7
     - -12,110
     - +4.5
     - none
     - 0
     - 8,622
     - ``p17_eco1_routed.rst``
   * - p17f
     - ECO 1 at cd40aad: taps within 150 ps, setup repair under the class margins
     - stopped in its first route pass for p17g
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``p17_eco1_routed.rst``
   * - p17g
     - ECO 1 at 2446d51: the reset pins through their input buffers
     - ECO 1 complete; sign-off FAIL (slack, goals, record)
     - -96.3
     - -1,483
     - +5.7
     - none
     - 0
     - 8,627 (54.4% after routing)
     - ``p17_eco1_routed.rst``
   * - p17h
     - ECO 1 at 98f316d: attempt g's filled database with the routed logic of the missing paths swapped to SLVT (trim, final report and stream-out run by hand with the recipe's commands)
     - ECO 1 complete; sign-off FAIL (slack, goals, record)
     - -39.6
     - -198
     - +5.7
     - none
     - 0
     - 8,627 (54.4% after routing)
     - ``p17_eco1_routed.rst``
   * - p17i
     - ECO 1 at 1507803 on attempt g's filled database: the stage's hold buffers on missing paths to BUFx4, registers and logic of the missing paths to SLVT (trim, final report and stream-out run by hand with the recipe's commands)
     - ECO 1 complete; sign-off FAIL (slack, goals, record)
     - -0.24
     - -0.24
     - +6.8
     - none
     - 0
     - 8,627 (54.4% after routing)
     - ``p17_eco1_routed.rst``
   * - p18
     - 8d4b9bb, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone: base, ECO stage and ECO 1 (the same databases as p16 and p17i)
     - sign-off PASS (``rdu``) and FAIL (``rdu_eco1``: slack, goals); floorplan check FAIL on both
     - +22.1 (base), -0.24 (ECO 1)
     - 0 (base), -0.24 (ECO 1)
     - +9.1 (base), +6.8 (ECO 1)
     - none
     - 0
     - 8,577 (base), 8,627 (ECO 1)
     - ``p18_release_run.rst``
   * - p19
     - 00ab08d, ECO 1's patched copy by the whole flow, route at 14 threads, from an empty build folder
     - detailed route, no violation; final stage not finished at this record
     - +22.3 at global route (flow estimate)
     - 0 at global route
     - +6.0 at global route (flow estimate)
     - none
     - 0 (router)
     - 10,827 design area at global route, with macros (base 10,910)
     - ``p19_release_1_4_whole_flow.rst``
   * - p20
     - 510ac43, base and ECO 1's patched copy with release 1.3's pins, from an empty build folder; sign-off and checks one by one
     - sign-off PASS (``rdu`` and ``rdu_eco1``); floorplan check FAIL on both
     - +22.1 (base), +25.0 (ECO 1)
     - 0 (base), 0 (ECO 1)
     - +9.1 (base), +9.3 (ECO 1)
     - none
     - 0
     - 8,577 (base, 54.2% after routing), 8,561 (ECO 1, 54.1%)
     - ``p20_release_1_4_frozen_pins.rst``
   * - p21
     - a8c66b9, ``make signoff SIGNOFF_FLAGS=--record`` on run p20's build folder: ECO 1's ECO stage with the copy's own clock trim, both sign-offs and checks
     - sign-off PASS (``rdu`` and ``rdu_eco1``); floorplan check FAIL on both
     - +22.1 (base), +25.0 (ECO 1)
     - 0 (base), 0 (ECO 1)
     - +9.1 (base), +9.1 (ECO 1)
     - none
     - 0
     - 8,577 (base, 54.2% after routing), 8,560 (ECO 1, 54.1%)
     - ``p21_release_1_4_clock_trim.rst``

From p5 on, WNS, TNS and hold are sign-off's figures on the routed database, with parasitics extracted from the layout. Hold and DRC are not measured before the clock tree and routing. Detailed routing of p4 was stopped in its fifth pass with 5,492 violations, all of them at the SRAM pin edges, which run p5 cured by putting the pins on the routing tracks.

The trials t1 to t4 of release 1.2 ran the tree stage and global route from run p11's database, and their figures are in ``p12_release_1_2.rst``. Trial t6 ran the first version of the clock trim through the ECO stage on a copy of run p12's database and was stopped in its detailed route (``p13_release_1_3.rst``). The trials e1 to e5 ran ECO 1 on run p13's final database and reached no routed database, so their columns are empty. The change in each is in ``e1_eco1_trials.rst``. Run p14 and trial e6 are in ``e6_eco1_reset_mend.rst``. Run p15 is in ``p15_eco_stage_pass_by_pass.rst``, run p16 with ECO 1's first attempt on its database in ``p16_release_1_3_rebuilt.rst``, and the attempts a to i of run p17, ECO 1 on the same database, in ``p17_eco1_routed.rst``. Run p18, the release run of both levels, is in ``p18_release_run.rst``. Run p19, release 1.4 laid out again by the whole flow, is in ``p19_release_1_4_whole_flow.rst``, with the first try, which stopped in the clock tree stage. Run p20, release 1.4 with release 1.3's pins, is in ``p20_release_1_4_frozen_pins.rst``, and run p21, release 1.4 with the copy's own clock trim, in ``p21_release_1_4_clock_trim.rst``. The figures of p17c are those of the flow's final report at its own extraction, not sign-off's.

``signoff.csv`` holds sign-off's main figures of the base (``rdu``) and of release 1.4 (``rdu_eco1``), written by run p21's ``make signoff SIGNOFF_FLAGS=--record``. The base's rows are the same as runs p18 and p20 wrote. Sign-off's record check compares later runs with it.

The bench's own record is ``bench_weak_spots.rst``.
