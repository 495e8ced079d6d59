Run p12: release 1.2
====================

Release 1.2 keeps the RTL of commit 0881026 and the testbench of release 1.0, and changes three things in the flow against release 1.1: the decode's select nets get buffer trees built by location, the repair works to setup and hold margins by path class, and the hand-off writes an early and a late Liberty view at each corner with the derates in the constraints. The ECO stage now repairs wherever the extracted slack misses the block's slack targets (15 ps of setup, 5 ps of hold) instead of zero.

Where the decode's setup went
-----------------------------

Run p11's worst setup path ran from ``u_decode.port_tree[1]`` to ``u_decode.c2_bad`` (+0.1 ps at SS). Its data path was::

     3    4.3   57.3   81.6  443.6 v u_decode.port_tree[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    22   32.3  115.2   54.3  498.0 ^ _47160_/Y (INVx4_ASAP7_75t_L)
     6   14.9   87.7   81.4  579.3 ^ place7207/Y (BUFx2_ASAP7_75t_SL)
    19   23.0  106.5   64.7  644.0 ^ place7203/Y (BUFx3_ASAP7_75t_L)
     5   11.1   54.6   74.4  718.4 ^ place7202/Y (BUFx3_ASAP7_75t_L)
    24   25.1  111.0   70.7  789.1 ^ fanout8281/Y (BUFx3_ASAP7_75t_L)
     6    6.5   34.2   58.6  847.7 ^ place7201/Y (BUFx3_ASAP7_75t_L)
    24   24.4  139.5   61.9  909.6 ^ fanout8249/Y (BUFx2_ASAP7_75t_SL)

(fanout, capacitance in fF, slew, delay and time in ps, routed, sign-off extraction at SS). ``port_tree`` selects the tree table's entries, and ``port_tree[1]`` and its inverted copy reach 207 and 198 loads across the control band. The timing-driven placement and the design repair had buffered them as a chain along the net's Steiner tree, six buffers deep on this path, from the register at x = 146 um to 97, 87, 101, 110 and 129 um before the loads at 114 to 130 um. ``port_tree[0]`` was nine deep. The chain took 470 ps of the path's 880 ps of data delay.

The routed wires of the chain were read against their global-route guides with ``scripts/route_guides.py`` on run p11's DEF and guide file (routed length and the part outside the net's guides on the same layer, um)::

    driver                             net        routed um  outside  by layer: routed/outside um
    _47160_                            _21708_        105.8     16.8  M2:15.6/2.0 M3:41.2/5.6 M4:46.9/7.1 M5:0.7/0.7 M6:1.5/1.5
    place7203                          net7202         62.6     16.5  M2:14.8/1.2 M3:27.4/3.3 M4:18.2/9.8 M5:1.3/1.3 M6:1.0/1.0
    place7202                          net7201         38.5      0.4  M2:0.5/0.0 M3:3.4/0.2 M4:34.4/0.0 M5:0.1/0.1
    fanout8281                         net8280         62.9     27.9  M2:13.0/1.1 M3:23.0/5.6 M4:24.1/18.4 M5:2.5/2.5 M6:0.2/0.2
    fanout8249                         net8248         58.2     20.7  M2:15.4/2.1 M3:29.4/5.2 M4:8.8/8.8 M5:0.9/0.9 M6:3.6/3.6

The nets of 20 to 24 loads left their guides for 16 to 44% of their routed length, nearly all of it on M4 to M6, where their guides lay mostly on M1 to M3 (``net8248`` had no guide above M3 at all). The net of five loads (``net7201``) kept to its guides. Across the block, nets of 15 or more pins routed 18.5% of their length outside their guides in the control band and 20.6% in the columns, against 8 to 12% for nets of up to 14 pins. So the detailed router finds no room on M2 and M3 for the many pin connections that the global route planned there, lifts parts of these nets to M4 and above, and their wires grow beyond the estimate, while the long nets of few pins come out shorter than their guides. That is why the chain's nets gained 10 to 15% of wire capacitance from global route to extraction while the 1,821 nets of the 300 worst paths lost 11% in all. ``p11_decode_nets.png`` shows the chain's nets: guides hatched, wires coloured by layer (M2 blue, M3 green, M4 orange, M5 red, M6 magenta).

