Run p13: release 1.3
====================

Release 1.3 keeps the RTL of commit 0881026, the testbench of release 1.0 and the flow of release 1.2 up to the routed database, and adds a clock trim to the ECO stage. Its stages up to the routed database repeat run p12 exactly: the balance's lines in the tree stage's log and the worst slack at global route (+23.0 ps of setup, +6.1 ps of hold) are the same.

Where the spread came from
--------------------------

Run p12's balanced registers spread 41.4 ps at SS and 29.2 ps at FF at sign-off, against 35 and 25 ps. The balance had left their groups' means 21.5 ps apart at SS and 11.2 ps at FF on its own estimate, and 13.6 ps of that at SS was padding that overshot the target (413.3 against 399.7 ps), since the choice of whole buffers weighs the residue at both corners. The larger part came after the balance. From its last estimate to sign-off, the group means moved by -8.7 ps on average at SS (-18.9 to +4.6 ps) and by +3.4 ps at FF (-4.4 to +12.8 ps). Those figures are the clock arrival at every register of the 251 balanced groups, read on the tree stage's database with wires estimated from placement and on the final database with sign-off's parasitics, each group's mean taken as ``make clock-latency`` takes it.

On the global route's database, with the same placement estimate, the arrival at each group's gate or leaf input carried nearly the whole move (-9.5 of -10.1 ps on average at SS, with a scatter of 4.9 ps against 5.2), so it lies on the tree's nets above the groups, not in the small trees below the gates. It follows the place of the group: the 93 groups in the north half of the strip moved by -3.9 ps at SS and +6.7 ps at FF, and the 158 in the south half by -11.4 and +1.4 ps. The tracker's slot gates, at the top of the spread at FF, show it stage by stage (arrival at SS and FF, placement estimate on the global route's database and sign-off, ps)::

    cell                          estimate       sign-off        move
    clkbuf_0_clk                  79.8  49.0     77.4  52.3     -2.4  +3.2
    clkbuf_2_3_0_clk             176.4 107.0    170.6 109.2     -5.8  +2.1
    clkbuf_leaf_12_clk           221.0 136.7    219.6 145.1     -1.4  +8.4
    u_tracker.g_slot[1] gate     307.2 188.1    308.9 198.6     +1.7 +10.6

against column 0's sum gate in the south, which came out early at both corners::

    clkbuf_2_1_0_clk             151.2  92.7    145.5  94.7     -5.7  +2.0
    clkbuf_leaf_2_clk            252.1 153.2    239.6 151.8    -12.5  -1.3
    u_column_0.u_gate_sum gate   320.8 193.5    303.0 189.1    -17.8  -4.3

The net from ``clkbuf_2_3_0_clk`` to the tracker's leaf is routed 37 um on M4, 31 on M5 and 22 on M6, and the net from ``clkbuf_2_1_0_clk`` toward column 0 mostly on M6 (91 um of 168), where the estimate takes M6 for every clock wire. Wires estimated from global route scatter less than the placement estimate against sign-off (3.8 ps against 5.1 ps at SS) but still by 18 ps from end to end, so balancing once more after global route would not reach the aims either. The moves at the two corners go together (correlation 0.98 about their means, 0.71 ps at FF for each ps at SS), so a group that the route made late is late at both corners.

Fix: clock trim on the routed tree
----------------------------------

The ECO stage now starts with ``flow/eco_trim.tcl``, a session on the routed database that extracts it and runs ``flow/clock_trim.tcl``. A balanced group with a register more than 31 ps (SS) or 22 ps (FF) after the earliest balanced register has one of its own cells swapped from LVT to SLVT in each round: its padding first, then its gate or leaf buffer, then the buffers under its gate. The SLVT cell has the footprint and pins of the LVT one, so no wire changes. A cell stays as it is where one of its registers lies within 6 ps (SS) or 3 ps (FF) of the earliest, or where one of them, or the gate under it, has less than 20 ps of setup slack, the aim of the repair that follows. The session writes the swaps as a list, which the ECO session applies to the routed database as it loads it, ahead of its own extraction. The plan gives the rule and the review added cases T1 to T5 to ``doc/design_review.rst``.

On run p12's routed database, with the ECO stage's extraction::

    trim: before, balanced registers 377.1 to 417.7 ps at SS (40.6), 230.0 to 258.7 ps at FF (28.7)
    trim: round 0, 593 registers past the aims, 28 cells swapped, balanced registers 377.1 to 411.7 ps at SS (34.5), 230.0 to 257.3 ps at FF (27.3)
    ...
    trim: round 5, 14 registers past the aims, 0 cells swapped, balanced registers 377.1 to 406.6 ps at SS (29.5), 230.0 to 253.0 ps at FF (23.0)
    trim: 79 cells swapped to slvt in all, mean register arrival of clk moved by -1.4 ps at SS and -0.4 ps at FF

and the worst setup and hold slack stayed at +6.0 and -1.8 ps. Trial t6 ran the first version of the trim (commit f71fd9e, without the gate's enable in the setup floor) through the whole ECO stage on a copy of run p12's database. It was stopped in the ECO's detailed route to free the memory for this release run, so it gave no routed figures.

Release run
-----------

Run p13 was one ``make signoff SIGNOFF_FLAGS=--record`` at commit 81f95c1, in a fresh clone with an empty build folder and the lock beside it, from 10:52:10 to 14:57:47 UTC on 2026-12-26 (4 h 6 min, about 23 GB at its peak). Sign-off gave::

    SIGNOFF PASS rdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with the lock check passing, and ``runs/signoff.csv`` was written from it. Of the project's own checks, the scan shift simulation, the four-state simulation and the SLVT share passed, and the floorplan check failed on utilization as in run p12, so ``make signoff`` ended with status 2::

    SCAN SHIFT PASS: 16 chains, longest 776 stages, 14134 bits checked in 1616 cycles
    XCHECK PASS 280 cycles and 30 result beats without an unknown control output
    PASS check_vt: SLVT share 2.27% is within the limit of 32%
      not met  utilization: 54.1% after routing, planned 52% at placement, allowed at most 54%
    FAIL check_floorplan: not met: utilization

Release 1.3 is therefore not signed off either, and the utilization stays in ``signoff/pending``.

The trim made the same 79 swaps as on run p12's database (44 BUFx4, 2 BUFx2, 19 BUFx12 and 14 clock gates), since the routed database was the same. The ECO stage then read the same +6.0 ps of setup and -1.8 ps of hold, resized 6 cells, added 12 hold buffers, routed every net again and read +19.8 ps of setup and +9.8 ps of hold. Sign-off read +19.8 ps of setup at SS (``u_regs.access_word[0]`` to ``u_regs.response_data[1]``, which the ECO had at +6.0 ps) and +5.7 ps of hold at FF in both modes (``in_data[196]`` to ``u_column_3.data_c1[4]``, the path of run p12's worst hold, 0.9 ps less).

From its database, after the run: ``make handoff-compare`` gave ``HANDOFF COMPARE PASS`` on the views that the run wrote (latest and earliest clock-to-output of the 605 timed outputs within 0.12 ps of the block), ``make hold-buffers``, ``make clock-latency`` and ``make correlate`` gave the figures below, ``make integration-figures FIGURES_RUN=p13`` regenerated the integration notes' figures, and ``make picture`` drew ``rdu_layout.png`` from the ECO stage's database. ``make correlate`` compares the same global route with the routed layout after the ECO stage, so its falls now include the trim and the ECO's repair. It gave setup falls of 28.4 ps for the decode, 13.0 for the tracker and 12.8 for the rest at the repair's aim, and hold falls of 14.8 ps at the SRAM inputs and 3.2 ps on the ingress paths, all within those of run p12.

Against runs p11 and p12 (releases 1.1 and 1.2)
-----------------------------------------------

Figures of sign-off and of the project's reports on each run's final database. Hold buffers are ``make hold-buffers`` after the ECO stage, spreads and means ``make clock-latency`` on the sign-off extraction, utilization that of ``make check-floorplan`` on each stage's database.

.. list-table::
   :header-rows: 1

   * - figure
     - run p11 (release 1.1)
     - run p12 (release 1.2)
     - run p13 (release 1.3)
   * - balanced registers' spread at SS and FF (aims 35 and 25 ps)
     - 31.0 and 24.3 ps
     - 41.4 and 29.2 ps (376.7 to 418.1, 229.8 to 259.0 ps)
     - 29.2 and 23.6 ps (377.2 to 406.4, 229.8 to 253.4 ps)
   * - mean ``clk`` arrival at SS and FF, ``clk_axi``
     - 372.1 and 228.0 ps, 376.6 and 233.2 ps
     - 386.3 and 238.9 ps, 393.5 and 236.8 ps
     - 385.0 and 238.5 ps, 393.4 and 236.7 ps
   * - setup slack at SS (aim at least +15 ps)
     - +0.1 ps, ``u_decode.port_tree[1]`` to ``u_decode.c2_bad``
     - +16.2 ps, ``u_regs.access_word[4]`` to ``u_decode.g_tree[14].mask[14]``
     - +19.8 ps, ``u_regs.access_word[0]`` to ``u_regs.response_data[1]``
   * - setup slack at TT and FF
     - +157.5 and +215.8 ps
     - +147.7 and +214.7 ps
     - +147.5 and +213.9 ps
   * - hold slack at FF, both modes (aim at least +5 ps)
     - +2.7 ps, column 4's SRAM write data
     - +6.6 ps, ``in_data[196]`` to ``u_column_3.data_c1[4]``
     - +5.7 ps, the same path
   * - hold slack at TT and SS
     - +11.1 and +20.3 ps
     - +13.7 and +17.5 ps
     - +15.1 and +21.4 ps
   * - shift setup at SS
     - +4.58 ns
     - +4.56 ns
     - +4.56 ns
   * - wire capacitance of the decode's select nets, estimate and routed (SS)
     - the chain's ``net7202``, ``net8248`` and ``_21708_``: 10.9, 10.2 and 18.4 fF estimated, 12.5, 11.5 and 20.2 fF routed
     - the 104 nets of the select trees: 879.1 fF estimated, 910.1 fF routed (+3.5%)
     - as run p12 up to the ECO stage, whose database it shares
   * - setup margins (decode, tracker, rest), hold margins (SRAM inputs, ingress, rest)
     - 30, 30 and 30 ps, 15, 6 and 15 ps
     - 47, 32 and 24 ps, 24, 6 and 14 ps
     - as run p12
   * - port registers from the mean (limit 47.05 ps), clock pin slew
     - 40.3 ps, 42.3 ps
     - 44.5 ps, 43.9 ps
     - 43.0 ps, 42.2 ps
   * - hold buffers (aim at most 4,000): SRAM, ingress, scan, other
     - 3,679: 215, 1,498, 547, 1,419
     - 3,932: 490, 1,533, 336, 1,573
     - 3,933: 490, 1,533, 337, 1,573
   * - utilization placed, after the tree, at global route, after routing (aim at most 54%)
     - 49.7, 53.6, 53.8, 53.8%
     - 49.7, 54.0, 54.1, 54.1% (sign-off 54.13%)
     - the same as run p12 (sign-off 54.13%)
   * - power at TT on the workload (aim at most 87.5 mW)
     - 86.4 mW
     - 86.8 mW
     - 86.9 mW
   * - SLVT share, IR drop on VDD and VSS
     - 2.40%, 1.86 and 1.85%
     - 2.13%, 1.86 and 1.85%
     - 2.27%, 1.86 and 1.85%
   * - cells after routing, cell area
     - 55,555, 8,498.0 um2
     - 56,388, 8,570.9 um2
     - 56,389, 8,571.0 um2
   * - ECO stage
     - nothing routed again
     - 5 resized, 11 hold buffers, every net routed again
     - 79 swapped to SLVT, 6 resized, 12 hold buffers, every net routed again
   * - release run, wall time
     - 2 h 22 min
     - 3 h 59 min
     - 4 h 6 min

The spread now meets both aims, with 5.8 and 1.4 ps to spare, and every other target of the job holds except the utilization, which is unchanged. The hold slack at FF is 0.9 ps lower on the same ingress path, of which 0.4 ps is the earlier mean that the trim reported. The utilization is the one target left open. It was missed by three attempts in release 1.2, and the trim changes no cell area.

Not checked
-----------

Trial t6 was stopped before its detailed route ended, so the first version of the trim was never routed. The spread was not judged at global route, because the trim acts only on the routed tree.
