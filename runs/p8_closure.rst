p8: closure and release 1.0
===========================

Run p8 is the release run (RTL 0881026; flow ebea9ed through detailed routing, 9a261c3 for the ECO stage). It was built in a fresh clone of the repository with an empty build folder, in four invocations of ``make signoff``, each stage rerun only when the content of its inputs had changed. The first, at commit 94791d3, became run p7 and was stopped in global route. The second, at ebea9ed, found synthesis, floorplan and placement up to date, rebuilt the tree and everything after it, ran the ECO stage and was stopped in the hand-off. The third, ``make signoff SIGNOFF_FLAGS=--record`` at 028193e, built the hand-off views and ran sign-off, which failed four checks on two faults of the ECO stage, and was stopped. The fourth, the same command at 9a261c3, found every stage up to the ECO stage up to date, ran the fixed ECO stage again, built the hand-off views, and ran sign-off with ``--record`` (which wrote ``runs/signoff.csv``) and the project's own checks. From the start of the second invocation to the end of the fourth took 5 hours 36 minutes of wall time (06:40 to 12:16), the stopped third invocation and the first ECO route included; the fourth alone took 7,803 s.

Clock tree
----------

The tree and the balancing came out as in p7. With the extracted parasitics of the signed-off database (``make clock-latency``, ps)::

    clock    corner  group        pins   mean    min    max   spread
    clk      SS      registers   11642  375.1  353.8  394.3    40.5
    clk      SS      SRAM pins      16  393.7  383.3  405.3    22.0
    clk      FF      registers   11642  230.4  215.6  246.1    30.5
    clk      FF      SRAM pins      16  240.0  231.5  250.3    18.8
    clk_axi  SS      registers     100  397.4  395.5  399.3     3.8
    clk_axi  FF      registers     100  230.4  228.5  232.3     3.8

Against p6 (75.0 ps of register spread at SS and 43.6 ps at FF), the spread nearly halved, but it stays above the aim of 35 ps at SS. What remains is the free tree's own spread (the control's 1,338 free registers lie between 353.8 and 382.5 ps) and gates with more than one leaf. The SRAM pins arrive 8 to 30 ps after the register mean at SS, column 7's last at 404.9 ps from its leaf about 40 um away (75 ps after the mean in p6). The ``clk_axi`` chain, matched at SS on placement estimates, arrives 22 ps after ``clk`` at SS and level with it at FF once routed.

Hold passes
-----------

After the tree, the first pass added 3,820 hold buffers and left -25.5 ps, the second added 7,819 and reached the margin, and the third added none. At global route one pass added 502 buffers for 557 endpoints and the hook's passes added 5 and then none. Global route ended with no overflow, setup at +29.2 ps and hold at +15.0 ps with the margins, and no slew, load or fanout violator. The design area rose from 10,009 um2 at placement (50%) to 12,068 um2 after global route (60%), most of it in hold buffers. By the endpoints they serve (``make hold-buffers`` on the signed-off database):

.. list-table::
   :header-rows: 1

   * - group
     - hold buffers
   * - scan shift steps
     - 15,232
   * - behind the ingress ports
     - 2,863
   * - SRAM inputs
     - 489
   * - other paths
     - 1,618
   * - all (BUFx2)
     - 20,202

In p6, with a 4 ps margin and the stock tree, the same count gave 4,800, 2,367, 377 and 948 (8,492 in all).

The scan shift group holds most of them, because the 15 ps margin applies to every shift step between neighbouring flops, and a step whose flops sit on different gates' groups sees the corner difference of the balancing at FF. The ingress group follows from the minimum input delay of 0 ps against the mean arrival, captured by column registers whose gates are late at FF. The SRAM group gives the write, address and enable pins their 50 ps of hold over the flop's clock-to-output.

Detailed route and the ECO stage
--------------------------------

Detailed routing converged in seven passes and 73 minutes at 8 threads (23.6 GB peak)::

    pass      0      1      2    3   4   5   6
    p8   16,751  2,191  1,484   26   2   2   0

On the routed database the ECO stage's extraction read setup +13.8 ps and hold -3.9 ps at FF on 9 endpoints of the AXI domain (``u_regs.axi_rdata[6]`` and others), with no slew or load miss. It inserted 9 hold buffers (hold at +5.2 ps on its estimate), took the wires of all 72,545 signal nets off and routed again from the global route::

    pass     0      1      2   3   4
    ECO  16,989  2,277  1,415  19   0

    eco: after the eco
    worst slack max 18.48
    worst slack min 5.65

The route took 81 minutes (24.5 GB peak).

The first ECO database failed sign-off's routing, DRC and LVS checks (4,900 corner-spacing and end-of-line misses in the routing check, 14,389 V1 enclosure and 1,180 corner-spacing markers in DRC, 17 shapes missing from the GDS), with the note that no wire had a patch, and the structure check::

    FAIL  routing      5 of 22 items passed
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  structure    5 of 7 items passed
            fail undriven: 16 undriven nets and pins not listed under [[allow]] what = "undriven": hold28147.A, hold29618.A, ...
            fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[0], scan_in[10], ...

