Run p17: ECO 1 routed on run p16's database
===========================================

Run p17 is ``make eco1`` on run p16's ECO database, which the build folder kept from the last session, on 2026-12-27 from 20:51 UTC. It took eight attempts, a to h, each at the commit named below, until 01:40 UTC on 2026-12-28, and a ninth, i, from 02:50 to 04:25 UTC on the same day, on attempt g's routed database. The base and its ECO stage were not run again: their stamps matched the committed stage inputs.

Attempt a: the freed nets and the fill (9812984)
------------------------------------------------

``flow/eco1_free_nets.py`` lists, on the placed database, the kept nets whose wire ends on a pin's own M2 shape more than 0.4 um from every preferred access point of that pin. On run p16's database it found the same 1,353 nets as trial e7 (94 pins of the libraries have an M2 shape, 20,149 nets have a wire on one), in 3.4 s. The stage took the wires off 2,140 nets, and the route ended as in trial e7::

    eco1: route pass 1 (nets without wires) leaves 10822 violations
    eco1: route pass 2 (offset -4, marker cost 32) leaves 213 violations
    eco1: route pass 3 (offset -1, marker cost 32) leaves 0 violations

The passes took 16 min 57 s, 16 min 40 s and 2 min 40 s, with a peak of 24.8 GB. The stage then stopped with ``STA-0341 incomplete command at end of file``. The session reads its script line by line as it runs, and commit 305eae0 had changed ``flow/eco1.tcl`` while it ran, so the rest of the file was read at the old offset. No flow script may be changed while a stage that sources it runs.

The new fill step was tried on a copy of the placed database instead, with run p16's fill cells put back: the start database has no gap between cells, and after the 1,046 fill cells under new cells were removed the step placed 2,409 fill cells in 1,763 gaps, and ``check_placement`` passed.

Attempt b: the hold-buffer exchange (305eae0)
---------------------------------------------

For each hold buffer that its repair adds, the stage now removes the start's hold buffer with the most hold slack left once its own delay is taken off, where at least 25 ps remain. ``remove_buffers`` stopped the stage with ``GRT-0703 No segment was found in the routing that connects to the pin position``, and did the same in a session on the ECO database with the incremental global route open, with or without the two nets' wires taken off first. Commit 82f7c60 removes the buffer by odb (its loads go to its input net, and the buffer and its output net are deleted). The same session then closed the incremental global route, and the ten buffers that it removed left 41.3 to 45.3 ps of hold through their paths, as estimated.

Attempt c: the first routed ECO 1 (82f7c60)
-------------------------------------------

Eight hold buffers of the start lie in the old cones that the patch leaves without loads, so the repair's ten made two too many, and the exchange removed two (``hold15056``, ``hold15066``). The route took four passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 1, nets without wires
     - 10,817
     - 17 min 13 s
   * - 2
     - 220
     - 17 min 7 s
   * - 3
     - 3
     - 3 min 5 s
   * - 4
     - 0
     - 2 min 29 s

The fill step placed 2,413 fill cells in 1,765 gaps. The stage then stopped where it copies the ECO stage's SDC, which that stage writes as ``6_1_fill.sdc`` and not as ``6_final.sdc`` (fixed in cf2cddf). The filled database had been written, so the copy, the final report and the stream-out (``do-6_report do-gds``) were run by hand and the stage was stamped. ``scripts/eco1_except.py`` wrote the frozen table's except list from its change list (1,603 names) in cf2cddf.

The final report showed the patch far from timing at SS::

    worst slack max -245.45
    worst slack min 7.04
    tns max -31395.35

with ``u_regs.access_word[3]`` to ``u_regs.response_data[15]`` the worst path. Before its repair the stage had read +16.3 ps of setup. A session on the placed database gave the reason: after ``estimate_parasitics -placement``, ``read_spef`` dropped the estimate of every net that the file does not name, so the stage had timed the new nets without wires::

    A: estimate only       eco1_net1458  Wire capacitance: 19.45-19.45   worst slack max -195.16
    B: after read_spef     eco1_net1458  Wire capacitance: 0.00          worst slack max 16.71

