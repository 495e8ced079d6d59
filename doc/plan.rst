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

A reset is asserted asynchronously at its synchronizer and takes effect at the next edge in every register with a reset value, including those behind clock gates, because the synchronized reset is ORed into each gate's enable. The AXI domain must also see a core reset, to clear its request, and it samples the core's synchronized reset once every two ``clk`` cycles. Eight ``clk`` cycles for ``rst_n`` cover one AXI edge with a cycle of margin on each side, the two synchronizer stages on release, and the last pipeline stage. Four ``clk_axi`` cycles for ``rst_axi_n`` cover the AXI synchronizer and the core's view of the AXI reset, which clears the core side of the request. These are release 1.3's lengths, and release 1.4's are in section Reset mend.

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

The decode's port registers select the tree table's entries, so ``port_tree`` fans out to up to 800 loads spread over about 120 um of the control band. Timing-driven placement and design repair buffer such a net as a chain that follows its Steiner tree. In run p11 the chain of ``port_tree[1]`` was six buffers deep, ran from the register at x = 146 um to 97, 87, 101, 110 and 129 um before it reached its loads at 114 to 130 um, and carried the block's worst setup path to ``c2_bad`` (470 ps of its 880 ps of data delay). Its nets of 20 to 24 loads also routed 27 to 44% of their length outside their global-route guides, on M4 to M6, where the guides had them on M2 and M3, which is where their delay grew from the estimate. The flow therefore takes these trees down ahead of detailed placement and builds them again. The loads are cut by halving along the wider side into groups of at most 20, each under a BUFx4f at its centre, the group buffers likewise into groups of six under BUFx6f and BUFx12f, and a BUFx12f beside the register drives the top level. Inverters among the loads hang on that buffer and get trees of their own, and a scan input stays on the register's output. The trees are three buffers deep for 400 loads.

Power grid
~~~~~~~~~~

M1 and M2 carry the standard-cell rails. M5 straps run over the rows and land on the macros' M4 supply pins. M6, and M7 pairs every 10.8 um, tie them to M8 and M9 straps, and the block's supply pins are the M9 straps, where chip integration joins them. The IR-drop limit of 3% of 0.63 V (18.9 mV) is the block's whole allowance. Chip integration gives its own grid a share of the drop on top of the block's figure.

Clocks
------

``clk`` and ``clk_axi`` arrive on their own pins from the switch's clock unit, which makes ``clk_axi`` by dividing ``clk`` by two. The constraints declare both clocks from one origin, aligned at time zero, and every path between them is timed as synchronous. Because the two pins are driven apart, chip integration must keep the skew between the ``clk`` and ``clk_axi`` pins within 20 ps, and the constraints add those 20 ps to the setup and hold uncertainty of every path between the two clocks.

The ``clk`` tree is built by the tree builder with BUFx12 buffers and routed on M4 to M7. Its wires are estimated with the resistance and capacitance of M6. On the placement of run p8 that estimate put the mean register arrival 9.9 ps after the extracted one at SS and 3.1 ps before it at FF, where M5's figures gave 24.3 and 13.0 ps after it, and in both cases the error varied by about 4 ps from one clock group to another. The builder gives the 168 clock gates a tree of their own and a small tree below each gate, and it clusters the ungated registers onto leaf buffers. It balances these only coarsely: in run p8 the gates' groups spread over 25 ps at SS and the leaves of the free tree over 38 ps.

After the tree is built, every clock gate, every leaf buffer of the free tree and every SRAM clock buffer forms a group, and each group gets delay buffers ahead of its clock input until it is as near its target at SS and at FF as whole buffers allow. The buffers are BUFx4 and BUFx2, about 23 and 18 ps at SS and 13.5 and 10 ps at FF. For each group the flow chooses the counts that make the larger of the two residues smallest, with the FF residue weighted by 35/25, the ratio of the spread aims at the two corners. It then measures the buffers' delays from what they gave and repeats. The target of a balanced group is the latest balanced group at each corner. Because a buffer's delay falls more from SS to FF than a wire's, a group with much padding would come out early at FF if it were padded for SS alone, so the choice at both corners is what keeps the groups together at FF. The spread aims, 35 ps at SS and 25 ps at FF, apply to the balanced registers. The early groups below are reported apart.

