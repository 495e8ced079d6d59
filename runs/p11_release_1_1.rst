Runs p10 and p11: release 1.1
==============================

Release 1.1 carries the scan, clock and hold changes that run p9 tried (``p9_hold_recovery.rst``), with the fix of its stitching fault, on the RTL of release 1.0 (commit 0881026) and its testbench. Run p10 checked the fix; run p11 is the release run.

Run p10
-------

Run p10 was one ``make signoff SIGNOFF_FLAGS=--record`` at commit 81cb0a4, in a fresh clone with an empty build folder and the lock beside it, started at 21:21:48 UTC. Its flow ran to the end: the tree's hold passes added 2,562 and 1,332 buffers, detailed routing took 69 minutes to 0 violations, and the ECO stage's extraction read a worst setup slack of +0.1 ps and a worst hold slack of +2.7 ps with no slew or load miss, so it changed nothing. The hand-off views were written. The run was stopped at the end of its session while sign-off was running, after these checks had passed: lock, placement, size, structure, grid, macros, crossings, bench, equiv, design, coverage, parasitics, electrical, slack and corners. ``equiv``, which had failed on run p9, passed 6 of 6 items, so the fixed stitching left the logic as synthesised.

The remaining checks were then run on run p10's database with ``signoff run signoff/rdu.toml -j 12 --only lvs,gatesim,routing,drc,mutants,rtl,exceptions,constrained,clocks,sdc,power,ir,goals,faults`` into a folder of their own. Every check passed except ``goals``, which with ``--only`` has none of the bench's and the design's figures to judge (``this run measured no figure bench_accept_rate``, and so on); a partial run is no sign-off, which run p11 gives. Power on the workload at TT was 86.4 mW and the static IR drop 1.86%.

With that, the pending list of checks that run p9 failed was removed (commit e38144e), and run p11 was started at that commit.

Run p11
-------

Run p11 was one ``make signoff SIGNOFF_FLAGS=--record`` at commit e38144e, in a fresh clone with an empty build folder and the lock beside it, started at 23:26:44 UTC on 2026-12-25 and ended at 01:49:03 UTC on 2026-12-26 with exit status 0, 2 h 22 min of wall time at about 22 GB peak (the detailed route). Its commit differs from run p10's in the stitching's own check of every logic input (which passed at both stitchings) and in documents and the pending list. At the same 8 threads it repeated run p10 stage by stage: the same hold pass counts (2,562 and 1,332 after the tree, none at global route), the same detailed-route violation counts pass by pass (17,935, 2,619, 1,939, 29, 7, 2, 2 and 0), and the same ECO stage result (``eco: worst setup 0.1 ps, worst hold 2.7 ps, 0 slew and 0 load misses``, nothing routed again). Its setup and hold slack at every corner, power, IR drop, wire length, port skew and clock slew equal those of run p10.

Sign-off gave::

    SIGNOFF PASS rdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with lock passing against the lock beside the clone, and ``runs/signoff.csv`` written from it. The project's own checks, which ``make signoff`` runs after sign-off, passed::

    SCAN SHIFT PASS: 16 chains, longest 776 stages, 14134 bits checked in 1616 cycles
    XCHECK PASS 280 cycles and 30 result beats without an unknown control output
    PASS check_vt: SLVT share 2.40% is within the limit of 32%
    PASS check_floorplan: every floorplan and scan item is met

On its database and sign-off extraction, after the run: ``make handoff-compare`` gave ``HANDOFF COMPARE PASS`` (the views agreed with the block's own timing under the view's conditions within 1.8 ps at the seven ports that the comparison then named, see the correction below), ``make integration-figures FIGURES_RUN=p11`` regenerated the integration notes' figures, and ``make picture`` drew ``rdu_layout.png`` from the ECO stage's database.

Against run p8 (release 1.0)
----------------------------