The patch was also spread out. The four new cells between ``u_tracker.u_start_back/_190_`` and ``response_data[15]`` stood at x = 119, 84, 102 and 74.5 um, because each new cell was placed at the mean of every pin that it meets, and selects that span the block pulled the cones apart. Their cells were x1 drives from synthesis, and the stage did not repair setup.

Attempt d: placement by net centres and setup repair of the patch (d7d643a)
---------------------------------------------------------------------------

New cells now start at the mean of the centres of their nets, with nets of more than 16 pins left out, and the setup repair runs with every net estimated from placement. It only resizes the new cells, since buffering stopped on held pins (``ODB-0370`` in a session on attempt c's placed database). With the new placement the patch read -136.3 ps before the repair, and the repair, stopped by ``ODB-0372`` at a pin swap, took it to -48.8 ps at ``response_data[15]``, in the start's part of the path. The attempt was stopped in its first route pass for attempt e.

Attempt e: SLVT on the start's cells of the missing paths (70bb485)
-------------------------------------------------------------------

The stage's setup repair now also frees the start's combinational cells (not registers, clock cells or hold buffers) for a threshold swap, whose SLVT cell has the LVT one's footprint and pins. In a session on attempt d's placed database such a pass swapped 30 cells and reached +17.2 ps on the estimate, with hold unchanged at +9.2 ps. In the stage it swapped 18 start cells, and the stage read::

    eco1: patched, estimated from placement                   worst slack max -136.33
    eco1: patched, after setup repair, estimated from placement   worst slack max 16.14
    eco1: patched, after repair                               worst slack max 20.82   worst slack min 8.90

The hold repair added 8 buffers, and the 8 in the removed cones left the block at 3,995 (``make hold-buffers``: 490, 1,595, 338 and 1,572), so no buffer of the start was exchanged. The route took 11,317, 225, 4 and 0 violations in passes of 16 min 43 s, 16 min 36 s, 2 min 41 s and 37 s, with a 24.0 GB peak, and the fill step placed 2,513 fill cells in 1,789 gaps after 1,084 fill cells under new cells were removed. The stage took 2,864 s from the patch to the stream-out, over the 30 minutes that the job allows.

The final report read, at its own extraction::

    worst slack max -75.74
    worst slack min 4.03
    tns max -12137.78

The failing paths were now the start's own: the decode's table writes (``u_regs.access_word[3]`` to ``u_decode.g_tree[13].start[13]``, -75.7 ps, where run p16 had +22.1 ps at worst). The patch had taken loads from start nets that were not near their setup limit, and placed them far from their drivers: ``_25017_`` (an AO221x1 at x = 40 um, 122.8 ps of slack before the change) gained a pin at x = 107 um, and ``net7328`` (a BUFx2 at x = 51 um, 91.4 ps) one at x = 106 um. The AO221x1 then took 123 ps. Only start nets within 40 ps of setup had been tapped, and the estimate under which the stage repaired does not fall as far as the routed layout, which the class margins of the flow stand for (47 ps for the decode).

Sign-off ran on a copy of attempt e's database, in a clone at 70bb485 with the except list written from its own change list, and gave::

    SIGNOFF FAIL rdu_eco1 (not signed off): 25 passed; failed: frozen, slack, electrical, goals, record

Equivalence, LVS, DRC, routing, crossings, gate-level simulation, the bench, coverage, power (86.93 mW) and IR drop passed. The failures:

- ``slack``: setup -75.7 ps at SS at ``u_decode.g_tree[13].start[13]``, 516 of 24,354 endpoints.
- ``electrical``: ``port_buffers``, because the replaced synchronizer stages took ``rst_n`` and ``rst_axi_n`` from the port nets and not through their input buffers.
- ``frozen``: the except list named 1,084 fill cells under new cells, which the check does not count as changes.
- ``goals``: 7,054 rerouted nets against at most 3,000, and hold +4.5 ps at FF in both modes against at least +5 (``scan_in[1]`` to ``u_column_1.sum[42]``; the ingress paths follow at +5.2 ps). The stage took the wires off 2,140 nets, but its marker passes rip up every net at a marker, kept ones too, after a first pass that left 11,317 markers. The stage read +8.90 ps of hold with both corners loaded, where the ingress input delays take another reference register than sign-off's.
- ``record``: ``runs/signoff.csv`` has no row for ``rdu_eco1``, which only a release run with ``--record`` writes.

Attempt f: taps within 150 ps and the class margins (cd40aad)
-------------------------------------------------------------

The stage now taps start nets within 150 ps of setup (146 of the 567 that the patch reads, 84 of them tapped), and applies the class margins of the flow while it repairs setup on the placement estimate, since they stand for the fall from that estimate to the routed slack. The repair then ran to its end without a stop and read::

    eco1: patched, estimated from placement                   worst slack max -190.10
    eco1: patched, after setup repair, estimated from placement   worst slack max 15.13
    eco1: patched, after repair                               worst slack max 15.55   worst slack min 8.90

with 2 start cells swapped and 8 hold buffers added. The attempt was stopped in its first route pass for attempt g, which also mends the two sign-off failures that the flow caused.

Attempt g: the reset pins through their buffers, no fill in the except list (2446d51)
-------------------------------------------------------------------------------------

An input of the patch now takes a port through its input buffer, and the except list leaves fill cells out. The stage swapped 2 start cells, added 8 hold buffers (3,995 in the block, as at the start), tapped 84 start nets and took the wires off 2,138 nets. It read +15.55 ps of setup on the estimate and +8.90 ps of hold at the extraction before its route. The route took six passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 1, nets without wires
     - 10,998
     - 16 min 52 s
   * - 2
     - 261
     - 16 min 36 s
   * - 3
     - 7
     - 2 min 17 s
   * - 4
     - 2
     - 2 min 54 s
   * - 5
     - 2
     - 1 min 50 s
   * - 6
     - 0
     - 4 min 54 s

with a 23.9 GB peak. The fill step placed 2,685 fill cells in 1,898 gaps after 1,159 were removed under new cells, and the stage took 3,418 s from the patch to the stream-out. ``scripts/eco1_except.py`` wrote 555 except names from its change list (357aef8). Sign-off (``signoff run signoff/rdu_eco1.toml``, run on its own, not as part of ``make signoff``) gave::

    fail setup/func/SS: -0.096317 ns (at least 0), u_regs.access_word[3]$_DFFE_PP_/QN to u_regs.response_data[15]$_DFFE_PP_/D; 46 of 24354 endpoints miss, by 1.483 ns in all
    fail nets_rerouted: 7042 (at most 3000)
    fail setup_slack_func_SS_ns: -0.096317 (at least 0.015)
    error run: runs/signoff.csv has no row for rdu_eco1: run once with --record, and commit it
    SIGNOFF FAIL rdu_eco1 (not signed off): 27 passed; failed: slack, goals, record; not applicable: antenna, rebuilt, levels, faults

Frozen, electrical, equivalence, LVS, DRC, routing, crossings, clocks, gate-level simulation, the bench, coverage, mutants, power (86.93 mW) and IR drop passed, and hold was +5.7 ps at FF. The taps cured the decode's table writes, and the 46 endpoints that miss are the patched ``response_data`` bits. The path runs through the start's read multiplexer to ``u_tracker.u_start_back/_190_`` (1,228 ps), then a tap and four new cells (170 ps). The stage read it at +15.6 ps on the estimate under the class margins, so the routed path fell about 110 ps below the estimate, more than twice the largest class margin of the flow (47 ps). The path still runs from the XOR at x = 137.5 um through new cells at x = 115, 90, 102 and 89 um to the register at 101 um, because those cells' other inputs come from the counters across the tracker.

The project's own checks on attempt g's database (``make eco1-checks``) gave::

    SCAN SHIFT PASS: 16 chains, longest 808 stages, 15126 bits checked in 1680 cycles
    XCHECK PASS 280 cycles and 30 result beats without an unknown control output
    PASS check_vt: SLVT share 2.34% is within the limit of 32%
      not met  utilization: 54.4% after routing, planned 52% at placement, allowed at most 54%
    FAIL check_floorplan: not met: utilization

Attempt h: SLVT on the routed ECO 1 (98f316d)
---------------------------------------------

``flow/eco1_trim.tcl`` is a session on ECO 1's filled database that extracts the routed layout, holds registers, clock cells, hold buffers and every net, and lets ``repair_timing -setup -sequence vt_swap`` take the logic cells of the missing paths to SLVT, which changes no wire. A swap that also changed a cell's size is taken back to the old size at SLVT, and every swap is taken back if the block's worst hold falls. Without the incremental global route open, the resizer's first swap stopped the session with signal 11 in ``GlobalRouter::addDirtyNet``. With it open, the swaps took the wires off the 281 nets of the swapped cells (the final report then read +22.01 ps of setup and -9.41 ps of hold on a partly unrouted layout, and the check that the stage now makes reported ``eco1_trim: 281 nets lost their wires``). So the session writes its swaps as a list, and ``flow/eco1_trim_apply.tcl`` makes them on a fresh copy of the database, checks that no net lost its wires and writes it. Both are stages of ``make eco1`` since 98f316d.

``flow/eco1.tcl`` did not change, so the trim, the apply step, the final report and the stream-out ran by hand with the recipe's commands on attempt g's filled database, and the stage was stamped with 98f316d's key. ``make eco1`` was not run end to end at 98f316d. The trim read::

    eco1_trim: routed              clk -96.32   clk_axi -87.18   worst slack min 6.23
    eco1_trim: 102 of 37356 logic cells to SLVT, worst hold 6.23 ps before and 6.23 ps after
    eco1_trim: after the swaps     clk -16.03   clk_axi -39.55

and the final report read::

    worst slack max -39.55
    worst slack min 4.72
    tns max -198.37

Sign-off (``signoff run signoff/rdu_eco1.toml``, on its own) gave::

    fail setup/func/SS: -0.039551 ns (at least 0), u_reset_core.stage_2$_DFF_P_/QN to u_regs.axi_rdata[23]$_SDFFCE_PP0P_/D; 6 of 24354 endpoints miss, by 0.1984 ns in all
    fail nets_rerouted: 7042 (at most 3000)
    fail setup_slack_func_SS_ns: -0.039551 (at least 0.015)
    SIGNOFF FAIL rdu_eco1 (not signed off): 27 passed; failed: slack, goals, record; not applicable: antenna, rebuilt, levels, faults

with hold +5.7 ps at FF and 86.93 mW, and every other check passing as in attempt g, the frozen check included. The six endpoints that miss are ``axi_rdata`` bits reached from the core reset synchronizer's second stage (``clk`` to ``clk_axi``). ``make eco1-checks`` gave ``SCAN SHIFT PASS``, ``XCHECK PASS`` and an SLVT share of 2.52%, and the floorplan check failed on utilization (54.4%) as before.

Attempt h's database is the best layout of release 1.4. ``make handoff`` then wrote its views (GDS, LEF, netlist, the late and early Liberty views and SPEF at both corners, the SDC and the timing reports), each corner in a session of its own. Those sessions read -39.55 ps of setup at SS and +5.68 ps of hold at FF, sign-off's figures, where the stage with both corners loaded had read +8.90 ps of hold. ``make handoff-compare`` gave ``HANDOFF COMPARE PASS`` (the latest and earliest clock-to-output of the 605 timed outputs within 0.12 ps of the block).

Attempt i: hold buffers to plain buffers and registers to SLVT on the routed ECO 1
-----------------------------------------------------------------------------------

Attempt h's six failing endpoints each had a hold buffer of the stage's own repair (``hold16721`` to ``hold16727``, HB4xp67, 105 ps at SS) on its ``axi_rdata`` input, and sign-off read 90 to 107 ps of hold at FF there. The stage's hold repair had timed the new nets without wires, because ``read_spef`` drops the estimates of the nets that it does not name. The last path, ``u_regs.access_word[3]`` to ``response_data[15]`` (-16.0 ps), had every logic cell at SLVT already. A session on attempt h's sign-off database with its extraction swapped the ``access_word`` and ``response_data`` registers to SLVT, which took that path to +1.5 ps.

Sessions on the sign-off databases of run p16 and attempt h compared the path. In run p16, ``response_data[15]`` took the read multiplexer's output (``_51839_``) through four gates (+99.3 ps). The patched cone reads it one gate further, at the output of ``u_tracker.u_start_back/_190_`` (an XOR2 of the tracker's start sequence), and then passes a tap, an inverter and three gates (169 ps). The start's part of the path was slower after ECO 1's route than in run p16: the select net ``net7330`` gained a tap, lost its wires with it, and took 27.0 ps from ``place7331`` to ``place7328`` where run p16 had 8.7 ps (28.4 fF against 20.9 fF), and two other select nets took 8 and 9 ps more. On attempt g's placed database the placement estimate read +14.3 ps at ``response_data[15]``, where attempt g's route read -96.3 ps.