.. image:: p11_decode_nets.png

The cause that the flow can change is the chain. A tree of few levels puts fewer buffers and fewer long many-pin nets on the path, and each of its nets covers a small cluster of loads.

Fix: select trees built by location
-----------------------------------

``flow/select_trees.tcl`` runs ahead of detailed placement. For every register matching ``RDU_SELECT_TREES`` (``u_decode.port_*``), it takes down the buffers below the register's output, cuts the loads by halving along the wider side into groups of at most 20 under a BUFx4f at each group's centre, groups these likewise in sixes under BUFx6f and BUFx12f, and drives the top level from a BUFx12f beside the register. Inverters among the loads hang on that buffer and are treated the same way, and a scan input stays on the register's output, where the chain audit looks for it. The placement log of run p12::

    select trees: _01711_ rebuilt, 400 loads, 29 buffers removed, 25 placed in 3 levels, 1 inverters on the root
    select trees: _01712_ rebuilt, 207 loads, 15 buffers removed, 14 placed in 3 levels, 1 inverters on the root
    select trees: _21700_ rebuilt, 405 loads, 26 buffers removed, 26 placed in 3 levels, 0 inverters on the root
    select trees: _21708_ rebuilt, 198 loads, 13 buffers removed, 13 placed in 3 levels, 0 inverters on the root

and four smaller trees. The first trial showed the chain's path at global route with +238.8 ps instead of +31.4 ps.

Margins by class
----------------

At global route the repair takes most endpoints to its margin and stops there, so any endpoint may be routed from the margin, and its routed slack is the margin less its own fall. ``make correlate`` now prints, for each margin class, the largest fall among the endpoints whose estimate lay within 10 ps of the margin that the class aimed at, and the margin that would bring such an endpoint to the target. On run p11 (aims 30 ps setup, 15 ps hold, 6 ps for the ingress paths)::

    falls at the repair's aim, by margin class (estimate within 10 ps of the class's aim)
      check    class              aim   near fall worst fall mean margin
      setup    decode control      30     37      -31.3      15.1     47
      setup    ingress             30      0          -         -      -
      setup    rest                30     53       -8.8      14.2     24
      setup    scan inputs         30      0          -         -      -
      setup    sram inputs         30     10       25.8      38.9     15
      setup    tracker             30    152      -16.9       8.3     32
      hold     decode control      15     34       -3.3      -0.7      9
      hold     ingress              6    326       -5.0       4.9     11
      hold     rest                15   1997       -8.9      -0.7     14
      hold     scan inputs         15  10895      -11.8      -0.5     17
      hold     sram inputs         15    319      -17.5      -4.6     23
      hold     tracker             15     21       -2.0       2.6      8

The plan's table sets the margins from it: setup 47 ps for the decode, 32 for the tracker and 24 for the rest, hold 24 ps for the SRAM inputs (covering their worst fall of 18.8 ps) and 14 for the rest. The ingress paths keep 6 ps against the 11 ps derived, and the scan inputs the rest's 14 against 17, because of the hold buffers and area that those would cost (below). A class's margin is set as clock uncertainty on its capture clock pins while the tree stage and global route repair (``flow/margins.tcl``). A first trial set only the setup or the hold uncertainty on each pin, which left the other at zero, since a pin's uncertainty replaces the clock's for both checks: the SRAM inputs' setup was not repaired (6.9 ps once the margins were off). The script sets both since.

Trials
------