The balance works on wires estimated from placement, and the routed tree moves its groups against that estimate, mostly on the tree's nets above the groups and more in the north half of the strip. In run p12 the groups' means moved by -19 to +5 ps at SS and by -4 to +13 ps at FF from the balance's last estimate to sign-off, which left the balanced registers 41.4 ps apart at SS and 29.2 ps at FF. The ECO stage therefore trims the routed tree before its repair. On the extracted layout, a balanced group whose latest register lies more than 31 ps (SS) or 22 ps (FF) after the earliest balanced register has one of its own cells swapped from LVT to SLVT, and the arrivals are measured again, for up to 12 rounds. A group's own cells are its padding, its gate or leaf buffer and the buffers under the gate, taken from the top down. The SLVT cell has the footprint and pins of the LVT one, so no wire changes. A swap moves its registers by up to about 6 ps at SS and 3 ps at FF, so a cell is left alone where one of its registers lies within those figures of the earliest, or where one of them, or the gate's enable under a cell at or above the gate, has less setup slack than the 20 ps that the ECO's repair aims at (the 15 ps target and 5 ps for the reroute), because an earlier capture clock takes its time from the path into that register. A register that a swap takes under that aim goes to the repair, which follows the trim, and so do the hold misses of paths launched from a trimmed group. The trim only makes groups earlier, so it cannot raise an early outlier, and it reports the registers that it leaves past its aims and the move of the mean register arrival. The ECO then reads the constraints again, so that its repair counts the port delays from the mean of the trimmed tree, as sign-off does. The 4 and 3 ps left below the spread targets cover the reroute of the repair and sign-off's own extraction, which moved run p12's spread by 0.8 and 0.5 ps.

Each SRAM's clock pins take a buffer of their own, placed beside the pins just outside the halo. Its input joins the net of the nearest buffer input of the register tree, at whatever level, so that no leaf carries the macro. Where no such input lies within 15 um, the nearest clock input of the tree that feeds the clock gates is taken, a gate's or a buffer's, which is about 130 ps earlier, and the padding beside the macro makes up the difference. In run p8 column 7's macro was clocked from a leaf 40 um away. The SRAMs are early groups, with the column pipeline that feeds them (see below). The macro needs 50 ps of setup and 50 ps of hold at its inputs and gives read data 218 ps after its clock (240 ps with the derate). The write data comes from the lane adders, whose lowest sum bits are one XOR from the fourth pipeline stage, so a macro clocked later than that stage would need hold padding on those bits. An earlier macro clock also sends the read data earlier into a read path of about 680 ps, and only the macro's input setup pays for it, from the issue stage's address and the column control, whose worst slack was 115 ps at SS in run p6.

The ``clk_axi`` tree is short and mostly cells, so it gets a chain of buffers at its root, counted to leave the smaller weighted residue at SS and at FF against the mean of ``clk``. Much of the ``clk`` insertion is wire, so it falls from SS to FF by less than an LVT buffer's delay, and an LVT chain level with ``clk`` at SS comes out about 20 ps early at FF. The chain therefore mixes SLVT BUFx4, whose delay falls less from SS to FF, with LVT BUFx4, and the two counts are chosen to meet both corners. It aims 10 ps before the estimated ``clk`` mean at SS and 3 ps after it at FF, which are the errors of the M6 estimate above, because the chain itself is estimated well. In run p8, balanced at SS alone on the M5 estimate, ``clk_axi`` arrived 22 ps after ``clk`` at SS once routed.

Port registers
~~~~~~~~~~~~~~

The ingress inputs and ``out_ready`` have a minimum input delay of zero from the mean register arrival. At FF the port's data takes the early derate on the clock of the register that carries the mean, and the capture register takes the late derate on its own, with no common clock path to take either back, so at an insertion delay of about 230 ps the capture clock stands about 23 ps (10%) after the data's reference. With 8 ps of hold uncertainty, the register's hold time and the repair margin, each such path needed about 50 ps of delay at FF in run p8, where the port buffer and the wire give about 15 ps, and the hold repair added 2,863 buffers behind the ingress ports.

