Martos-RDU design plan
======================

Martos-RDU is the in-network reduction unit of one 400G port of a 25.6 Tb/s switch. Children of a reduction tree send INT32 vectors of one to four 512-bit beats, tagged with a tree and a sequence number. The unit adds the contributions of all expected children in an SRAM buffer, discards retransmitted, stale and early contributions, and sends each sum once toward the parent, or toward the children where the tree is rooted here. It is hardened in ASAP7 as one flat macro, ``rdu``, closing at 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C). What is seen at the ports and registers is specified in the Martos-RDU interface specification, which is the reference for the testbench. This plan gives the structure, the pipeline, the floorplan and the clocking, with the sizes and margins derived.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 941 ps at SS, 0.63 V, 100 C; hold also at FF
   * - AXI4-Lite clock ``clk_axi``
     - 1882 ps, divided from the core clock outside the block, timed as synchronous
   * - scan shift
     - 10 ns on both clocks
   * - uncertainty
     - 28 ps setup, 8 ps hold
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAM, which has only a typical view
   * - ingress
     - input delay 376 ps, ``in_ready`` output delay 423 ps
   * - egress
     - output delay 376 ps, ``out_ready`` input delay 470 ps
   * - AXI4-Lite
     - 1035 ps each way
   * - utilization, aspect ratio
     - 52%, 5:1
   * - threshold voltage
     - LVT base, SLVT at most 32% of cells
   * - layers
     - signals on M1 to M7, M8 and M9 for power
   * - static IR drop
     - within 3% of the supply on each rail (18.9 mV), 2 mW for each SRAM
   * - throughput
     - one beat per cycle sustained, at least 0.98 accepted beats per cycle with 32 children and 5% duplicates
   * - latency
     - at most 7 cycles from the last contribution beat at the input to its result beat at the output

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - content
   * - ingress and header decode
     - ``rdu_decode``
     - port registers, beat counter and framing, zero-beat completion of a cut contribution, the 16-entry tree table in flops, slot index and child bit
   * - tracker
     - ``rdu_tracker``
     - 32 slots of state, tree, tag, length and child bitmap, classification, window start, event counters
   * - issue
     - ``rdu_issue``
     - read port arbitration between the beat in flight and the re-send queue, SRAM addresses, per-column control registers
   * - accumulator column
     - ``rdu_column``, eight instances
     - two INT32 lanes with the sum bypass, one buffer SRAM, the column's slice of the pipeline registers, of the re-send register and of the output FIFO
   * - result path
     - ``rdu_result``
     - 8-entry re-send queue, the 32 sticky overflow flags, output FIFO control, output header, credit counter and ``in_ready``
   * - register file
     - ``rdu_regs``
     - AXI4-Lite slave on ``clk_axi`` and the request to the core-domain registers
   * - wrappers
     - ``rdu_sram``, ``rdu_clock_gate``, ``rdu_reset_sync``
     - the SRAM macro, the ICG cell with its test enable, the reset synchronizer

The sizing parameter ``CHILDREN`` sets the width of the tree masks and slot bitmaps. It moves the size of the tracker and the tree table, and it does not change the throughput.

Pipeline
--------

The pipeline never stalls. Admission is controlled by ``in_ready`` alone, which is driven from a register.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - C0 ingress
     - the port registers take the beat
   * - C1 decode
     - beat counter and framing, tree table lookup, slot index, child bit, slot compare with the beat ahead
   * - C2 track
     - classification, bitmap test-and-set, completion detect, counters, re-send enqueue
   * - C3 issue
     - read arbitration, SRAM read address latched at the end of C3, control copied into each column
   * - C4 accumulate
     - SRAM read data, operand select (zero, bypass or read data), sixteen adds, SRAM write at the end of C4
   * - C5 result
     - sum register, lane overflow gathered, sticky flags, output header, FIFO write
   * - C6 egress
     - FIFO head on ``out_data`` with ``out_valid``

A beat leaves six cycles after it entered when the FIFO is empty, one cycle inside the bound of seven. A beat B that follows a beat A to the same buffer address reads the SRAM at the edge where A is written, so B takes A's sum from the sum register instead. Beats two or more cycles apart need no bypass, because the write lands before the read. The C4 loop (sum register, operand select, adder, sum register) and the C2 loop (slot state, test-and-set, completion detect, slot state) each close in one cycle. The C2 loop takes the state of the header ahead from a forwarding register when both map to one slot.

