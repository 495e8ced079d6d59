p5: detailed routing and the first sign-off
===========================================

Run p5 takes the frozen RTL (0881026) through the whole flow with the flow of 9361a2d, to GDS, and runs ``signoff run`` on the routed database.

Pins on the routing grid
------------------------

The stalled route of run p4 had all of its 5,320 violations in pass 5 on eight narrow strips, one at the west edge of each SRAM (for example x = 23.4 to 23.5 um for column 0)::

    violation type: Short
        srcs: net:u_column_2.read_data\[3\] net:u_column_2.read_data\[4\]
        bbox = (89.0880, 16.2130) - (89.1120, 16.2990) on Layer M5

The macro's signal pins are 24 nm squares on M4 at a pitch of 0.144 um. The macros had been placed on the site grid only, 18 nm off the M5 tracks in x and 12 nm off the M4 tracks in y, so no pin could be reached on a track. The macro placement script now reads the first signal pin of the master and the track grids of M4 and M5, and moves the origin to the nearest row boundary and site where the pin centres lie on both grids. The macros now stand at y = 15.12 um instead of 15.66 um.

The SRAM clock buffer had been placed at the register leaf it joins, up to 45 um from the macro, which clocked column 7's macro 110 ps after the flops. It now stands just outside the halo beside the clock pins. Column 7's macro is still clocked 75 ps after the mean at SS (446 ps against 371 ps), because the leaf chosen for it is 40 um away.

.. list-table::
   :header-rows: 1

   * - figure
     - p4
     - p5
   * - clk mean at SS (spread)
     - 359.2 ps (335.9 to 388.3)
     - 370.8 ps (338.5 to 412.3)
   * - hold buffers after the tree and at global route
     - 9,919 and 703
     - 8,875 and 417
   * - WNS at global route
     - -0.24 ps
     - +1.46 ps
   * - overflow
     - 0
     - 0
   * - utilization after global route
     - 55%
     - 54%

Detailed routing converged in seven passes and 82 minutes at 8 threads (peak 21 GB):

.. list-table::
   :header-rows: 1

   * - pass
     - p4 violations
     - p5 violations
   * - 0
     - 23,856
     - 18,430
   * - 1
     - 8,038
     - 2,211
   * - 2
     - 7,280
     - 1,380
   * - 3
     - 5,621
     - 32
   * - 4
     - 5,492
     - 3
   * - 6
     - stopped
     - 0

Most of the hold buffers are real. The worst hold endpoints after the tree were the SRAM write data inputs (50 ps of hold in the macro's view) and 512 ingress inputs, whose port registers sit behind the column clock gates about 50 ps after the register chosen as the mean reference at FF; the largest group (1,950 endpoints) is scan shift between neighbouring FIFO entries on different gated branches.

Final stage and first sign-off
------------------------------

The final report, with the parasitics extracted from the routed layout and read once for each corner, gives::

    worst slack max -4.76
    worst slack min -9.70
    tns max -8.54

The worst setup path runs from ``u_decode.port_tree[0]`` through the slot lookup to ``u_tracker.operand_tag[9]`` (C1 to C2), with 156 ps in one buffer that drives a long wire. The worst hold path is a scan shift step from a FIFO entry of column 2 to a tree table flop of ``u_decode``, 48 ps apart in clock arrival at FF.

``signoff run`` on this database (configuration copied to point at the run's files, 12 minutes) passed 24 checks, including DRC, LVS, routing, equivalence, gate-level simulation of the final netlist, crossings, clocks, constraints and exceptions, and failed six::

    FAIL  structure    fail constant_output: 30 constant outputs not listed under [[allow]]
    FAIL  electrical   fail slew/func/SS: 222 pins over; worst u_column_5.data_c1[60]$_DFF_P_/SE 0.3711 ns (at most 0.32)
                       fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[5], scan_in[7], scan_out[0], scan_out[15], scan_out[1] and 1 more
    FAIL  slack        fail setup/func/SS: -0.004764 ns (at least 0)
                       fail hold/func/FF: -0.009701 ns (at least 0); 56 of 24286 endpoints miss, by 0.1228 ns in all
    FAIL  ir           fail drop/VDD: 3.241 % (at most 3), 22.7 mV at u_column_7.u_sram.u_macro (316.516, 32.064)
                       fail drop/VSS: 3.355 % (at most 3), 23.5 mV at u_column_7.u_sram.u_macro (316.516, 31.68)
    ERROR faults       error swapped_scan_inputs: the command fails without the fault
    ERROR record       error run: runs/signoff.csv has no row

The tied and unread ports are the interface's reserved and fixed fields, now listed with their reasons. The scan fault ran the shift simulation on a netlist that only the fault's build writes, and now damages the netlist of its own copy. The drop is highest at the east macro, which had no M7 pair above it with the 21.6 um pitch, so run p6 halves the M7 pitch. The slew misses are on the scan enable tree, the six ports are scan ports stitched after the flow buffered its ports, and the slack misses are a few picoseconds; all of them are meant for the ECO stage on the routed database.
