Run p9: hold and area recovery
==============================

Run p8 (release 1.0) carried 20,202 hold buffers among its 72,457 cells: 15,232 on scan shift steps, 2,863 behind the ingress ports, 489 at the SRAM inputs and 1,618 elsewhere, and the tree, the repair and routing took utilization from 49.6% at placement to 59.9%. Three causes were read off its database.

- The chains ran through each clock's flops in one serpentine by location, so most shift steps joined flops of two different clock gates or free-tree leaves. Such a step sees the difference of the two arrivals and the 5% derate on the branches below their common point, and at FF a SDFHx1 gives only about 30 ps from clock to output against 8 ps of uncertainty, the scan input's hold and the 15 ps margin.
- The balance padded each gate at SS alone and the free tree only at its root. The gates' groups were left 25 ps apart at SS, the free tree's 123 leaves 38 ps apart, and more at FF, where a buffer's delay falls more than a wire's.
- An ingress path starts at the mean arrival with the early derate and ends at a register with the late derate and no common path, about 23 ps apart at FF, so with the margin each ``in_data`` path needed about 50 ps of delay.

Trials on run p8's tree
-----------------------

Each trial started from run p8's database as the tree builder left it (``4_1_tree.odb``, the same placement and tree), stitched the chains again, ran the post-tree hook and counted the hold buffers by group with ``scripts/hold_buffers.tcl``. The counts are after the tree, before global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change over the line above
     - SRAM
     - ingress
     - scan shift
     - other
     - all
   * - p8 as run
     - 
     - 487
     - 2,806
     - 14,799
     - 1,542
     - 19,634
   * - 1
     - chains through whole clock groups (p8's balance)
     - 301
     - 1,127
     - 2,002
     - 1,351
     - 4,781
   * - 2
     - balance of every gate and free-tree leaf at both corners on the M6 estimate, decode port registers 40 ps early
     - 172
     - 1,039
     - 2,054
     - 1,394
     - 4,659
   * - 3
     - ``in_data`` hold margin of 6 ps
     - 172
     - 667
     - 2,054
     - 1,394
     - 4,287
   * - 4
     - HB cells freed just before the hold repair
     - 172
     - 667
     - 2,054
     - 1,394
     - 4,287
   * - 5
     - out_ready registers at the mean, SRAMs on the nearest tree input, SLVT and LVT ``clk_axi`` chain (trial 3 without trial 4)
     - 192
     - 645
     - 2,092
     - 1,369
     - 4,298
   * - 6
     - chains stitched again by leaf after the tree, SRAMs early
     - 78
     - 592
     - 387
     - 1,332
     - 2,389

In every trial the column pipeline gates stayed at the balanced arrival, because the patterns that named them (``*u_gate_c1`` and so on) matched no instance, which is named ``u_column_N.u_gate_cK.u_icg``. The first tree of run p9 showed it, and the patterns were corrected before the run was started again. Trial 4 placed no HB cell, so the HB cells stay barred (see the plan's repair margins). In trial 3 the scan shift steps that took buffers were classified by where they run, from the capture flop's scan input back through the hold buffers to the launching flop.

.. list-table::
   :header-rows: 1

   * - step
     - steps, trial 3
     - buffers, trial 3
     - steps, trial 6
     - buffers, trial 6
   * - inside one leaf
     - 7,997
     - 28
     - 10,396
     - 31
   * - between leaves of one gate
     - 2,991
     - 1,498
     - 1,014
     - 205
   * - between leaves of the free tree
     - 555
     - 368
     - 118
     - 39
   * - between two groups
     - 178
     - 154
     - 190
     - 106

The clock wire estimate was set from run p8's routed database. With the placement and tree of that database, the estimated register arrival of each of its 291 clock groups was compared with the arrival on the sign-off extraction.

.. list-table::
   :header-rows: 1

   * - clock wire estimate
     - mean error at SS (ps)
     - scatter at SS (ps)
     - mean error at FF (ps)
     - scatter at FF (ps)
   * - platform default
     - 74.7
     - 13.0
     - 70.8
     - 11.6
   * - M5 (run p8)
     - 24.3
     - 4.0
     - 13.0
     - 3.2
   * - M6
     - 9.9
     - 4.6
     - -3.1
     - 3.6
   * - M7
     - -5.8
     - 4.4
     - -11.1
     - 3.7

The hold margin by path class was read from run p8's correlation tables (every endpoint whose routed hold slack at FF was under 60 ps), as the largest fall of the routed slack below the estimate at global route.

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - largest fall at FF (ps)
   * - ``data_c1`` data inputs (``in_data``)
     - 512
     - 5.3
   * - ``data_c2`` to ``data_c4`` data inputs
     - 1,536
     - 6.8
   * - scan inputs
     - 11,733
     - 13.3
   * - SRAM inputs
     - 618
     - 14.4
   * - decode data inputs
     - 1,151
     - 12.9
   * - result data inputs
     - 718
     - 9.0

Floorplan check
---------------

The floorplan and scan check now holds utilization at placement to the specification's 52% within 3 points, and after the tree and after routing to 54%. On run p8's placed database it reports ``ok utilization: 49.6% at placement, planned 52%, allowed 49 to 55%``. On run p8's routed database it fails, as it must::

    not met  utilization: 59.9% after routing, planned 52% at placement, allowed at most 54%
    FAIL check_floorplan: not met: utilization

Run p9
------

Run p9 was built with ``make signoff`` in a fresh clone. Its first start, at commit cb5d08d, was stopped at global route when the tree showed the pipeline gates at the balanced arrival (``balance-early`` held only the 34 port registers of the decode, 208 to 220 ps at FF against a mean of 231.4 ps) and the ingress hold phase added 2,011 buffers. It was started again at commit 13e0466 (18:52) and reached sign-off at 20:47, which was run once more with ``SIGNOFF_FLAGS=--record`` so that its figures were written. Detailed routing took 79 minutes (18,093, 2,806, 1,912, 59, 2, 2 and 0 violations), and the ECO stage found nothing to repair (``eco: worst setup 5.9 ps, worst hold 2.6 ps, 0 slew and 0 load misses``).

Sign-off failed::

    FAIL  equiv        5 of 6 items passed, 184 s
            fail registers: 19 of 11742 registers' next states differ from the synthesised netlist: u_column_2.data_c3[53], u_decode.c2_forward, u_tracker.counter[0][15], u_tracker.counter[0][16], u_tracker.counter[0][17] and 14 more
    SIGNOFF FAIL rdu (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every bench run failed on the final netlist, so power and IR drop had no activity. A comparison of every logic cell's inputs, traced back through buffers to their driving cells, between the tree as built (``4_1_tree.odb``) and the database after the post-tree hook found three inputs moved to other flops' outputs, for example ``_62291_: u_tracker.counter[0][15]/QN -> u_tracker.counter[3][23]/QN``. The cause was the second stitching's walk back from each ``scan_out`` port to the old last flop of its chain. After the placement repair, that flop's output drove a buffer that served both the port's path and logic, and the walk moved the buffer's input to the new last flop. From the same ``4_1_tree.odb``, the old script moved four inputs and the fixed one (commit 81cb0a4), which walks back only through buffers with no other load, moved none. The fault was not in the placement stitching, which runs before any repair buffer exists. The stitching now also checks, each time, that every logic input is still fed, through buffers, by the cell or port that fed it before. On the same ``4_1_tree.odb`` that check passes with the fixed walk and stops the old one with ``scan: the stitching moved 4 logic inputs, such as _42441_/A from u_column_2.data_c2\\[53\\]$_DFF_P_/QN to u_column_2.data_c2\\[16\\]$_DFF_P_/QN``.

Apart from the logic of those 19 registers, the layout met every other check. Its figures are set against run p8's below. Groups are those of ``make hold-buffers``, the spreads those of ``make clock-latency`` on the sign-off extraction (``registers-balanced`` leaves out the registers early by design), and utilization that of the floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - run p8
     - run p9
   * - hold buffers, SRAM inputs
     - 489
     - 214
   * - hold buffers, ingress ports
     - 2,863
     - 1,498
   * - hold buffers, scan shift
     - 15,232
     - 551
   * - hold buffers, other
     - 1,618
     - 1,428
   * - hold buffers in all
     - 20,202
     - 3,691
   * - utilization at placement, after the tree, after global route, after routing
     - 49.6%, 59.6%, 59.9%, 59.9%
     - 49.7%, 53.6%, 53.8%, 53.8%
   * - cells after routing (without taps, fillers and macros)
     - 72,457
     - 55,570
   * - balanced register spread, SS and FF
     - 40.5 and 30.5 ps (all registers)
     - 32.5 and 25.1 ps (365.4 to 397.9 and 222.9 to 248.0 ps)
   * - group means of the balance, SS and FF
     - 354.6 to 391.5 and 215.9 to 242.2 ps
     - 365.6 to 393.1 and 223.8 to 245.2 ps
   * - early registers, SS and FF
     - none
     - 336.8 to 367.6 and 206.9 to 229.1 ps, means 375.7 and 232.8 ps
   * - ``clk_axi`` mean against ``clk``, SS and FF
     - +22.3 and 0 ps
     - +0.7 and +0.3 ps
   * - port skew (limit 47.05 ps)
     - 20.4 ps
     - 38.9 ps, ``u_decode.port_length[0]`` at SS
   * - clock pin slew at TT (limit 60 ps)
     - 36.7 ps
     - 40.4 ps
   * - setup slack, SS and FF
     - +18.5 and +205.3 ps
     - +5.9 and +208.5 ps
   * - hold slack, FF and SS
     - +5.6 and +19.1 ps
     - +2.6 and +21.7 ps
   * - shift setup at SS
     - +4.59 ns
     - +4.58 ns
   * - SLVT share
     - 1.49%
     - 2.43%
   * - power at TT, IR drop
     - 87.5 mW, 1.86%
     - not measured (no activity)
   * - detailed route, ECO stage
     - 73 and 81 minutes
     - 79 and about 10 minutes

The own checks passed on the final database and netlist: ``SCAN SHIFT PASS: 16 chains, longest 776 stages, 14134 bits checked in 1616 cycles``, ``XCHECK PASS``, ``PASS check_vt: SLVT share 2.43%`` and ``PASS check_floorplan`` with ``utilization: 53.8% after routing``. The scan shift simulation shifts through the chains with ``scan_en`` high, so it did not see the moved logic input.

``make correlate`` on run p9 gave these largest falls of the routed slack below the estimate at global route. The ``in_data`` capture registers fell 5.3 ps at most, as in run p8, so their 6 ps margin holds (routed worst +5.7 ps). The SRAM write data fell up to 18.4 ps and the decode's setup paths up to 31.8 ps, beyond the 15 ps and 30 ps margins, which left the +2.6 ps hold at the SRAM write data of column 4 and the +5.9 ps setup on ``u_decode.port_tree[1]`` to ``u_decode.c2_bad``. Both are met, and the margins were not changed for the next run.

.. list-table::
   :header-rows: 1

   * - endpoints (routed hold under 60 ps at FF)
     - count
     - largest fall at FF (ps)
   * - ``data_c1`` data inputs
     - 512
     - 5.3
   * - ``data_c2`` to ``data_c4`` data inputs
     - 1,536
     - 11.0
   * - scan inputs
     - 11,727
     - 14.8
   * - SRAM inputs
     - 582
     - 18.4

Not done on run p9: power and IR drop, the hand-off comparison and the integration figures, since its netlist is wrong. The job's power aim (at most 87.5 mW at TT) is therefore unmeasured. Run p10, one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` at commit 81cb0a4 in a fresh clone with the lock beside it, was started at 21:21 and had not finished when this record was written.