Each trial ran from run p11's database at 8 threads in a folder of its own, and was judged after the tree and at global route. Hold buffers are ``make hold-buffers`` at global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change against run p11
     - worst setup after the tree (ps)
     - worst setup at global route (ps)
     - ``c2_bad`` and ``operand_tag[3]`` at global route (ps)
     - worst hold at global route (ps)
     - hold buffers (SRAM, ingress, scan, other)
     - design area (um2)
   * - run p11
     -
     - +20.6
     - +30.2 (``u_column_0.u_gate_c1`` enable)
     - +31.4 and +33.6
     - +6.4
     - 3,679 (215, 1,498, 547, 1,419)
     - 10,839 (53.8%)
   * - t1
     - select trees
     - +17.0
     - +9.0 (``u_column_0.u_gate_c1`` enable)
     - +238.8 and +34.1
     - +6.2
     - 4,075 (404, 1,379, 575, 1,717)
     - 10,906 (54.1%)
   * - t3
     - select trees, class margins, ingress hold margin 10 ps
     - +22.5 (with the margins)
     - +24.4
     - +226.0 and +37.5
     - +10.1
     - 4,187 (499, 1,763, 330, 1,595)
     - 10,931 (54.2%)
   * - run p12 (release)
     - select trees, class margins, ingress hold margin 6 ps
     - +22.5 (with the margins)
     - +24.0 (``scan_out[3]``)
     - +223.2 and +38.5
     - +6.1
     - 3,921 (490, 1,533, 331, 1,567)
     - 10,910 (54.1%)

In trial t1 the new trees alone moved the worst path elsewhere. The tree that the builder made on the new placement came out differently, and with the margins of release 1.1 the clock gate enables of the column pipeline and the tracker's slots stayed at +9 to +20 ps after the repair. Its hold buffers rose by 396: 189 more at the SRAM inputs, 298 more on other paths and 119 fewer behind the ingress ports. Most of the others serve the column pipeline's copies from one stage to the next (63 endpoints each of ``u_column_2.data_c3`` and ``u_column_5.data_c4``, against 59 of ``u_column_5.data_c3`` and 17 of ``u_column_3.data_c3`` in run p11), where the balance of the early groups came out differently. None serve the decode's paths. Trial t2 was t3 with the margin fault described above. Trial t3 met every class margin at global route, but with 4,187 hold buffers and 54.2%. The 4.0 ps of ingress margin that it added over run p12 cost 230 hold buffers and 21 um2.

Trial t4 tried power recovery for the area. The stock one at global route (``RECOVER_POWER``) stops at once::

    [ERROR STA-0103] -scene keyword required with multi-scene analysis.

and ``repair_timing -recover_power 100`` called directly on trial t3's global route took the design area from 10,931 to 10,790 um2 but the worst setup slack from +24.1 to +12.0 ps, below the margins, so it is not used.

Release run
-----------

Run p12 was one ``make signoff SIGNOFF_FLAGS=--record`` at commit b2549d1, in a fresh clone with an empty build folder and the lock beside it, from 04:53:43 to 08:53:30 UTC on 2026-12-26 (3 h 59 min, about 22 GB at its peak). Sign-off gave::

    SIGNOFF PASS rdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with the lock check passing, and ``runs/signoff.csv`` was written from it. Of the project's own checks, the scan shift simulation, the four-state simulation and the SLVT share passed, and the floorplan check failed, so ``make signoff`` ended with status 2::

    SCAN SHIFT PASS: 16 chains, longest 776 stages, 14134 bits checked in 1616 cycles
    XCHECK PASS 280 cycles and 30 result beats without an unknown control output
    PASS check_vt: SLVT share 2.13% is within the limit of 32%
      not met  utilization: 54.1% after routing, planned 52% at placement, allowed at most 54%
    FAIL check_floorplan: not met: utilization

Release 1.2 is therefore not signed off, and the utilization stands in ``signoff/pending``.

The ECO stage found the routed layout short of the targets on its own extraction::

    eco: worst setup 6.0 ps, worst hold -1.8 ps, 0 slew and 0 load misses
    eco: 5 cells resized
    eco: 11 cells new hold

The setup was ``u_regs.response_data[1]`` (+6.0 ps, and ``[27]`` at +13.7 ps), from the register file's access word, and the hold was the scan input of ``u_regs.access_data[21]`` (-1.8 ps). Every decode and tracker endpoint was at +22 ps or more. After the repair and the full detailed route that it brings, the stage read +16.2 ps of setup at SS and +10.0 ps of hold at FF. Sign-off then read +16.2 ps of setup at SS (``u_regs.access_word[4]`` to ``u_decode.g_tree[14].mask[14]``) and +6.6 ps of hold at FF (``in_data[196]`` to ``u_column_3.data_c1[4]``, an ingress path at its 6 ps margin), in both modes.