The stage had written its database after its last extraction, which drops the router's patch wires, and the stitching had moved each scan input port onto a new net beside its buffer and left the port's name on the net inside, so that the written netlist drove the input port from its own buffer. The stage now writes the database before any extraction and swaps the two names, which changes no wire. Its second run repaired and routed exactly as the first (the same 9 buffers, the same passes and the same slack), and the four checks passed.

Estimate against extraction
---------------------------

``make correlate`` on p8 (global route against sign-off's extraction of the signed-off database):

::

    setup, worst corner (ps): 100 worst routed endpoints
      class                        paths routed worst  gap mean  gap min  gap max
      u_decode data                   18         18.5      -0.8    -16.2      3.6
      u_result data                   60         26.6     -11.1    -20.0     14.6
      u_tracker data                  20         28.9       5.8     -0.3     12.0
      all                            100         18.5      -5.6    -20.0     14.6
    hold at fast (ps): 100 worst routed endpoints
      sram wdata_in                   22          7.3      -6.0    -11.2     -2.0
      u_decode scan in                20          7.4      -4.5    -10.9     -1.6
      u_regs data                      7          5.6     -17.5    -25.8     -1.8
      all                            100          5.6      -5.4    -25.8     -1.5

The gaps stay inside the margins except on the AXI domain's data paths into ``u_regs`` (up to 25.8 ps of hold at FF), which cross from ``clk`` to ``clk_axi`` and carry 28 ps of hold uncertainty; they were the 9 endpoints that the ECO stage repaired. The ECO stage's full route leaves the GR estimate of those nets behind, so the table compares the flow's last estimate with the signed-off layout.

Sign-off and the own checks
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` at 9a261c3::

    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       9 of 9 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - p6
     - p8
   * - setup slack at SS
     - -11.1 ps
     - +18.5 ps
   * - hold slack at FF
     - -8.0 ps
     - +5.6 ps
   * - pins over the slew limit at SS and FF
     - 275 and 503
     - 0 and 0
   * - scan ports without a buffer
     - 6
     - 0
   * - clock skew and port skew (sign-off)
     - not recorded, 40.6 ps
     - 40.6 ps, 20.4 ps
   * - hold buffers
     - 8,492
     - 20,202
   * - utilization after routing
     - 54%
     - 59.9%
   * - power on the workload (TT)
     - 85.7 mW
     - 87.5 mW
   * - static drop, VDD and VSS
     - 1.86%, 1.85%
     - 1.86%, 1.85%

Sign-off ran in a clone without the lock folder beside it, so its lock check was not applicable; ``signoff lock`` in the development checkout gave ``LOCK PASS``. The project's own checks in the same invocation: the scan shift simulation of the final netlist (`SCAN SHIFT PASS: 16 chains, longest 776 stages, 14134 bits checked in 1616 cycles`), the four-state simulation (`XCHECK PASS 280 cycles and 30 result beats`), the SLVT share (1.49%) and the floorplan and scan targets (utilization 59.9% after routing, within the 45 to 60% that the check allows). Each of them is seen to fail on its planted fault under sign-off's `faults` check, which passed 9 of 9.

Hand-off views
--------------

``make handoff`` built, from the ECO stage's database: ``rdu.gds`` (the SRAMs as black boxes), ``rdu.lef``, ``rdu_slow.lib`` and ``rdu_fast.lib`` with supply pins, ``rdu_slow.spef`` and ``rdu_fast.spef``, each written in a session of its own corner, the final netlist ``rdu.v``, the three SDC files, and setup and hold reports at both corners in both modes. ``make handoff-compare`` on them::

    netlist         1306 ports, 0 missing, 0 extra, 0 with another direction
    lef             1306 ports, 0 missing, 0 extra, 0 with another direction
    liberty_slow    1306 ports, 0 missing, 0 extra, 0 with another direction
    liberty_fast    1306 ports, 0 missing, 0 extra, 0 with another direction
    pin map: 1306 signal pins checked, north and south on M5, west on M4, supplies on M9
    in_data[0]    slow   setup            clk         -176.3    -176.3    -162.3     0.0      14.1  pass
    out_data[0]   slow   clock_to_output  clk          765.6     766.2     838.7     0.6      73.1  pass
    axi_rdata[0]  fast   clock_to_output  clk_axi      294.3     294.9     318.8     0.6      24.5  pass
    HANDOFF COMPARE PASS

The columns are the Liberty figure, the block's own figure under the view's conditions (no derates, ideal pin edges) and under sign-off's, in ps at the clock pin. All 22 rows pass within 1.0 ps of the view's conditions. The integration notes' measured figures were generated from this run (``make integration-figures FIGURES_RUN=p8``).
