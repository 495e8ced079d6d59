Run p21: release 1.4 with the copy's own clock trim
===================================================

Run p21 is one ``make signoff SIGNOFF_FLAGS=--record`` at commit a8c66b9, started at 02:12:36 UTC on 2026-12-30 in the main checkout with no uncommitted change, and ended at 03:35:53 UTC with exit status 2, from the project's floorplan check alone. Its build folder held run p20's databases. The stage keys of the base and of the copy up to the copy's ECO stage matched the files of a8c66b9, so those stages reported ``is up to date``, and the copy's ECO stage, the hand-off views, both sign-offs and the project's checks ran. A build from an empty folder was not run, because the base and the copy take about five hours there.

Cause
-----

``make clock-latency`` on run p20's final database of release 1.4, with sign-off's extraction, gave these balanced registers::

    clk fast registers-balanced 9515 231.9 219.2 247.0
    clk slow registers-balanced 9515 374.1 361.8 387.6

That is 25.8 ps at SS and 27.8 ps at FF, against the plan's aims of 35 and 25 ps. The copy's ECO stage had ended its trim with 84 registers past its aims (``trim: round 10, 84 registers past the aims, 0 cells swapped``, 27.3 ps at FF). A session on the copy's routed database with the trim's own extraction, run by hand, showed three causes.

- The groups left late at FF are the decode table's trees and tracker slots 26 and 27. They are early at SS, 4 to 8 ps above the earliest register, because their tree has long wires, and a wire's delay falls less than a cell's from SS to FF. ``clkbuf_leaf_7_clk``, which drives the padding of four decode gates, switches 43.4 ps after its parent at FF and 59.0 ps at SS, the wire from its parent included (the 142 um net ``clknet_2_1_0_clk``). A leaf net of ``u_decode.g_tree[11]`` spans 70 um to six registers and a load inverter, with 6.9 ps of wire delay at FF and 7.1 ps at SS.
- The trim marked a group as done for the round before it had found a cell to swap, so a group whose first late register had no LVT cell left never had its other branches tried. ``u_decode.g_tree[11]`` kept an LVT buffer on its latest branch for that reason.
- Its own cells used up, such a group could only be helped by a tree buffer above its padding, which the trim never swaps, and the fixed guard of 6 ps at SS held back every swap of a group that lay that close to the earliest register, although the SS spread had 5.4 ps left to its aim.

Fix
---

``eco/flow.patch`` now changes the copy's ``flow/clock_trim.tcl`` and ``flow/eco_trim.tcl`` (plan, section ECO 1, Clock trim of the copy). A group's late registers are tried in turn until one cell is swapped. Tree buffers above the padding whose every clock pin is a balanced register follow the group's own cells, nearest first. Each swap is timed at once and taken back where a register under it falls below the latest less the spread limit, or below the earliest where that is lower. The limits are 25 ps (SS) and 22 ps (FF), the aims 22 ps at both corners, and the trim runs up to 20 rounds. The base's flow does not change. In sessions on run p20's routed copy, the trim with only the first change ended at 25.6 ps (SS) and 26.4 ps (FF), a trial swap of ``clkbuf_leaf_7_clk`` alone after it gave 28.3 and 23.8 ps, and the committed trim gave 24.1 and 23.8 ps.

In run p21 the trim's log repeats that result::

    trim: round 5, 123 registers past the aims, 8 cells swapped, 0 taken back, balanced registers 359.2 to 383.2 ps at SS (24.1), 218.5 to 243.8 ps at FF (25.2)
    trim: round 10, 43 registers past the aims, 0 cells swapped, 1 taken back, balanced registers 359.2 to 383.2 ps at SS (24.1), 218.5 to 242.3 ps at FF (23.8)
    trim: 120 cells swapped to slvt in all, mean register arrival of clk moved by -2.1 ps at SS and -0.7 ps at FF

Of the 120 swaps, one is a tree buffer above the padding (``clkbuf_leaf_7_clk``). ``clkbuf_leaf_6_clk`` was tried and taken back twice. 43 registers are left past the aims of 22 ps, within spreads of 24.1 ps (SS) and 23.8 ps (FF). The ECO stage then resized 1 cell, added 287 hold buffers, touched 576 nets, and routed in five passes (2,042, 18, 5, 5 and 0 violations), with +25.00 ps of setup and +9.38 ps of hold at its own extraction.

Before and after
----------------

Run p20 is release 1.4 with release 1.3's trim. Sign-off and the project's checks on both:

.. list-table::
   :header-rows: 1

   * - figure
     - run p20
     - run p21
   * - balanced registers at SS (``make clock-latency``)
     - 361.8 to 387.6 ps, 25.8 ps
     - 360.5 to 384.4 ps, 23.9 ps
   * - balanced registers at FF
     - 219.2 to 247.0 ps, 27.8 ps
     - 219.2 to 243.7 ps, 24.5 ps
   * - mean register arrival of ``clk``, SS and FF
     - 370.1 and 229.2 ps
     - 369.5 and 229.0 ps
   * - verdict
     - ``SIGNOFF PASS rdu_eco1: 29 passed``
     - ``SIGNOFF PASS rdu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
   * - frozen ports, pins, pin order, outline
     - 0 changes
     - 0 changes
   * - setup at SS, functional and shift mode
     - +24.96 ps, +4.586 ns
     - +25.00 ps, +4.587 ns
   * - hold at FF, both modes
     - +9.26 ps
     - +9.13 ps
   * - port registers from the mean at SS (of 47.05 ps)
     - 37.6 ps
     - 37.1 ps
   * - workload power at TT
     - 86.48 mW
     - 86.49 mW
   * - cell area, wire length
     - 8,560.7 um2, 347,115 um
     - 8,560.5 um2, 347,107 um
   * - hold buffers (SRAM write pins, ingress, scan shift, others)
     - 3,735 (258, 1,672, 351, 1,454)
     - 3,733 (258, 1,670, 351, 1,454)
   * - SLVT share
     - 3.26%
     - 3.30%
   * - utilization after routing
     - 54.1%
     - 54.1%
   * - scan shift simulation, four-state simulation
     - PASS, PASS
     - PASS (16 chains, longest 779 stages), PASS
   * - hand-off comparison
     - PASS (run on run p20's views on 2026-12-30)
     - PASS

Hold at FF is 0.13 ps lower and power 0.01 mW higher than in run p20, and 1,843 cells are SLVT where 1,817 were. Every target of release 1.4 that run p20 met is still met. The base, signed off in the same run, gives ``SIGNOFF PASS rdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`` and run p16's figures, and its record rows in ``runs/signoff.csv`` did not change.

After the run
-------------

``make clock-latency`` and ``make integration-figures FIGURES_RUN=p21`` wrote the figures under Measured figures in the integration notes, ``make handoff-compare`` passed on the views of this run (``HANDOFF COMPARE PASS``; the block against its views within 0.05 ps at the four inputs and 0.04 ps on the clock-to-output of the 605 timed outputs), and ``make picture`` drew the layout picture from the copy's final database.

What failed or was not run
--------------------------

The project's floorplan check fails on utilization, 54.1% after routing against at most 54%, so ``make signoff`` ended with status 2, as in run p20. The record check did not compare, since the run wrote the record. A second ``signoff run signoff/rdu_eco1.toml`` on the same layout, without ``--record`` and after the file was committed (commit d356f70), gave ``SIGNOFF PASS rdu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the record check included. No build from an empty folder was run at a8c66b9.