From its database, after the run: ``make handoff-compare`` gave ``HANDOFF COMPARE PASS`` on the views that the run wrote (latest and earliest clock-to-output of the 605 timed outputs within 0.12 ps of the block, constraints within 0.1 ps), ``make hold-buffers``, ``make clock-latency`` and ``make correlate`` gave the figures below, ``make integration-figures FIGURES_RUN=p12`` regenerated the integration notes' figures, and ``make picture`` drew ``rdu_layout.png`` from the ECO stage's database.

On the routed database before the ECO stage, with that stage's extraction at SS, the 104 nets of the select trees and their roots came out at 910.1 fF of wire against 879.1 fF estimated at global route (+3.5%). The trees' leaf nets of about 20 loads still leave their guides for 26.6% of their routed length (``scripts/route_guides.py`` on run p12's DEF and guides), as the chain's nets did, but the decode's paths now cross two of them, and ``u_decode.c2_bad`` has +223 ps of setup at global route.

``make correlate`` on run p12, with the aims of its own settings::

    falls at the repair's aim, by margin class (estimate within 10 ps of the class's aim)
      check    class              aim   near fall worst fall mean margin
      setup    decode control      47     61      -33.0     -15.9     48
      setup    ingress             24      0          -         -      -
      setup    rest                24     65      -15.1       8.3     31
      setup    scan inputs         24      0          -         -      -
      setup    sram inputs         24      1       39.6      39.6     15
      setup    tracker             32    315      -22.2       7.7     38
      hold     decode control      14     36       -6.3      -3.0     12
      hold     ingress              6    373       -4.9       1.4     10
      hold     rest                14   2387      -10.4      -0.0     16
      hold     scan inputs         14  10876      -14.7      -0.4     20
      hold     sram inputs         24    416      -15.2      -6.3     21
      hold     tracker             14     34       -3.2       0.3      9

The decode's setup still fell by up to 33 ps, which its 47 ps margin covered; its worst endpoint at sign-off is now a tree table write from the register file. The tracker fell by up to 22.2 ps against 16.9 in run p11, and the rest by 15.1 against 8.8, which is where the ECO stage had to act. The margins derived from this run would be 48, 38 and 31 ps of setup, and 21, 10 and 16 ps of hold (SRAM inputs, ingress, rest); they were not set, because no run would follow in this session.

Against run p11 (release 1.1)
-----------------------------

Figures of sign-off and of the project's reports on each run's final database. Hold buffers are ``make hold-buffers`` after the ECO stage, spreads and means ``make clock-latency`` on the sign-off extraction, utilization that of ``make check-floorplan`` on each stage's database.

