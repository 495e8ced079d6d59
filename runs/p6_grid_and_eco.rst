p6: M7 pitch and the ECO stage
==============================

Run p6 is run p5 with the M7 pairs of the power grid 10.8 um apart instead of 21.6 um, from the floorplan on (RTL 0881026, flow 935049d). Placement, the clock trees and global route came out as in p5 (clk mean 370.8 ps at SS, 8,875 and 409 hold buffers, no overflow, 54% utilization), and detailed routing again converged in seven passes and 78 minutes::

    pass      0       1      2     3    4    5    6
    p6   17,897   2,049  1,358    21    3    3    0

Sign-off on the routed database
-------------------------------

``signoff run`` on p6's routed database (configuration copied to point at the run's files) passed 26 checks, IR drop among them, and failed four::

    PASS  ir           drop/VDD: 1.8579 % (at most 3), 13 mV at u_column_6.u_sram.u_macro
                       drop/VSS: 1.8504 % (at most 3), 13 mV at u_column_0.u_sram.u_macro
    FAIL  electrical   fail slew/func/SS: 275 pins over; worst _48800_/B 0.4809 ns (at most 0.32)
                       fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[5], scan_in[7], scan_out[0], scan_out[15], scan_out[1] and 1 more
    FAIL  slack        fail setup/func/SS: -0.011133 ns (at least 0), u_decode.port_tree[1]$_DFFE_PP_/QN to u_tracker.operand_bitmap[19]$_DFF_P_/D; 6 of 24288 endpoints miss
                       fail hold/func/FF: -0.007951 ns (at least 0), u_column_2.sum[20]$_DFF_P_/QN to u_column_2.u_sram.u_macro/wdata_in[20]; 82 of 24286 endpoints miss
    ERROR faults       error swapped_scan_inputs: the command fails without the fault
    ERROR record       error run: runs/signoff.csv has no row for rdu_p6

.. list-table::
   :header-rows: 1

   * - figure
     - p5
     - p6
   * - static drop, VDD and VSS
     - 3.24%, 3.36%
     - 1.86%, 1.85%
   * - setup WNS at SS
     - -4.8 ps
     - -11.1 ps
   * - hold WNS at FF
     - -9.7 ps
     - -8.0 ps
   * - pins over the slew limit at SS
     - 222
     - 275
   * - power on the workload (TT)
     - 85.6 mW
     - 85.7 mW

The scan fault's error came from the copied configuration, whose fault still named the netlist of the ECO stage. With the committed configuration, which signs off the routed database of ``make gds``, the faults check passes 7 of 7 and the run gives::

    SIGNOFF FAIL rdu (not signed off): 27 passed; failed: slack, electrical

Both failing checks have their items in ``signoff/pending``. The project's own checks on the same database and netlist pass::

    SCAN SHIFT PASS: 16 chains, longest 776 stages, 14134 bits checked in 1616 cycles
    PASS check_vt: SLVT share 1.08% is within the limit of 32%
    PASS check_floorplan: every floorplan and scan item is met
    XCHECK PASS 279 cycles and 30 result beats without an unknown control output

``make handoff`` wrote every view from this database. The worst setup path is the same C1 to C2 path as in p5, through the slot lookup of the tree table.

ECO stage
---------

``flow/eco.tcl`` works on the routed database. It extracts the parasitics and reads them for each corner, buffers the six scan ports, repairs slew, setup and hold (margins of 5 ps and 4 ps), legalizes only the new and resized cells, destroys the wires of every net that touches them, and routes again, after which the flow's final report and stream-out run on the result. Its first attempts stopped in repair on a global-route tree (RSZ-0074), which went away once the changed nets were estimated from placement, and in the placement check on a cell sized up in place, which now moves too.

Repair itself works. On p6 it buffered the six ports, inserted 6 buffers for 22 slew misses, resized 2 cells for setup and inserted 125 hold buffers, for 500 new, resized or moved cells and 1,000 nets to route again. The detailed route of the result does not work yet. In the three attempts that got that far (on p5 and on p6, with and without ``repair_design``, with the fillers placed before and after it), its first pass reported no violation at 10% and 20% and then about 605,000 at 30%, with memory rising from 12 GB to 24 GB, and its log printed markers on scan enable nets with the warning::

    Warning: marker bloat 4x width but could not find two grids to add marker cost
      marker -- src: net8135
        bbox = ( 34.542, 28.116 ) - ( 34.578, 28.134 ) on Layer M3

Each attempt was stopped there, because the machine has 47 GB and the other run's route needed 21 GB. The cause is not known. The stage is therefore kept out of ``make signoff`` and ``make handoff``, which take the routed database of ``make gds``, and the slack, slew and port buffer misses stand in the pending list. Repairing with more margin at global route, before the only detailed route, is the other way to close them, and has not been run.