Decisions that reach all 512 bits (operand select, first write, discard, re-send capture) are made centrally in C2, carried across the strip in C3 and registered in each column, so that C4 uses them locally.

Re-sends
~~~~~~~~

A duplicate for a done slot queues a re-send of that slot in C2. A re-send becomes eligible two cycles after its enqueue, when the slot's last write has landed. The issue stage gives a free read cycle in C3 to the oldest eligible re-send. A free cycle is an empty C3, a discard, a duplicate, or a first write that does not complete. A first write that completes keeps its cycle, because it writes the FIFO itself. The re-send's read data goes into its own 512-bit register in C5 and from there through a mux into the FIFO, so the adders and the sum register stay with the beat in flight.

Results leave whole. A re-send starts only between results. A single-beat re-send takes any free cycle. A re-send of L beats takes L free cycles in a row, which the result path opens by holding ``in_ready`` low for L cycles at a contribution boundary.

With 32 children and 5% duplicates, about 8% of beats leave the read port free (each slot's first write and every duplicate), against at most 5% of re-sends, so the input keeps accepting one beat a cycle.

Output FIFO and credit
~~~~~~~~~~~~~~~~~~~~~~

``out_ready`` moves only the FIFO's read pointer and count. One credit counter covers the FIFO: the free entries, less every admitted beat in C0 to C5 that may still write, less every re-send beat in C3 to C5. ``in_ready`` is set for the next cycle only while the credit leaves room for the beat that may be taken in this cycle and for the next one. A re-send beat is issued only against a credit, so a full FIFO parks re-sends in their queue.

The depth follows from the round trip. A beat written in C5 was admitted five cycles earlier, and the registered ``in_ready`` adds one cycle. With ``out_ready`` high, six beats are in flight in C0 to C5 and one sits in the FIFO head in C6, and one more entry absorbs the ready register. Eight entries therefore sustain one beat per cycle, and the credit never lets a ninth beat in.

Re-send queue reserve
~~~~~~~~~~~~~~~~~~~~~

The queue holds eight requests. Only a beat 0 can queue a re-send, and it does so in C2. When ``in_ready`` falls at the end of a cycle, the headers that can still reach C2 are those in C0 and C1 and the one taken in the same cycle, and the header in C2 may enqueue in that cycle too, which makes four. ``in_ready`` therefore falls at a contribution boundary while fewer than four entries are free, and the queue cannot overflow. The limit is not applied inside a contribution: a completing contribution must finish before any re-send can start, so a limit there could stop both for ever.

Reset lengths
~~~~~~~~~~~~~

A reset is asserted asynchronously at its synchronizer and takes effect at the next edge in every register with a reset value, including those behind clock gates, because the synchronized reset is ORed into each gate's enable. The AXI domain must also see a core reset, to clear its request, and it samples the core's synchronized reset once every two ``clk`` cycles. Eight ``clk`` cycles for ``rst_n`` cover one AXI edge with a cycle of margin on each side, the two synchronizer stages on release, and the last pipeline stage. Four ``clk_axi`` cycles for ``rst_axi_n`` cover the AXI synchronizer and the core's view of the AXI reset, which clears the core side of the request.

Memories
--------

The buffer is eight ``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits, 8.36 x 33.6 um, pins on the west edge on M4, obstructions on M1 to M4). Macro k holds lanes 2k and 2k+1 of every beat, and beat j of slot i is at address 4i + j. Both the read and the write clock take ``clk``. The platform ships only a typical view and no GDS, so timing carries a 10% derate on the macro and it is a black box in DRC and LVS. The project's own simulation model corrupts the read data of a word that is written in the same cycle, so the testbench fails if the design ever relies on that case.

The SRAM read path starts at the macro's 218 ps clock-to-output, 240 ps with the derate. Operand select, the 32-bit add and the write data setup follow in the same column, about 680 ps of the 913 ps left after setup uncertainty.

Floorplan
---------

The block is a strip between the packet pipeline to the north and the egress scheduler to the south. Ingress pins are on the north edge, egress pins on the south edge, and AXI4-Lite, clocks, resets and scan on the west edge.