The ingress registers are therefore clocked early by design, 30 ps before the mean register arrival at SS and 18 ps before it at FF. They are the registers of the four column pipeline gates (``u_gate_c1`` to ``u_gate_c4`` in each column), and the registers of the free tree whose data input is at most three cells from an ingress port (the decode's port registers), which the balance moves onto leaf buffers of their own beside their old leaves. The four pipeline stages go early together because each copies the stage before it with no logic between, so a first stage earlier than the second would only move the hold padding from the port to the next stage. An early group can only be padded less than the others, so one whose tree is already late stays where it is.

An earlier capture clock takes its offset from the setup room of the input path. The ingress budget leaves 537 ps inside the block to the port register. The path from the pin to a ``data_c1`` register is a port buffer and a wire, and it had 247 ps of setup slack at SS in run p8, with the hold buffers that the early clock removes still on it. The decode's port registers are as short. The registers behind ``out_ready`` (the FIFO read pointer and count, and the credit counter) are reached through the pop and credit logic, and the credit counter had only 54 ps of setup slack at SS in run p8 against the 443 ps left by the ``out_ready`` budget. They have no hold padding to gain, so they are clocked at the mean register arrival instead, on leaves of their own aimed at the mean at both corners. A register that meets both rules is clocked at the mean.

Sign-off holds every register on a port path within 5% of the period (47 ps) of the mean arrival at each corner. The offset counts from the mean, so the early groups' own spread of about one padding step (18 ps at SS) leaves them within about 40 ps of it.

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

Each reset has its own synchronizer, and every other register resets synchronously, because the ASAP7 scan flops have no asynchronous reset. Every ready and valid output is ANDed with its domain's synchronized reset, so no port accepts a transfer in the first cycle of a reset. In ``test_mode`` the synchronizers are bypassed, so the resets are controlled from the pins. Release 1.4 changes the synchronizers as section Reset mend describes.

Test
----

Every flop except the reset synchronizers is a scan flop, swapped after floorplanning and stitched into 16 chains, which never cross between ``clk`` and ``clk_axi`` and never end on a synchronizer's first stage. ``clk`` has 15 chains of equal length and ``clk_axi``, with about 100 flops, has one. The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high, both clocks at 10 ns). The flow uses one set of constraints that leaves ``scan_en`` and ``test_mode`` free, so that shift paths get hold repair, and sign-off holds them by case analysis in each mode. In the flow ``scan_en`` is timed like any other input, in one core period from the mean ``clk_axi`` arrival, and its tree of over 11,000 loads is built by the design repair under the flow's fanout limit, so it needs no timing exception.

A shift step is a direct path from one flop's output to the next flop's scan input, and at FF the SDFHx1 gives about 30 ps from clock to output against a scan input hold of a few ps. A step between two flops on one leaf of the tree sees only that leaf's few ps of skew and the derate on the leaf's own net, and it meets the 8 ps of hold uncertainty and the 15 ps margin with no buffer. A step between two leaves also sees the difference of their arrivals and the derate over the branches below their common point, more so between two clock groups than between two leaves of one gate's tree. Those steps took the 15,232 scan-shift hold buffers of run p8, whose chains ran through the flops of one clock in one serpentine by location.

The chains therefore run through whole clock groups, and inside a group through whole leaves. A group is the set of flops behind one gate, or on the free tree one leaf. The chains are stitched twice. After global placement, when no tree exists, the free tree's flops are grouped by 20 um strips of the block, which the tree builder later clusters onto the same or neighbouring leaves, and a gate's flops form one leaf. After the tree is built and balanced, and before any repair, the chains are stitched again from the leaves themselves. Inside a leaf the chain follows a serpentine by location. The groups are joined from west to east, the leaves of a group likewise, each walked from its end nearer the last flop, and the early groups come last, so that no step leaves an early group for a later one. A chain is cut from this order at equal lengths, so it may end inside a group. Each stitching ends by checking that every logic input is still fed, through buffers, by the cell or port that fed it before, and the flow stops otherwise. In a trial on run p8's tree, stitching by group alone took the scan-shift hold buffers after the tree from 14,799 to 2,002, and 1,498 of the 2,054 left with the balance were on steps between two leaves of one gate, which the second stitching removes.

No lockup latch is used. Every step goes from a leaf to one at most a group spread later, or to an earlier one, and a latch's clock pin would have to join the launching leaf's tree after the tree is built. The hold buffers that the remaining joins need are counted with the scan shift group by ``make hold-buffers``.

Repair margins
~~~~~~~~~~~~~~

The flow's repair works on estimated wires, and sign-off on the extracted layout. At global route the repair brings most endpoints to its margin and stops there, so any endpoint may sit at the margin when it is routed, and its routed slack is then the margin less its own fall. The margins are therefore set by path class, each at the block's slack target (15 ps of setup at SS, 5 ps of hold at FF) plus the largest fall of that class in ``make correlate`` on run p11, rounded up to the next whole ps. The fall is taken over the class's endpoints whose estimate lay within 10 ps of the margin that the repair aimed at, because those are the endpoints that the repair left at its margin. A class is named by the cells that capture it.

.. list-table::
   :header-rows: 1

   * - check and class
     - capture cells
     - fall in run p11
     - margin
   * - setup, decode control
     - ``u_decode``
     - 31.3 ps (37 endpoints)
     - 47 ps
   * - setup, tracker
     - ``u_tracker``
     - 16.9 ps (152 endpoints)
     - 32 ps
   * - setup, the rest (SRAM inputs and ports included)
     - every other
     - 8.8 ps (53 endpoints), the SRAM inputs rose
     - 24 ps
   * - hold at FF, SRAM inputs
     - the SRAMs
     - 17.5 ps (319 endpoints), 18.8 ps at worst over the class
     - 24 ps
   * - hold at FF, ingress (``in_data`` to ``data_c1``)
     - the ``data_c1`` registers
     - 5.0 ps (326 endpoints), 4.9 ps mean rise
     - 6 ps, against 11 ps derived
   * - hold at FF, the rest (scan inputs included)
     - every other
     - 8.9 ps (1,997 endpoints), 11.8 ps on the scan inputs
     - 14 ps

The SRAM inputs' hold margin covers their worst fall over the whole class, because the write data of column 4 was the block's worst hold in run p11 (2.7 ps). Two classes keep a margin below the derived one, because the hold buffers that it costs would break the block's limits of 4,000 hold buffers and 54% utilization. The ingress paths rose by 4.9 ps on average once routed and their worst was 5.7 ps in run p11, at a margin of 6 ps, while 11 ps added about 400 hold buffers in a trial at global route (1,763 against 1,379 behind the ingress ports). The scan inputs share the margin of the data inputs of their flop, which a margin on the clock pin cannot tell apart, and 17 ps for every flop would have added hold buffers at about 2,700 endpoints of run p11. Endpoints of these classes that fall further are left to the ECO stage, which repairs the routed database wherever the extracted slack misses the targets (15 ps of setup, 5 ps of hold). The stage reads the trim session's extraction, which is of the same wires, and routes again only the nets whose pins its repair changed or moved. Started on a routed database, the detailed router's own schedule rips up every net in its first passes and works through the whole block, so the stage runs its passes one by one: one pass that routes only the nets without wires, then passes that rip up only the nets at a marker, until none is left, 40 passes have run or five passes in a row have not lowered the count. Should that stop or leave a violation, every signal net loses its wires and the flow's full detailed route runs in the same session. The router reads back markers of the routed database that it did not report at the end of the route stage, between the clock tree's root nets, which carry a non-default rule, and the supply rails, so its second pass also reroutes those root nets near the rails.

Run p12, built with these margins, gave larger falls at the aim for setup in the tracker (22.2 ps) and the rest (15.1 ps) than run p11, which would derive margins of 38 and 31 ps, and 48 ps for the decode control. Its hold falls derive 21 ps for the SRAM inputs, 10 ps for the ingress paths, 16 ps for the rest and 20 ps for the scan inputs. The margins were left as above. Raising the setup margins adds repair area to a layout that already stands at the 54% utilization limit, and the ingress margin of 10 ps is the one that the hold-buffer count ruled out, while the ECO stage took run p12's routed database from +6.0 ps of setup and -1.8 ps of hold at its own extraction to +16.2 and +6.6 ps at sign-off, with 5 resized cells and 11 hold buffers.

Repair takes one setup and one hold margin. The rest's margins are those (``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``), and the capture clock pins of each other class carry the difference as clock uncertainty while the tree stage and global route repair. A pin's uncertainty replaces the clock's for both checks, so the pins get the constraints' 28 and 8 ps plus their class's difference, and they lose it again before the stage writes its constraints.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - slew and load margins of design repair
     - 30% and 20%
     - routed slew of long nets up to 50% over the estimate in run p6
   * - fanout limit of design repair (flow only)
     - 24
     - the slew misses of run p6 sat on nets of 55 to 103 loads

Sign-off holds the Liberty's limits and knows nothing of the flow's fanout limit. The ``in_data`` margin is applied by a second phase of the repair. The first phase repairs every other path at its margin while a hold false path from ``in_data``, which only the repair's session sees, keeps those paths out, and the second phase takes the false path off and repairs at 6 ps. Each phase repeats after the tree and at global route until a pass adds no cell, because one pass leaves endpoints that a further pass still mends.

The library's HB delay cells (HB1xp67 to HB4xp67) are not used. The platform's cell list bars them with every fractional-drive cell (the pattern ``*xp*``), which its first version gave as the pin access of cells below strength one and its present configuration as congestion. At an equal load of 2.9 fF at FF, HB1 gives 15.1 ps and HB2 21.2 ps against 17.7 ps for BUFx2, so only HB3 and HB4 would save cells. In a trial on run p8's tree, lifting the bar just before the hold repair gave the same number of hold buffers and placed no HB cell.

ECO 1: late duplicates
----------------------

Interface revision 2 splits the duplicate counter. Counter 4 keeps the duplicates of an open slot, and a new counter 9 at 0x064 counts the duplicates of a done slot, each of which queues a re-send. ``COUNTER_CLEAR`` widens to bits 9:0 and ``ID`` reads 0x52445502. Release 1.3's RTL and scripts stay as they are, so that ``make`` still builds its database. The RTL, model, testbench and flow changes are the patches ``eco/rtl.patch``, ``eco/reset.patch``, ``eco/model.patch``, ``eco/tb.patch``, ``eco/xcheck.patch`` and ``eco/flow.patch``, which ``make eco1-source`` applies in that order to a copy of the source, flow and checks under ``build/eco1/source``. ``make eco1`` runs the base's stages and its ECO stage on that copy, in the build folder ``build/rdu_eco1``, so release 1.4 is laid out again with release 1.3's floorplan, pins, margins and closure steps. The pins keep release 1.3's places, layers and shapes: the copy's pin hook sources the pin placement that the base's io placement wrote (``3_2_place_iop.tcl`` in the base's build folder) and stops if it leaves a pin unplaced, so the io placer that follows finds no pin to place. ``make eco1`` therefore runs the base through its place stage first, and a change of that file reruns the copy from its place stage. Its detailed routes, in the route stage and the ECO stage, run at 14 threads where the base's run at 8. It is not changed on release 1.3's routed database, because that change missed the ECO's setup target and its limit of 3,000 rerouted nets (run p17).

Reset mend
~~~~~~~~~~

In release 1.3 each synchronizer clears both stages from its pin, so its output rises when the pin falls, anywhere in the clock cycle. Inside its own domain that is harmless, because the reset lasts several edges. Outside it is not. ``handshake_clear`` (``core_rst | axi_rst``) gates ``table_write`` and ``counter_clear`` in the ``clk`` domain, which an AXI reset does not clear, so an AXI reset that falls just before a ``clk`` edge can apply a tree enable to some of its registers and not to others. ``core_go``, ``answered``, ``aborted`` and ``STATUS`` bit 0 take ``core_rst`` into ``clk_axi`` registers, which a core reset does not clear, so a read can complete with OKAY and the previous read's data. The ready and valid ports fall between edges, inside the neighbours' setup window.

``eco/reset.patch`` makes each synchronizer sample both edges of its pin, so the synchronized reset is a register of its own clock. Every path from it to the other domain and to the ports is then an ordinary timed path between the two related clocks, and the ports are still ANDed with it, so no port accepts a transfer while the logic behind it is in reset. In functional mode the pin now reaches only the first stage's data input. With ``test_mode`` high the bypass still takes it to every reset load of its domain, so the maximum delay of one period and the hold false path stay on all of the pin's endpoints.

The stages are now plain flops (DFFHQNx1), which the scan swap would otherwise take. ``eco/flow.patch`` leaves them out of the swap and lets the chain stitching accept a synchronizer stage without a reset pin, so they stay without scan, as in the base, and each first stage feeds its second stage alone. It also holds the pin hook above, adds the pin placement file to the inputs of the copy's place stage, and changes the copy's clock trim as below.

A domain now enters reset at the second or third edge after its pin falls, where release 1.3 closed its ports before the first edge, so transfers at the first two or three edges after the fall still take place and are then lost with the rest of the pipeline. It still leaves reset at the second or third edge after the pin rises. Because nothing clears the stages without a clock, each clock must run while its pin is low for the whole minimum length, also at power-up, and the ports carry no meaning until the third edge of a reset that begins at power-up. The number of edges at which the synchronized reset is seen asserted is therefore at least the pin's length less one cycle, where release 1.3 gave at least one cycle more than the pin's length. Revision 2 keeps release 1.3's counts with minimum lengths of 10 ``clk`` cycles for ``rst_n`` and 6 ``clk_axi`` cycles for ``rst_axi_n``.

The bench of revision 2 drops each reset between two edges of the other clock while that domain is busy (an enable write in its apply cycle, a counter clear and a read in the core) and checks that no ready or valid port changes before the next edge of its own clock. The registers of the other domain are left to sign-off's crossing check and to timing.

Clock trim of the copy
~~~~~~~~~~~~~~~~~~~~~~

The copy is laid out anew, so its tree and its groups' moves from the balance's estimate are its own. Its decode and tracker groups below long tree wires come out late at FF and early at SS, because a wire's delay falls less than a cell's from SS to FF, and with release 1.3's trim the copy's balanced registers lay 27.8 ps apart at FF in run p20, against the aim of 25 ps. That trim gives up on a group for the round when its first late register has no cell left to swap, even where other late registers of the group still have one, and it never swaps a tree buffer above a group's padding, which is where these groups' extra delay lies.

``eco/flow.patch`` therefore changes the copy's trim. A group's late registers are tried in turn until one of the group's cells is swapped. After its own cells, a group may swap the tree buffers above its padding, nearest first, where every clock pin under such a buffer is a balanced register. The fixed guard gives way to a measurement: each swap is timed at once and taken back where one of its registers comes out below the latest balanced register less the spread limit, or below the earliest if that is lower, at either corner. The limits are 25 ps at SS and 22 ps at FF, and the aims are 22 ps at both corners. At SS the late groups are thus taken in first, and that leaves the room below the earliest register that the groups late at FF need, because each of their swaps moves them about twice as far at SS as at FF. The setup floor of 20 ps stays, and the trim runs for up to 20 rounds. In run p21 it made 120 swaps, one of them a tree buffer above the padding, and release 1.4's balanced registers lie within 23.9 ps at SS and 24.5 ps at FF at sign-off's extraction.

Changed registers
~~~~~~~~~~~~~~~~~

In ``rdu_tracker`` the late duplicate (``done & same``) leaves the duplicate term and feeds its own counter, which the re-send enqueue already decodes. In ``rdu_regs`` the core-register decode takes word 25, the clear covers bit 9 under the strobe of byte 1, and the ID constant changes. The registers whose next state differs, from the same register values, are these. Other registers, such as the write response, can differ only later, through them.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - what changes
   * - ``u_tracker.counter[4]``
     - 32
     - the increment drops the late duplicate
   * - ``u_tracker.counter[9]``
     - 32, new
     - increment on a late duplicate, clear on bit 9
   * - ``u_regs.response_data``
     - 32
     - the counter read selects counter 9 at index 9
   * - ``u_regs.axi_rdata``
     - 32
     - word 25 is no longer answered at once with SLVERR, and ID bits 1:0
   * - ``u_regs.axi_rresp``, ``busy``, ``busy_write``, ``r_valid``, ``request``
     - 5
     - word 25 is a core register

The four synchronizer stages (``u_reset_core.stage_1``, ``stage_2`` and the same in ``u_reset_axi``) change their cell from DFFASRHQNx1 to DFFHQNx1. No other register of release 1.3 is removed, and no port changes. The 32 flops of counter 9 are scan flops like the other counters' and are stitched into the chains with their leaves.

Sign-off
~~~~~~~~

``signoff/rdu_eco1.toml`` holds the same limits under the ECO's name and a ``[frozen]`` table against the base's final database that keeps the ports, pins, pin order and outline, so the block's interface to the chip is release 1.3's. Placement, clock tree and wires are new, so the clock insertion delays and the timing views are release 1.4's own, and the chip takes them from its hand-off views and integration figures. Its goals are the slack targets of release 1.3 in both modes (15 ps of setup at SS, 5 ps of hold at FF) and the workload power target of 87.5 mW at TT. Equivalence is proved against the synthesis of the patched copy, and the RTL check compares the final netlist with the patched RTL itself. ``make eco1-checks`` runs the project's own checks on the layout: the scan shift simulation, the four-state simulation, the SLVT share, the floorplan check with its 54% after routing, and the count of hold buffers against 4,000.