.. list-table::
   :header-rows: 1

   * - figure
     - run p11 (release 1.1)
     - run p12 (release 1.2)
   * - setup slack at SS (job's aim: at least +15 ps)
     - +0.1 ps, ``u_decode.port_tree[1]`` to ``u_decode.c2_bad``
     - +16.2 ps, ``u_regs.access_word[4]`` to ``u_decode.g_tree[14].mask[14]``
   * - setup slack at TT and FF
     - +157.5 and +215.8 ps
     - +147.7 and +214.7 ps
   * - hold slack at FF, both modes (job's aim: at least +5 ps)
     - +2.7 ps, column 4's SRAM write data
     - +6.6 ps, ``in_data[196]`` to ``u_column_3.data_c1[4]``
   * - hold slack at TT and SS
     - +11.1 and +20.3 ps
     - +13.7 and +17.5 ps
   * - shift setup at SS
     - +4.58 ns
     - +4.56 ns
   * - ``c2_bad`` at global route
     - +31.4 ps
     - +223.2 ps
   * - wire capacitance of the decode's select nets, estimate and routed (SS)
     - the chain's ``net7202``, ``net8248`` and ``_21708_``: 10.9, 10.2 and 18.4 fF estimated, 12.5, 11.5 and 20.2 fF routed
     - the 104 nets of the select trees: 879.1 fF estimated, 910.1 fF routed (+3.5%)
   * - setup margins (decode, tracker, rest)
     - 30, 30 and 30 ps
     - 47, 32 and 24 ps
   * - hold margins (SRAM inputs, ingress, rest)
     - 15, 6 and 15 ps
     - 24, 6 and 14 ps
   * - hold buffers: SRAM inputs, ingress ports, scan shift, other (job's aim: at most 4,000)
     - 215, 1,498, 547, 1,419 (3,679)
     - 490, 1,533, 336, 1,573 (3,932)
   * - utilization at placement, after the tree, after global route, after routing (job's aim: at most 54% after routing)
     - 49.7%, 53.6%, 53.8%, 53.8%
     - 49.7%, 54.0%, 54.1%, 54.1% (54.13% at sign-off)
   * - balanced register spread, SS and FF (aims 35 and 25 ps)
     - 31.0 and 24.3 ps (9,482 registers)
     - 41.4 and 29.2 ps (9,482 registers, 376.7 to 418.1 and 229.8 to 259.0 ps)
   * - register mean, ``clk`` and ``clk_axi``, SS and FF
     - 372.1 and 376.6 ps, 228.0 and 233.2 ps
     - 386.3 and 393.5 ps, 238.9 and 236.8 ps
   * - port skew (limit 47.05 ps) and clock pin slew at TT (limit 60 ps)
     - 40.3 and 42.3 ps
     - 44.5 and 43.9 ps
   * - power on the workload at TT (job's aim: at most 87.5 mW)
     - 86.4 mW
     - 86.8 mW (SRAMs 62.9 as stated, clock 7.7, registers 8.7, logic 7.5, leakage 1.1)
   * - static IR drop, VDD and VSS
     - 1.86% and 1.85%
     - 1.86% and 1.85%
   * - SLVT share
     - 2.40%
     - 2.13%
   * - cells after routing (without taps, fillers and macros) and cell area
     - 55,555 and 8,498.0 um2
     - 56,388 and 8,570.9 um2
   * - wire length
     - 344,858 um
     - 346,888 um
   * - detailed route and ECO stage
     - 69 minutes, nothing routed again
     - 83 minutes, then 11 hold buffers and 5 resized cells with every net routed again (about 90 minutes)
   * - release run, wall time
     - 2 h 22 min
     - 3 h 59 min

What was not met or not checked
-------------------------------

- Utilization after routing is 54.1% against the job's 54%, so the project's floorplan check fails and release 1.2 is not signed off. Three attempts missed it at global route (trials t1 and t3 and run p12). Against run p11 the layout carries 46 um2 more of logic from the class margins' repair, 18 um2 more of hold buffers and 13 um2 of select tree buffers (design area at global route, 10,910 against 10,839 um2). Power recovery met it in trial t4 at the cost of 12 ps of setup. It stands in ``signoff/pending``.
- The balanced registers spread 41.4 ps at SS and 29.2 ps at FF once routed, against aims of 35 and 25 ps. The balance's padding overshot its SS target of 399.7 ps to 413.3 ps in the estimate on this run's tree (run p11: 401.3 against 388.5), and routed it came out wider. No attempt was made in this session, and the figure stands in ``signoff/pending``. Sign-off's clocks check and the port skew (44.5 of 47.05 ps) pass.
- The routed slack of the tracker and of the rest fell further below the estimate than in run p11 (22.2 and 15.1 ps against 16.9 and 8.8), so the ECO stage had to repair, and its full detailed route took about 90 minutes. Margins from run p12's correlation were not set.
- The scan inputs keep the rest's hold margin of 14 ps against 17 ps derived, and the ingress paths 6 ps against 11 ps, to hold the hold-buffer count. The worst hold at FF is an ingress path at +6.6 ps.
- The detailed router still takes a quarter of the select trees' leaf nets outside their guides. The cause of that, the pin access of many-pin nets on M2 and M3 in the router, was not changed.