The outline is fixed at RTL freeze from the placed cell area at 52% utilization and an aspect ratio of 5:1. The outline in use is derived under Implementation figures from the synthesized area.

The strip is cut into eight columns of about 33 um, one for each 64-bit slice, with macro k in column k. The middle 50 to 60 um, between columns 3 and 4, hold the control: decode, tracker, issue and result control, under the header pins. The register file sits at the west end beside the AXI pins. Data runs north to south inside each column: ingress registers under the north pins, the C1 to C3 pipeline registers, the two lane adders beside the macro's pin edge, then the FIFO slice and the egress pins. ``in_data[64k+63:64k]`` and ``out_data[64k+63:64k]`` sit over and under column k. The header, valid and ready pins sit at the middle of their edges.

The macros stand in one row across the middle, in R0, so their pins face west toward their lanes. A macro with its halo of 2 um takes 12.4 um of a 32.8 um column, and the lane logic and the wires between north and south pass in the 20.4 um beside it and over it on M5 to M7. Each macro stands at the east end of its column, so its west-facing pins look into the lane logic. A macro spans 124.44 rows of 0.27 um, so its south edge sits on a row boundary and the partial row at its north edge is blocked.

Power grid
~~~~~~~~~~

M1 and M2 carry the standard-cell rails. M5 straps run over the rows and land on the macros' M4 supply pins. M6, and M7 pairs every 10.8 um, tie them to M8 and M9 straps, and the block's supply pins are the M9 straps, where chip integration joins them. The IR-drop limit of 3% of 0.63 V (18.9 mV) is the block's whole allowance. Chip integration gives its own grid a share of the drop on top of the block's figure.

Clocks
------

``clk`` and ``clk_axi`` arrive on their own pins from the switch's clock unit, which makes ``clk_axi`` by dividing ``clk`` by two. The constraints declare both clocks from one origin, aligned at time zero, and every path between them is timed as synchronous. Because the two pins are driven apart, chip integration must keep the skew between the ``clk`` and ``clk_axi`` pins within 20 ps, and the constraints add those 20 ps to the setup and hold uncertainty of every path between the two clocks.

The ``clk`` tree is built by the tree builder with BUFx12 buffers, its wires estimated on M5 and routed on M4 to M7. The builder gives the 168 clock gates a tree of their own and a small tree below each gate, and it balances these against the free tree of the ungated registers only coarsely. The registers behind one gate arrive within a few ps of each other, but in run p6 the gates' groups spread from 320 to 390 ps at SS, which made most of the 75 ps spread of the whole tree and a large share of the hold buffers. After the tree is built, each gate whose registers arrive early therefore gets BUFx4 buffers (about 24 ps each at SS) ahead of its clock input, and the free tree gets them at its root, until the mean of every group at SS is within half a buffer of the latest group's as built. The padding is set at SS, and groups whose clock path is mostly wire stay later at FF, where the wire's share of the delay is larger.

Each SRAM's clock pins take a buffer of their own, placed beside the pins and driven in parallel with the nearest register leaf buffer of the free tree, so that the macro is clocked with the flops of its column. The macro needs 50 ps of setup and 50 ps of hold at its inputs and gives read data 218 ps after its clock (240 ps with the derate). With the clock balanced, the write and address inputs need about 15 to 25 ps of hold padding at FF, because a flop's clock-to-output and a short wire give 35 to 45 ps there, and the hold repair supplies it (377 buffers in run p6). An early offset of one tree level, about 30 ps at SS and 20 ps at FF, would remove most of that padding at the cost of the input setup, whose worst slack was 115 ps at SS in run p6, and it would add 30 ps to the read path. Both fit, and the balanced arrival is kept because it leaves the read path's margin whole and needs no second reference for the macro in the clock reports.

The ``clk_axi`` tree is built to the insertion delay of the ``clk`` tree at SS, with a chain of BUFx4 buffers at its root.

