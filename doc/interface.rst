Martos-RDU interface specification
==================================

Martos-RDU adds the INT32 vectors that the children of a reduction tree send through one 400G switch port, and sends each sum once toward the parent, or toward the children where the tree is rooted here. Contributions arrive on a 512-bit valid/ready stream with a 64-bit sideband header. Results leave on a matching stream. Configuration and event counters are reached over AXI4-Lite. This document gives everything that can be seen at the ports and registers, and it is the reference for the testbench and the reference model. The architecture and its derivations are in the Martos-RDU design plan.

The sizing parameter ``CHILDREN`` is the width of a tree's child bitmap. It is 32 unless the design plan states otherwise, and every rule below holds for any value from 16 to 40.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``clk_axi``
     - in
     - 1
     -
     - AXI4-Lite clock, 1882 ps, rising with every other rise of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ``clk``
     - ingress handshake
   * - ``in_data``
     - in
     - 512
     - ``clk``
     - ingress beat, sixteen INT32 lanes, lane n in bits 32n+31:32n
   * - ``in_header``
     - in
     - 64
     - ``clk``
     - ingress sideband, on every beat
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - ``clk``
     - egress handshake
   * - ``out_data``
     - out
     - 512
     - ``clk``
     - result beat, same lane order
   * - ``out_header``
     - out
     - 64
     - ``clk``
     - egress sideband, on every beat
   * - ``axi_*``
     - both
     - 
     - ``clk_axi``
     - AXI4-Lite slave, 12-bit addresses, 32-bit data (``awaddr``, ``awprot``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arprot``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``clk_axi``
     - scan chains

A transfer takes place on a rising edge of the port's clock where valid and ready are both high. Valid and the payload hold until the transfer, and ready may change at any time. ``in_ready`` and ``out_valid`` are driven from registers. ``in_ready`` never depends on ``in_valid``, and ``out_valid`` never depends on ``out_ready``. The ``axi_*prot`` inputs are ignored.

Headers
-------

The sideband is driven with every beat. The beat index (bits 41:40) is read on every ingress beat. The other ingress fields are read with beat 0 only.

.. list-table::
   :header-rows: 1

   * - bits
     - ``in_header``
     - ``out_header``
   * - 3:0
     - tree
     - tree
   * - 9:4
     - child index
     - zero
   * - 11:10
     - length minus one (1 to 4 beats)
     - length minus one
   * - 12
     - reserved
     - re-send
   * - 13
     - reserved
     - toward the children (the tree is rooted here)
   * - 14
     - reserved
     - sticky overflow of the slot, final on the last beat
   * - 15
     - reserved
     - error: the completing contribution was cut short
   * - 31:16
     - sequence number
     - sequence number
   * - 39:32
     - reserved
     - parent destination
   * - 41:40
     - beat index
     - beat index
   * - 63:42
     - reserved
     - zero

Reserved ingress bits are ignored. Every ``out_header`` field is driven on every beat of a result, and bits 14 and 15 are final on the last beat.

Normal operation
----------------

Trees and windows
~~~~~~~~~~~~~~~~~

The unit holds 16 trees and 32 slots. Each tree entry gives an enable, a root flag, a parent destination, an expected-child mask of ``CHILDREN`` bits, a slot base b, a window size w (a power of two from 1 to 32) and a start sequence s0. A sequence number s of the tree uses slot b + (s mod w), where the low log2(w) bits of b are ignored, so the window is aligned. Software keeps the windows of enabled trees apart. Sequence numbers are 16 bits, and s is newer than t when (s - t) mod 65536 lies in 1 to 32767. It is older otherwise, which includes a difference of exactly 32768.

Each slot of an enabled tree is empty, open or done and carries a tag t, the sequence it holds or last held. An empty or done slot takes exactly one next sequence, t + w. Writing a tree's enable to one makes each of its w slots empty, with the tag that puts the slot's first sequence in s0 to s0 + w - 1 (tag = first sequence - w).

Contributions
~~~~~~~~~~~~~

A contribution is L beats (L from 1 to 4) from one child for one sequence, with beat indices 0 to L - 1 in order. Its header is classified when beat 0 is taken, in one cycle, by the first row of this table that matches.

.. list-table::
   :header-rows: 1

   * - slot state
     - condition
     - action
     - counter
   * - any
     - tree disabled, child index at or above ``CHILDREN``, child not in the mask, or the tree's entry written while the header was being classified (see Meeting rules)
     - discard
     - bad header
   * - empty or done
     - sequence t + w, no re-send of the slot queued or in flight
     - first write, state open (done at once when the mask has one child)
     - accepted
   * - empty or done
     - sequence t + w, a re-send of the slot queued or in flight
     - discard
     - window overrun
   * - open
     - same sequence, child bit clear, same length
     - add, set the bit, done when the bitmap equals the mask
     - accepted
   * - open
     - same sequence, other length
     - discard
     - length error
   * - open
     - same sequence, child bit set
     - discard
     - duplicate
   * - done
     - same sequence
     - discard, queue one re-send of the slot
     - duplicate
   * - empty
     - same sequence
     - discard
     - stale
   * - any
     - any other newer sequence
     - discard
     - window overrun
   * - any
     - older sequence
     - discard
     - stale

A first write sets the slot's tag to the new sequence, its bitmap to the child's bit and its length to L, and stores the beats as they are. An add stores, lane by lane, the wrapped INT32 sum of the stored value and the beat. All beats of a discarded contribution are dropped. A discarded contribution is recovered by the child's retransmission. A done slot is never written again until it takes its next sequence, so a kept result is stable and every re-send of it is equal to the first result.

Note that a duplicate of a done slot always queues a re-send, whatever its child bit and length, because a child that retransmits after completion has lost the result.

Rules for children and software
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit keeps a result only until the first write of the next sequence of its slot, so the senders must keep to these rules for every lost result to be recovered by a retransmission:

- A child sends sequence s only when it holds the results of every sequence of the tree up to s - w/2. The first write that evicts the result of s - w then comes only after every child has received it. A tree with a window of one slot (w = 1) cannot recover a lost result in this way, and is restarted instead.
- A restart uses a start sequence newer than every sequence sent to the tree before it was disabled, so that no old contribution still on its way becomes a first write.
- A contribution is delivered or lost before its tree has moved 32768 - 2w sequences past it, so that it is never taken as newer.
- All children send the same length for one sequence. A first write of another length makes every correct contribution a length error until the tree is restarted.

Results
~~~~~~~

The contribution that makes the bitmap equal to the mask completes the slot. Its L result beats leave on egress in order, each with the slot's sum for that beat index. ``out_header`` carries the tree, the length, the sequence, the root flag as bit 13, the tree's parent destination, the beat index, bit 12 clear, and bit 14 as described under Overflow. The root flag and the parent destination are those of the tree entry when beat 0 of the completing contribution, or of the re-send's duplicate, was decoded. A duplicate for a done slot sends the kept result again with bit 12 set. The re-send reads the result from the buffer and leaves whole, never interleaved with another result. Results leave in the order of their completing contributions, and a re-send leaves after every result that was completed before its duplicate was taken. Re-sends among themselves leave in the order of their duplicates.

Overflow
~~~~~~~~

Each slot has a sticky overflow flag. A first write clears it. An enable and a cut contribution leave it as it is. Each add sets it when the signed INT32 addition overflows in any lane of any beat. The flag therefore follows the order in which contributions were accepted: 0x7FFFFFFF, 1 and -1 in that order set it, and 0x7FFFFFFF, -1 and 1 do not. Bit 14 of every result beat carries the flag as it stands after the beat's own add, so it is final on the last beat. Every beat of a re-send carries the final flag of the kept result. A beat changes the flag a fixed number of core cycles after it is taken, in the cycle in which it would be written into the output FIFO as a result beat.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The unit takes one beat per cycle sustained, back-to-back single-beat contributions to one slot included. With an empty output FIFO and ``out_ready`` high, result beat k leaves on ``out_data`` six cycles after contribution beat k was taken, and never more than seven. ``in_ready`` falls only to keep the output FIFO and the re-send queue from overflowing and to open a gap for a multi-beat re-send (see Back-pressure).

Back-pressure
~~~~~~~~~~~~~

The output FIFO holds eight beats. ``in_ready`` is high only while the FIFO has room for every beat that may still be written by the beats and re-sends in flight, plus the next beat. A re-send beat is issued only against the same credit, so a stalled egress parks re-sends in their queue and no beat is ever lost.

The re-send queue holds eight requests. Between contributions (when the next beat taken would be a beat 0), ``in_ready`` also falls while fewer than four queue entries are free, which covers every header that can still be classified after ``in_ready`` falls. Inside a contribution, ``in_ready`` depends only on the FIFO credit, so a contribution that has started always finishes and the queue can always drain.

A re-send of L beats needs L free read cycles in a row, between results. It starts only when the FIFO credit covers all L beats, and its gap comes at the first contribution boundary at which the credit does. When the oldest eligible re-send has more than one beat, ``in_ready`` is held low for L cycles at the next contribution boundary, and the re-send takes the gap. A single-beat re-send takes any free read cycle. A free read cycle is one in which no beat is added or completing: an idle input, a discarded beat, a duplicate, or a first write that does not complete.

Framing
~~~~~~~

The ingress expects beat 0, then the beat indices of the contribution in order up to L - 1, then beat 0 again. A beat whose index does not follow on, a beat 0 included, is dropped, and so is every beat after it up to the next beat 0. One framing error is counted for each such run of dropped beats. A beat that does not follow on while beats of a contribution are still expected also cuts that contribution short, and the cut and its run count as one framing error. After any reset the ingress expects beat 0. A dropped beat 0 is not classified and counts in none of counters 0 to 5.

A contribution cut short is finished by the unit itself, which supplies zero beats for its missing beat indices while holding ``in_ready`` low, so the buffer and the egress keep their framing. If the contribution was accepted, its slot then returns to empty with tag t - w and a cleared bitmap, unless the tree's entry has been written since the contribution's beat 0 was classified, in which case the cut leaves the slot as it is. A slot returned to empty takes the next contribution of sequence t as a first write, and the retransmissions of every child rebuild the sum. If the cut contribution completed the slot, its result leaves whole with bit 15 set on every beat from the first zero beat on, and no re-send of it is ever sent. For a contribution that was discarded the zero beats are discarded too. While the input is idle between two beats of a contribution, the rest of the contribution is awaited for as long as it takes.

Register map
------------

Registers are 32 bits wide at 4-byte aligned addresses. Address bits 1 and 0 are not decoded, so an access acts on the word at the address with both bits cleared, and the byte strobes alone select the bytes that a write changes. Byte strobes are honoured, and a bit in a byte without its strobe keeps its value and takes no action. A read of an unmapped address returns zero with SLVERR, and a write to one completes with SLVERR and has no effect. A write to a read-only register completes with SLVERR and has no effect. A read of ``COUNTER_CLEAR`` returns zero with OKAY. Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x52445501
   * - 0x004
     - ``PARAMS``
     - RO
     - bits 7:0 ``CHILDREN``, 15:8 slots (32), 23:16 trees (16), 27:24 beats a slot (4)
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 the core domain is out of reset
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO
     - writing 1 to bit n clears counter n once, bits 8:0
   * - 0x010
     - ``SLOT_OVERFLOW``
     - RO
     - bit i is slot i's sticky overflow flag
   * - 0x040 + 4n
     - ``COUNTER[n]``
     - RO
     - event counter n (n from 0 to 8), 32 bits, wrapping
   * - 0x100 + 16t
     - ``TREE_CONTROL[t]``
     - RW
     - bit 0 enable, bit 1 root, bits 15:8 parent destination, bits 20:16 slot base, bits 26:24 log2 of the window size (0 to 5)
   * - 0x104 + 16t
     - ``TREE_MASK_LOW[t]``
     - RW
     - expected-child mask, bits 31:0
   * - 0x108 + 16t
     - ``TREE_MASK_HIGH[t]``
     - RW
     - expected-child mask, bits ``CHILDREN``-1:32 in bits 7:0 (reads zero and ignores writes when ``CHILDREN`` is 32 or less)
   * - 0x10C + 16t
     - ``TREE_START[t]``
     - RW
     - bits 15:0 start sequence s0
   * - 0x200 + 4i
     - ``SLOT_STATUS[i]``
     - RO
     - bits 1:0 state (0 empty, 1 open, 2 done), bits 31:16 tag

Mask bits at or above ``CHILDREN`` read as zero and ignore writes. ``ID``, ``PARAMS`` and ``STATUS`` live in the AXI domain. Every other register is in the core domain and is reached through one request at a time.

Counters:

.. list-table::
   :header-rows: 1

   * - n
     - counter
     - counts
   * - 0
     - accepted
     - contributions added or first written
   * - 1
     - bad header
     - contributions discarded as bad headers
   * - 2
     - window overrun
     - contributions discarded as window overruns
   * - 3
     - length error
     - contributions discarded for another length
   * - 4
     - duplicate
     - duplicates, before or after completion
   * - 5
     - stale
     - contributions discarded as stale
   * - 6
     - framing error
     - runs of dropped beats and contributions cut short
   * - 7
     - results
     - results sent on completion
   * - 8
     - re-sends
     - re-sends sent

Every beat 0 that is classified is counted exactly once among counters 0 to 5. Counters 7 and 8 count when a result's beat 0 is written into the output FIFO. Counter 6 counts in the core cycle before the one in which a beat 0 taken at the edge of the run's first beat would be classified.

Tree entry writes
~~~~~~~~~~~~~~~~~

The fields of a tree entry can be written only while the tree is disabled. A write to ``TREE_CONTROL`` with bit 0 set to a disabled tree writes every field and enables the tree in one step, which makes its w slots empty with their tags from s0 and cancels queued re-sends of those slots. A write to ``TREE_CONTROL`` with bit 0 clear to an enabled tree disables it, whatever its other bits hold, and leaves its other fields, its slots and queued re-sends unchanged. Every other write to an enabled tree's entry completes with SLVERR and has no effect. A write of a log2 window size above 5 to a disabled tree completes with SLVERR and has no effect. A tree with a lost child is restarted by a disable and an enable at a new start sequence.

Note that a re-send already in flight when its tree is enabled again still leaves whole, and that a first write to its slot waits for it, as the classification table states.

Meeting rules
-------------

An access to a core register is carried out in one core cycle, which ends a fixed number of core cycles before its response becomes valid. The number is the same for reads and writes of every core register. A header is classified in one core cycle, a fixed number of core cycles after its beat 0 is taken, and its count among counters 0 to 5 and the state and tag of its slot change in that cycle. The rules below refer to these cycles.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a write to a tree's entry, and a header of that tree being decoded or classified (one core cycle before or in the cycle of classification)
     - the header is discarded as a bad header; the write takes effect
   * - a write to a tree's entry that completes with SLVERR, and a header of that tree being decoded or classified
     - the header is classified as if the write had not been made
   * - a counter clear and an increment of that counter in one core cycle
     - the clear wins: the counter reads zero and the event is not counted
   * - an AXI read and an AXI write that become ready in the same ``clk_axi`` cycle
     - the write is carried out first
   * - a read of a counter and its increment in one core cycle
     - the read returns the value before the increment
   * - a read of ``SLOT_STATUS`` or ``SLOT_OVERFLOW`` and a change of that slot in one core cycle
     - the read returns the value before the change
   * - two contributions to one slot in consecutive cycles
     - both are classified in order, the second against the state left by the first, and their sums chain exactly
   * - a re-send and a first write to the same slot
     - the first write is discarded as a window overrun until the re-send has left the pipeline
   * - an enable of a tree and a queued re-send of one of its slots
     - the re-send is cancelled

A re-send is queued until its first beat is read from the buffer, and in flight from then on.

Each AXI channel accepts one request at a time, and a new one only after its response has been taken. A write takes its address and data in either order, or together.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own clock domain. The logic behind it is reset synchronously while the synchronized reset is asserted. Every ready and valid output of a domain is low from the first edge of its reset until the reset has been released.

``rst_n`` must be held low for at least 8 cycles of ``clk``. A core reset alone clears the tree table (every tree disabled), every slot, the re-send queue, the output FIFO, the sticky flags and the counters, and the ingress then expects beat 0. ``in_ready`` and ``out_valid`` are low during the reset. A result that was leaving is cut off, which the parent sees from its beat index. AXI accesses to core-domain registers that arrive during a core reset, or that are in flight when it starts, complete with SLVERR, and a read among them returns zero. The only exception is an access whose response is given in the first ``clk_axi`` cycle after ``rst_n`` falls, which may still complete with OKAY and its effect. The AXI domain keeps running, and ``STATUS`` bit 0 reads zero in every response that becomes valid after ``rst_n`` falls, until the core domain is out of reset, which it shows within 4 ``clk_axi`` cycles of the release. An access to a core register whose address and data are taken from the last ``clk_axi`` cycle before the release of ``rst_n`` to 4 ``clk_axi`` cycles after it may complete with SLVERR, without effect, or with OKAY and its effect.

``rst_axi_n`` must be held low for at least 4 cycles of ``clk_axi``. An AXI reset alone clears the AXI4-Lite slave: its ready and valid outputs are low during the reset, and a response that was pending is lost. The core domain keeps its configuration and traffic. Whether a write that was in flight when the AXI reset started takes effect is free.

Both resets may be asserted and released in any order and at any time. The minimum lengths cover the synchronizer, one clock-gated edge for every register with a reset value, and the handshake between the two domains, which is cleared from either side.

In ``test_mode`` the synchronizers are bypassed and the resets act directly from the pins.

Revision 2
----------

Everything above describes revision 1, the released block. Revision 2 separates the two kinds of duplicate, so that a child that lost a result can be told from one that retransmitted too early, and it synchronizes the assertion of each reset as well as its release. It changes only the counters, ``COUNTER_CLEAR``, ``ID`` and the timing of a reset's start. Ports, the classification and every other outcome at the streams stay as in revision 1.

.. list-table::
   :header-rows: 1

   * - item
     - revision 1
     - revision 2
   * - ``ID``
     - 0x52445501
     - 0x52445502
   * - counter 4
     - duplicates, before or after completion
     - duplicates of an open slot (same sequence, child bit set, same length)
   * - counter 9
     - not present, 0x064 unmapped
     - late duplicate: duplicates of a done slot (same sequence), each of which queues a re-send
   * - ``COUNTER[n]``
     - n from 0 to 8
     - n from 0 to 9, 0x040 to 0x064
   * - ``COUNTER_CLEAR``
     - bits 8:0
     - bits 9:0, bits 9:8 in the strobe of byte 1
   * - unmapped above the counters
     - 0x064 to 0x0FC
     - 0x068 to 0x0FC
   * - start of a reset
     - when the pin falls
     - at the second or third rising edge of the domain's clock after the pin falls
   * - minimum reset lengths
     - 8 cycles of ``clk``, 4 cycles of ``clk_axi``
     - 10 cycles of ``clk``, 6 cycles of ``clk_axi``

A read of 0x064 returns counter 9 with OKAY, and a write to it completes with SLVERR like any read-only register. Reads and writes of 0x068 to 0x07C stay unmapped. Counter 9 follows the rules of the other counters: it is 32 bits wide and wraps, a core reset clears it, a clear of bit 9 and an increment in the same core cycle leave it at zero without counting the event, and a read in the cycle of an increment returns the value before it.

Every beat 0 that is classified is counted exactly once among counters 0 to 5 and 9. The sum of counters 4 and 9 in revision 2 equals counter 4 of revision 1 for the same traffic, and counter 9 equals the number of re-sends queued.

In revision 2 both edges of a reset pin pass the two synchronizer stages of its own domain. The domain enters reset at the second or third rising edge of its clock after the pin falls, and leaves it at the second or third edge after the pin rises, as in revision 1. From the edge at which it enters reset, the domain behaves as revision 1 does from the fall of the pin, so every rule of section Resets that counts from the fall of ``rst_n`` or ``rst_axi_n`` counts from that edge instead. Until that edge the domain runs on: ``in_ready`` may take beats, the parent may take result beats, and the AXI slave may accept requests, all of which the reset then treats as in flight. A reset pin that moves changes no output, and no register of the other domain, before the next rising edge of the clock of that output or register. Each clock must run while its reset pin is low, for at least the minimum length, and at power-up the outputs of a domain have no meaning until the third rising edge of its clock after the pin is low.

The longer minimum lengths keep the number of edges at which the synchronized reset is seen asserted at least as high as in revision 1, because the start can come one edge later and the release one edge earlier than the pin's length alone would give. In ``test_mode`` the resets still act directly from the pins.
