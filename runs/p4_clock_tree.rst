p4: clock trees and global route
================================

Run p4 takes the final RTL (0881026) through scan stitching, both clock trees, timing and hold repair and global route, with the flow of 8bc26a7.

The ``clk`` tree is built with BUFx12 buffers and the clock wires estimated on M5. The eight SRAM clock pins are taken off the net before the tree and each macro is then hung, through a buffer of its own, beside the register leaf nearest its pins. One clock gate of the macro tree was left with its clock pin open by the tree builder, and the hook now joins such a gate to the nearest gate of the same clock. The ``clk_axi`` tree is delayed by eleven buffers to the mean insertion of ``clk``::

    cts: clk at slow, mean 359.2 ps, 335.9 to 388.3 ps over 11642 registers
    cts: clk at fast, mean 223.0 ps, 207.5 to 238.6 ps over 11642 registers
    cts: clk_axi at slow, mean 350.8 ps, 349.4 to 352.1 ps over 100 registers
    cts: clk_axi at fast, mean 202.7 ps, 201.5 to 204.0 ps over 100 registers

After the SDC is read again with the tree built, repair took setup to met and inserted 9,919 hold buffers, and global route added 703 more. Most of them sit on the ingress inputs, whose minimum input delay of 0 ps counts from the mean clock arrival, so each input path must cover the skew of the port registers around that mean, their hold time and 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - p3 (placement)
     - p4 (global route)
   * - WNS at SS
     - -30.1 ps
     - -0.24 ps
   * - TNS
     - -2,415 ps
     - -0.27 ps
   * - overflow
     - not run
     - 0 on every layer
   * - design area with macros
     - 9,659 um2
     - 11,061 um2 (55%)
   * - wire length
     - not run
     - 391,741 um

The global route uses M2 at 36%, M3 at 32%, M4 at 20%, M6 at 9% and M5 and M7 little. Utilization rose from the planned 51.8% to 55% through the hold buffers, which the 12% allowance of the outline did not foresee in full. Detailed routing started from this global route at 21:33 with 8 threads. Its first pass left 23,856 violations after 28 minutes, and the first repair pass was at 60% with 14,973 when the run was ended at 22:15, because the process that controlled it stopped. It was restarted from the same global-route database at 22:22 with 14 threads (``build/rdu``, stage stamps unchanged), followed by the final stage. The restarted route did not converge within the session:

.. list-table::
   :header-rows: 1

   * - detailed route pass
     - violations
   * - 0
     - 23,856
   * - 1
     - 8,038
   * - 2
     - 7,280
   * - 3
     - 5,621
   * - 4
     - 5,492

After pass 4 nearly all of them sit on M4 and M5 and the vias between them::

    Viol/Layer          M2     M3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0    187      0     42      0
    EOL                  0      0      3      0    440      0      0
    Metal Spacing        1      2    741      0    213      0      2
    Rect Only            0      0    680      0      0      0      0
    Short                0      0     55    196    217      7     12
    eolKeepOut           0      0    684      0   1958      0     26

M4 carries the macros' pins (about 200 on each 33.6 um west edge, at a 0.144 um pitch) and the horizontal edge pins, and M5 carries the vertical edge pins and the grid straps that land on the macros' M4 supply pins. The markers have not been located yet, so the cause is not known: the next step is to write the router's marker report and read where they fall (macro pin edges, the straps over the macros, or the pin rows on the north and south edges) before the grid or the pin layers are changed. The run was stopped in pass 5, so no routed database, GDS, hand-off views or sign-off exist from it.

An earlier route of the same flow (20:54, before the clock-gate fix) was stopped in detailed routing because ``signoff run --early`` found 64 registers without a clock behind the gate ``u_column_2.g_entry[5].u_gate.u_icg``, whose clock pin the tree builder had left open.
