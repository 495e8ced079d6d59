Run p14 and trial e6: the reset mend, ingress hold in the ECO stages, and the ECO route pass by pass
===================================================================================================

Release 1.4 now carries two mends besides interface revision 2. The reset synchronizers sample both edges of their pins (``eco/reset.patch``), and the ECO stages count the ingress hold paths when they judge and repair hold. Run p14 is the base flow rebuilt from a clean build folder with the ECO stage so mended. Trial e6 is the ECO 1 stage, with its route now run pass by pass, on run p14's routed database before its ECO stage, and it had not run when this record was written.

The reset mend and its bench
----------------------------

The revision 1 synchronizer clears both stages from its pin, so ``core_rst`` and ``axi_rst`` rise between clock edges. The revision 2 bench watches every ready and valid port and fails when one changes between a reset pin's move and the next rise of its own clock. With ``eco/reset.patch`` left out of the patched copy (``make eco1-source ECO_PATCHES="eco/rtl.patch eco/model.patch eco/tb.patch eco/xcheck.patch"``), six of the twelve runs fail on that monitor::

    fail run/test=reset_axi: BENCH FAIL 447 errors, after: error at cycle 415: axi_awready changed 0.000 ns after rst_axi_n moved, before the next rise of its own clock
    fail run/test=reset_core: BENCH FAIL 66 errors, after: error at cycle 851: in_ready changed 0.000 ns after rst_n moved, before the next rise of its own clock

With the mend all twelve pass (``signoff run signoff/rdu_eco1.toml --only design,bench,coverage,mutants``): 100% of lines and 99.57% of branches, 30 of 30 mutants and 19 of 20 in control logic. The survivor is ``u_regs.pending`` stuck at 1, the one that ``bench_weak_spots.rst`` shows to be equivalent under the 2:1 clock relation. The ``reset_axi`` run ends with 53 trials that drop each reset inside the apply cycle of a tree enable and of a counter clear, down to 1 ps before an edge, and in each cycle of a counter read, and it checks the ports, that the tree entry and the counters end wholly old or wholly new, and the responses.

Sign-off's design check refuses a bench that reaches inside the design, so the bench does not watch the inputs of the other domain's registers (``table_write``, ``counter_clear``, ``core_go``, ``answered``, ``aborted``, ``local_data``). In a zero-delay simulation they settle before every edge anyway, so only the ports show the fault. That the raw reset reaches nothing but a synchronizer's first stage in the functional mode is what sign-off's ``crossings`` check judges under scheme ``reset``, on the ECO's final netlist, which does not exist yet.

The four-state bench of revision 1 checks the control outputs before the first clock edge. With the mend they are unknown until the synchronized reset reaches the ports, at the second edge::

    unknown core output at cycle 1: in_ready x out_valid x
    XCHECK FAIL 5 unknown control outputs in 280 cycles

``eco/xcheck.patch`` checks from the third edge of each clock, as the interface specification's revision 2 now states, and holds the resets at 10 and 12 ``clk`` cycles. It passes the mended RTL (280 cycles, 30 result beats) and fails on the planted fault ``credit_without_reset`` (``in_ready`` unknown from cycle 14).

Ingress hold in the ECO stages
------------------------------

``flow/pre_global_route.tcl`` sets a hold false path from ``in_data`` so that the stock repair at global route leaves those paths to the project's own second phase, which takes it off again. ``flow/eco.tcl`` and ``flow/eco1.tcl`` source the same file and took off only the class uncertainties, so the stage's decision against the 5 ps hold target, its hold repair and its report all left out every path from ``in_data`` to ``data_c1``. In run p12 the stage read +10.0 ps of hold where sign-off gave +6.6 ps, and in run p13 +9.8 ps against +5.7 ps, both at ``in_data[196]`` to ``u_column_3.data_c1[4]``, while the setup figures agreed to a tenth of a ps. Both stages now take the false path off right after sourcing the file (``unset_path_exceptions -hold -from [get_ports in_data*]``).

Run p14 rebuilds the base from a clean build folder with that change, to show the stage's hold figure against sign-off's on the same database: the layout that the stage reads after the clock trim is written as ``7_eco_routed.odb``, and ``signoff run --only slack`` runs on a copy of it.

The ECO route pass by pass
--------------------------

The detailed router, started on a routed database, rips up every net in its first passes and works through the whole block: 18 minutes and 22 GB a pass in trial e5, and 7,692 violations after two passes. Its passes can be run one at a time (``detailed_route -single_step_dr``, then ``drt::step_dr`` with a worker size, offset, costs and rip-up mode of its own, and ``drt::step_end``). Rip-up mode 3 routes only the nets without wires, and mode 0 rips up only nets at a marker. ``flow/eco1.tcl`` now runs one pass of mode 3 and then passes of mode 0, reading the router's violation count after each, until none is left or 40 passes have run.

The approach was tried first on the flow's stock ``gcd`` block for ASAP7, which takes minutes to build, with every seventh routed net (61 of 431) stripped of its wires. The first pass left 24 violations and the second none. Compared with the full route, 373 nets kept their wires exactly (every opcode of the wire) and 58 changed, and the router's checker run afresh on the result found the five markers of the full route and one more, an end-of-line spacing on a net that already had four.

A route of the held nets as fixed special wiring, the approach that the last record named, was also tried on ``gcd``. It needed the held nets' guides cleared and their pins taken off (the writer crashed in ``updateDbAccessPoints`` otherwise), and it routed the changed nets to no violation in three passes. The router's checker then found eight corner-spacing markers between changed and held nets that the router had not reported, so that approach was dropped.

The replace lines of the patch and everything of the stage up to its check that no start cell moved were run on run p14's clock-tree database (``4_cts.odb``), with a patch found against a netlist written from it and every net estimated from placement, because that database has no extraction. The patch finder found the same 101 changed endpoints, 32 added registers and 710 patch cells, and the four synchronizer stages to replace::

    eco1: 920 cells and 32 registers added, 4 replaced
    eco1: 515 cells without loads removed
    eco1: 0 start cells moved, 0 resized

Each new stage (``u_reset_core.stage_1$_DFF_P_`` and the others, DFFHQNx1) sat on its old clock net (``clknet_leaf_33_clk_regs`` for the core's stages, ``clknet_3_2__leaf_clk_axi`` for the AXI's) and drove its old output net, with ``rst_n`` or ``rst_axi_n`` on the first stage's data input, and the old cells were gone.

Trial e6 runs the stage on run p14's routed database once its final stage has run. At the time this record was written, run p14's detailed route was in its seventh pass, so trial e6 had not started.

Not run or not checked
----------------------

- Run p14 is the base flow of commit a67b656 on this machine, which is slower than the one of run p13: its detailed route took 58 minutes for the first pass (18,353 violations) and 80 for the second (2,563), and its later passes left 1,775, 52 and 4 violations. It was in its seventh pass, about 4 h 10 min after it started, when this record was written, so the final stage, the ECO stage and trial e6 had not run.
- No ECO 1 layout exists, so sign-off of ``rdu_eco1``, the ``except`` list of its frozen table, the ECO's timing, the scan shift simulation on its netlist, its clock spread, hold buffers, utilization and power were not run, and the reset mend is in no layout.
- The stage's hold figure against sign-off's on one database is not shown yet, because run p14 had not reached its ECO stage.
- The bench does not watch the inputs of the other domain's registers (see above). The minimum reset lengths rest on the count of asserted edges in the plan; a zero-delay simulation gives exactly the pin's length in edges, never the worst case of one fewer.
