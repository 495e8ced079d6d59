Trials e1 to e5: ECO 1 on run p13's database
=============================================

ECO 1 brings interface revision 2 (counter 9 for late duplicates) to release 1.3 as a functional ECO. The trials ran ``scripts/eco_cones.py`` and ``flow/eco1.tcl`` on run p13's final database (``eco/6_final.odb`` of its ECO stage, with its SPEF), against the patched RTL synthesized with the base's settings, at 8 threads. None reached a routed database, so there is no sign-off of ``rdu_eco1`` yet. The slack figures below are the ECO session's own, with every start net on its extraction and new nets estimated from placement, in the flow's constraints at SS and FF.

The patch
---------

The patch finder matched every register of the routed netlist with the new synthesis, including the seven unnamed ones, and found 101 changed endpoints and 32 new registers (simulation 37, the proof another 64). Its first version proved the stops with Yosys's ``equiv_simple`` and took 26 minutes for the endpoint proof alone. A miter of both cones under ABC's ``fraig`` proves the same 13,772 endpoints in 33 s, and the whole finder now takes 1 min 20 s and gives the same patch on every run::

    eco_cones: 56397 cells in the routed netlist, 45655 in the new one
    eco_cones: by simulation, 37 endpoints changed, 32 added, 0 removed
    eco_cones: 13772 endpoints proved equal, 64 not, which join the changed ones
    eco_cones: 101 endpoints changed, 32 registers added, 710 cells in the patch

With the stops spread over equal nets by load (from trial e4 on), the patch is 920 cells, 710 from the new netlist and 210 inverters for inverted stops, and it leaves 513 cells of the old cones without loads, which are removed.

What each trial showed
----------------------

Four earlier starts stopped in the repair before any route, and each left a rule in the stage. The session had no wire resistance until it read the flow's layer settings, which the resizer needs (RSZ-0089). A placement estimate of every net whose pins changed made the handshake reset's hold paths 17 ps worse than their extraction, so start nets keep their extraction. The resizer stops with an error, rather than skipping the move, where a buffer would go in front of a held cell (RSZ-3006, RSZ-3009), so the registers that the patch rewires and the scan stage after the new flops are left free, every other start cell and net is held, and a repair pass that stops still stands.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - e1
     - first complete stage
     - 814 patch cells, 503 removed, 29 taps. 24 of the new flops went on one leaf (15 sinks before). The detailed route stopped 14 minutes in on ``u_tracker.g_slot[7].tag[8]/SE`` (DRT-1231), a pin of a net that the patch did not touch, with no new cell within 2 um
   * - e2
     - one clear site round new cells, an access-point check on every pin of the nets to route, the route without its own pin access, at most 18 sinks a leaf (the flops spread over 9 leaves)
     - the check found no blocked pin, and the route stopped on the same pin 12 minutes in
   * - e3
     - taps skipped where every critical path ends at a register that the patch takes over, a rerun of the route past DRT-1231
     - stopped before routing: setup at the tracker's slot gates read -4.2 ps against +20.2 ps on the start, as in e2, from 55 new loads on ``u_regs.apply`` and its inverse (131 and 101 ps through the flop and the INVx2 in e2's path report)
   * - e4
     - stops spread over equal nets by load
     - setup +11.9 ps and hold -19.3 ps before repair. The setup repair took the patch to -52.9 ps (``u_regs.response_data[15]``), because each move estimates the held start nets that it meets from placement, so the stage now repairs hold only
   * - e5
     - hold repair only
     - one hold pass added no cell and left -11.5 ps at ``u_regs.r_valid`` (passes now repeat). 771 nets lost their wires, 1,723 were touched. The route stopped on DRT-1231 after 6 minutes, ran again with that net freed, reached 10,058 violations after its first pass and 5,828 after its second, and stopped on four more pins without access points in its third pass. Its last run, with those nets freed too, reached 11,929 violations after its first pass and 7,692 after its second, and was stopped by hand in its third, 2 h 5 min into the stage (18 minutes a pass), because it was not converging

Cause and what follows
----------------------

The detailed router does not route only the nets that lost their wires. Each pass works through the whole block at the pace and memory (22 GB) of a full route, it rips up start nets around the new wires, and on those it stops on pins that have access points in a fresh ``pin_access`` session (``u_tracker.g_slot[7].tag[8]/SE`` had one). So the stage cannot meet 30 minutes with this router, and its rerun loop only adds passes. The route of the changed nets alone, with every other net held as fixed wiring, is the next attempt: a scratch session from the DEF in which the held nets are special, and the routed changed nets spliced back into the database.

Not run or not checked
----------------------

- No trial reached a routed database, so sign-off of ``rdu_eco1`` (``frozen``, ``equiv``, ``rtl``, timing, DRC, LVS), the scan shift simulation on the ECO netlist, the clock spread, hold buffers, utilization and power after the ECO were not run.
- The ``except`` list of ``signoff/rdu_eco1.toml`` is not written yet, because it is made from a routed ECO's list of changes.
- The testbench, coverage and mutants of the patched RTL were run (``signoff run signoff/rdu_eco1.toml --only design,bench,coverage,mutants``: coverage 100% of lines and 99.57% of branches, mutants 30 of 30 and 19 of 20 in control logic).
