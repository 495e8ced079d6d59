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

Run p9 is one ``make signoff`` in a fresh clone. Its first start, at commit cb5d08d, was stopped at global route when the tree showed the pipeline gates at the balanced arrival (``balance-early`` held only the 34 port registers of the decode, 208 to 220 ps at FF against a mean of 231.4 ps) and the ingress hold phase added 2,011 buffers. It was started again at commit 13e0466.