Clock gates are instantiated through ``rdu_clock_gate`` (the ICG cell, with its test enable on ``scan_en``) for the slot state, the tree table entries, the FIFO entries, and each column's pipeline registers when no beat is valid.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers and include the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - budget at the pin
     - left inside the block
   * - ingress data, header and valid
     - input 376 ps
     - 941 - 376 - 28 = 537 ps to the port register
   * - ``in_ready``
     - output 423 ps
     - 941 - 423 - 28 = 490 ps from its register
   * - egress data, header and valid
     - output 376 ps
     - 537 ps from the FIFO
   * - ``out_ready``
     - input 470 ps
     - 941 - 470 - 28 = 443 ps to the FIFO pointer
   * - AXI4-Lite
     - 1035 ps each way on ``clk_axi``
     - 1882 - 1035 - 28 = 819 ps

Resets
------

Each reset has its own synchronizer, and every other register resets synchronously, because the ASAP7 scan flops have no asynchronous reset. Every ready and valid output is ANDed with its domain's synchronized reset, so no port accepts a transfer in the first cycle of a reset. In ``test_mode`` the synchronizers are bypassed, so the resets are controlled from the pins.

Test
----

Every flop except the reset synchronizers is a scan flop, swapped after floorplanning and stitched by location into 16 chains, which never cross between ``clk`` and ``clk_axi`` and never end on a synchronizer's first stage. The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high, both clocks at 10 ns). The flow uses one set of constraints that leaves ``scan_en`` and ``test_mode`` free, so that shift paths get hold repair, and sign-off holds them by case analysis in each mode. In the flow ``scan_en`` is timed like any other input, in one core period from the mean ``clk_axi`` arrival, and its tree of over 11,000 loads is built by the design repair under the flow's fanout limit, so it needs no timing exception.

Threshold voltage
-----------------

LVT is the base flavor for logic, flops and clock buffers. SLVT is used only where setup needs it, at most 32% of the cells, counted by the project's own script.

Implementation figures
----------------------

The figures below come from the runs named with them, and the run records are in ``runs/``.

Size and CHILDREN
~~~~~~~~~~~~~~~~~

``CHILDREN`` stays at 32. The sustained workload of the requirements has 32 children, which is the smallest width that serves it, and at 32 the placed design holds 46,126 standard cells and 3,212 taps and end caps (run p3), 49,338 in all, which is nearest the planned 50,000 of the widths from 32 up. Synthesis gives 44,953 cells with 11,691 flops and 168 clock gates.

Outline
~~~~~~~

The outline follows from the synthesized area of run p3.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - synthesized standard cells (8,637.3 less 8 macros of 280.9)
     - 6,390.1
   * - scan flops in place of plain ones (11,691 x 0.0729)
     - 852.3
   * - clock tree, hold and setup repair (12%)
     - 869.1
   * - taps and end caps (3,212 x 0.0292)
     - 93.7
   * - macros
     - 2,247.2
   * - total
     - 10,452.4

At 52% the core needs 20,101 um2. A 5:1 die with a 1.08 um margin on each side, (5H - 2.16)(H - 2.16) = 20,101, gives H = 64.7 um. The core is rounded to 232 rows of 0.27 um, so the die is 324.00 x 64.80 um and the core 321.84 x 62.64 um (20,160 um2, 51.8% planned). The control band is 59.40 um wide and the eight columns 32.805 um each. The macros' south edges sit on row 52 (y = 15.12 um), the row boundary nearest the middle at which the macro pins lie on the M4 tracks, and each macro's x is moved west by whole sites until its pins lie on the M5 tracks.

Repair margins
~~~~~~~~~~~~~~

The flow's repair works on estimated wires, and sign-off on the extracted layout. On the 100 worst endpoints of run p6, the routed slack fell below the estimate at global route by up to 29 ps in setup (the tree table paths of the decode) and by 3.5 to 13.1 ps in hold at FF (the SRAM write data, the scan inputs of the control). The repair therefore aims past the constraints by the largest gap seen, rounded up.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - setup margin, every stage
     - 30 ps
     - routed setup up to 29 ps below the estimate
   * - hold margin, after the tree and at global route
     - 15 ps
     - routed hold up to 13.1 ps below the estimate at FF
   * - slew and load margins of design repair
     - 30% and 20%
     - routed slew of long nets up to 50% over the estimate
   * - fanout limit of design repair (flow only)
     - 24
     - the slew misses of run p6 sat on nets of 55 to 103 loads

Sign-off holds the Liberty's limits and knows nothing of the flow's fanout limit. The hold repair repeats after the tree and at global route until a pass adds no cell, because one pass leaves endpoints that a further pass still mends.