Two trials that took the buffers out and routed their nets again failed, both from attempt g's filled database (backed up before attempt h):

- i1: in the session that had extracted the layout, with the fill in place, the route's first pass found 1,221,297 markers at wire ends by 70% of the block (the stage's own first pass leaves 11,000), and was stopped.
- i2: in a fresh session, with the fill lifted, the first pass left 543 markers after 17 minutes, and the second stopped with ``[ERROR DRT-1231] Pin u_column_0.sum\[36\]$_DFF_P_/SE does not have access point``, a pin of an untouched net.

A third trial (i3) tested the cause in the stage itself, on a copy of ``flow/eco1.tcl`` that stopped before the route: each new net took its wire capacitance from the placement estimate (``set_load`` on the net, from ``report_net``) before the hold repair, which then reads the base's extraction. The repair added 4 hold buffers instead of 8, two of them still on ``axi_rdata`` inputs (bits 21 and 3), and read -1.3 ps at ``axi_rdata[15]`` against its 10 ps margin (+8.7 ps of hold), where attempt i's trim read 67.5 ps on the routed layout with a BUFx4 in that path. The stage was not changed, because the trial leaves a gap that it does not explain.

So the buffers stay, and the trim session (``flow/eco1_trim.tcl``) swaps each buffer of the stage's repair whose output misses 15 ps of setup to the plain buffer of its width (BUFx4, whose pins take the same vias), where its output keeps 20 ps of hold. It then swaps the scan registers at either end of each path under 15 ps to SLVT, where their own paths keep 10 ps of hold after the swap, and lets the resizer swap the logic cells as in attempt h. A first version read the paths' ends while it swapped and stopped with signal 6 in ``sta::Path::prevArc``; the ends are now read before any swap. ``flow/eco1_pin_cover.py`` checks on the written database that a wire or via of each swapped cell's net meets each of its connected pins on the pin's own layers: it passed on all 681 pins of the 154 swapped cells, and failed on a copy in which one BUFx4 was moved one site (``hold16727/A (BUFx4_ASAP7_75t_L): no shape of eco1_net517 on the pin's layers meets it``). The trim, the apply step, the final report and the stream-out ran by hand with the recipe's commands on attempt g's filled database. The trim read::

    eco1_trim: routed              clk -96.32   clk_axi -87.18   worst slack min 6.23
    eco1_trim: 6 hold buffers to plain buffers
    eco1_trim: 99 registers to SLVT
    eco1_trim: 154 cells swapped (37356 logic cells free), worst hold 6.23 ps before and 6.23 ps after
    eco1_trim: after the swaps     clk -0.24    clk_axi 22.62

Sign-off (``signoff run signoff/rdu_eco1.toml``, on its own) gave::

    fail setup/func/SS: -0.000242 ns (at least 0), u_regs.access_word[3]$_DFFE_PP_/QN to u_regs.response_data[15]$_DFFE_PP_/D; 1 of 24354 endpoints miss, by 0.000242 ns in all
    fail nets_rerouted: 7042 (at most 3000)
    fail setup_slack_func_SS_ns: -0.000242 (at least 0.015)
    SIGNOFF FAIL rdu_eco1 (not signed off): 27 passed; failed: slack, goals, record; not applicable: antenna, rebuilt, levels, faults

with hold +6.76 ps at FF in both modes and 86.94 mW, and LVS, DRC, the frozen check, equivalence, gate-level simulation, the bench, coverage and mutants passing. ``make eco1-checks`` gave ``SCAN SHIFT PASS`` (the SLVT registers included), ``XCHECK PASS`` and an SLVT share of 2.60%, and the floorplan check failed on utilization (54.4%) as before. ``make handoff`` wrote the views of attempt i, whose one-corner sessions read -0.24 ps of setup at SS and +6.76 ps of hold at FF, and ``make handoff-compare`` gave ``HANDOFF COMPARE PASS``. Every cell of the one path that misses is at SLVT and at the size that its footprint allows, so the last 0.24 ps, and the 15 ps of the goal, need a change of size or of wire, which a route pass on this database does not give without the failures of trials i1 and i2.

.. list-table::
   :header-rows: 1

   * - figure
     - run p16, release 1.3 database
     - p17e
     - p17g
     - p17h
     - p17i
     - target
   * - setup at SS (sign-off)
     - +22.1 ps
     - -75.7 ps (516 endpoints)
     - -96.3 ps (46 endpoints)
     - -39.6 ps (6 endpoints)
     - -0.24 ps (1 endpoint)
     - at least +15 ps
   * - hold at FF (sign-off)
     - +9.1 ps
     - +4.5 ps
     - +5.7 ps
     - +5.7 ps
     - +6.8 ps
     - at least +5 ps
   * - rerouted nets
     - none
     - 7,054
     - 7,042
     - 7,042
     - 7,042
     - at most 3,000
   * - hold buffers
     - 3,995
     - 3,995
     - 3,995
     - 3,995
     - 3,995 (6 of them now BUFx4)
     - at most 4,000
   * - power at TT
     - 86.88 mW
     - 86.93 mW
     - 86.93 mW
     - 86.93 mW
     - 86.94 mW
     - at most 87.5 mW
   * - utilization after routing
     - 54.2%
     - not run
     - 54.4%
     - 54.4%
     - 54.4%
     - at most 54%

What was not run
----------------

- No ``make signoff`` ran in attempts a to i, so the base was not signed off again in this run, and ``runs/signoff.csv`` has no row for ``rdu_eco1``.
- Sign-off ran on attempt e's database only as a copy in a clone, as described above. Attempts a, b, d and f reached no final database.
- The figures of attempt c are those of the flow's final report. Its database was deleted when the next attempt started.
- The stage's setup repair works on the placement estimate, which fell 90 to 110 ps short of the routed layout on the patch's read path in attempts e and g. The swaps of attempts h and i are the only repair on ECO 1's routed database, and they change no cell's footprint or wire. Attempt i's trials of a route on the routed database (i1, i2) did not finish.
- The 30-minute target for the stage was missed in every attempt (2,864 s and 3,418 s from the patch to the stream-out). Each of the first two route passes visits the whole block and takes about 17 minutes at 8 threads.
- At most 3,000 rerouted nets was missed (7,054 and 7,042). The stage took the wires off about 2,140 nets, and its marker passes rerouted the rest.