Groups are those of ``make hold-buffers``, the spreads and means those of ``make clock-latency`` on the sign-off extraction (``registers-balanced`` leaves out the registers that are early or at the mean by design), utilization that of the floorplan check on each stage's database, and the rest sign-off's. The figures of run p8 are from its own record.

.. list-table::
   :header-rows: 1

   * - figure
     - run p8
     - run p11
   * - hold buffers, SRAM inputs
     - 489
     - 215
   * - hold buffers, ingress ports
     - 2,863
     - 1,498
   * - hold buffers, scan shift
     - 15,232
     - 547
   * - hold buffers, other
     - 1,618
     - 1,419
   * - hold buffers in all (job's aim: at most 5,000)
     - 20,202
     - 3,679
   * - utilization at placement, after the tree, after global route, after routing (job's aim: at most 54% after routing)
     - 49.6%, 59.6%, 59.9%, 59.9%
     - 49.7%, 53.6%, 53.8%, 53.8%
   * - cells after routing (without taps, fillers and macros)
     - 72,457
     - 55,555
   * - cell area (sign-off)
     - 9,728.4 um2
     - 8,498.0 um2
   * - balanced register spread, SS and FF (aims 35 and 25 ps)
     - 40.5 and 30.5 ps (all registers)
     - 31.0 and 24.3 ps (9,482 registers, 361.7 to 392.7 and 218.8 to 243.1 ps)
   * - group means of the balance, SS and FF
     - 354.6 to 391.5 and 215.9 to 242.2 ps
     - balanced groups 361.7 to 390.0 and 219.4 to 239.5 ps (252 groups), early groups 331.8 to 363.4 and 202.8 to 222.7 ps (39), groups at the mean 364.1 to 380.6 and 223.1 to 236.4 ps (16)
   * - early registers, SS and FF
     - none
     - 2,082 registers, 331.8 to 365.1 and 202.3 to 223.4 ps, means 348.3 and 212.7 ps
   * - register mean, ``clk`` and ``clk_axi``, SS
     - 375.1 and 397.4 ps
     - 372.1 and 376.6 ps
   * - register mean, ``clk`` and ``clk_axi``, FF
     - 230.4 and 230.4 ps
     - 228.0 and 233.2 ps
   * - port skew (limit 47.05 ps)
     - 20.4 ps
     - 40.3 ps
   * - clock pin slew at TT (limit 60 ps)
     - 36.7 ps
     - 42.3 ps
   * - setup slack, SS, TT and FF
     - +18.5 ps at SS, +205.3 ps at FF
     - +0.1, +157.5 and +215.8 ps
   * - hold slack, FF, TT and SS
     - +5.6 ps at FF, +19.1 ps at SS
     - +2.7, +11.1 and +20.3 ps
   * - shift setup at SS
     - +4.59 ns
     - +4.58 ns
   * - SLVT share
     - 1.49%
     - 2.40%
   * - power on the workload at TT (job's aim: at most 87.5 mW)
     - 87.5 mW
     - 86.4 mW (SRAMs 63.0 as stated, clock 7.5, registers 8.7, logic 7.1, leakage 1.1)
   * - static IR drop, VDD and VSS
     - 1.86% and 1.85%
     - 1.86% and 1.85%
   * - wire length
     - 323,216 um
     - 344,858 um
   * - detailed route, ECO stage
     - 73 and 81 minutes
     - 69 minutes (run p10's log) and about 10 minutes, nothing routed again
   * - release run, wall time
     - 4 h 35 min, 25 GB peak
     - 2 h 22 min, about 22 GB peak

What stayed thin
----------------

Setup at SS is met by 0.1 ps. The worst paths run from the decode's port registers (``u_decode.port_tree[0]`` and ``[1]``, clocked early by design) through high-fanout buffer chains to ``u_decode.c2_bad`` and ``u_tracker.operand_tag``. ``make correlate`` on run p10 shows the decode's setup paths falling up to 31.3 ps below their global-route estimate and the tracker's up to 39.1 ps, against the flow's 30 ps setup margin, which is why the margin the flow left was consumed. Hold at FF is met by 2.7 ps, at the write data of column 4's SRAM; those inputs fell up to 18.8 ps below their estimate, against the 15 ps hold margin. Both are met at sign-off and the margins were not changed for the release run, so that it repeats run p10.

Trials after the release run: where the setup slack went
--------------------------------------------------------

Two trials started from run p11's placed database (``3_place.odb``) and ran the tree stage and global route at 8 threads, each in a build folder of its own; neither changed the committed flow.

.. list-table::
   :header-rows: 1

   * - trial
     - change against run p11
     - hold buffers after the tree (others, ingress)
     - worst setup after the tree's repair (ps)
     - worst setup at global route (ps)
   * - run p11 as built
     -
     - 2,562 and 1,332
     - +20.6
     - +30.2
   * - setup margin 40
     - ``SETUP_SLACK_MARGIN`` = 40 instead of 30
     - 2,560 and 1,332
     - +19.1
     - +28.8
   * - decode port registers balanced
     - the 34 port registers of the decode stay on the balanced tree instead of leaves of their own aimed early
     - 2,595 and 1,332
     - +23.0
     - +29.2

Neither gives the paths more room. With a margin of 40 ps the repair stops short of it, so the margin is not what limits them. With the decode's port registers balanced, the path from ``u_decode.port_tree[1]`` to ``u_decode.c2_bad`` still sits at the margin at global route (+30.1 ps) and ``u_decode.port_tree[0]`` to ``u_tracker.operand_tag[3]`` at +29.2 ps, since the repair then does less; 35 more hold buffers are the only change.

The same path was then timed at SS on run p11's global route (its estimate) and on the routed database with sign-off's extraction, both with the flow's constraints. The two clock arrivals moved together: the launch came 34.5 ps earlier once routed and the capture 33.8 ps earlier, and the common-path credit fell by 3.3 ps. The data path grew by 29.4 ps, from 879.8 to 909.2 ps, and the growth lies on the stages that drive many loads: the inverter and buffer chain that spreads ``port_tree[1]`` to 22, 19, 24 and 24 loads gained 4.9, 8.5 and 2.7 ps on three of its stages, and the next gates gained 6.2, 6.5 and 3.7 ps, as their input wires and loads grew (for example 9.6 to 11.5 fF). So the global-route estimate reads about 3% short on this path, which the 30 ps margin only just covers on a path of 880 ps.

The nets' wire capacitance was then read on both databases (``report_net`` at SS) for the 1,821 nets of the 300 worst setup paths at global route. Routed, their wire capacitance was 11% below the estimate in all, and 2 to 7% below it on the 243 nets that the estimate put at 5 fF or more. The decode path's own nets went the other way: ``net7202`` (19 loads) from 10.9 to 12.5 fF, ``net8248`` (24 loads) from 10.2 to 11.5 fF and ``_21708_`` (22 loads) from 18.4 to 20.2 fF. The estimate is therefore not short in general, and scaling every layer's resistance and capacitance would make most paths more pessimistic without reaching these. The next step is to find why these nets of the control band route 10 to 15% longer than their global route, or to give the decode's paths a setup margin of their own; either needs a new release run to be signed off.

Correction: the hand-off views
------------------------------

The comparison of release 1.1 named seven ports. Run again over every output of run p11's own views, at the constraints' 6 fF port load and with one corner loaded, the latest clock-to-output of ``rdu_slow.lib`` lies up to 23.8 ps before the block's own figure (``out_header[38]``), and by more than 3 ps at 174 of the 605 timed outputs; at FF up to 12.2 ps (``out_header[14]``, 92 outputs). ``write_timing_model`` indexes its output tables by the driver's whole load, the net inside the block included, while chip timing looks them up at the load outside the pin, so release 1.1's views are optimistic at the outputs by that much. The views also give no earliest clock-to-output, which a chip's hold check at the boundary needs. Release 1.2 measures both again at each load of the tables, and ``make handoff-compare`` checks every output.
