Protocol models
===============

The tracker's classification rules and the re-send replay are checked by two Murphi models under ``model/murphi``. The message model (``tracker.m``) follows contributions, results and re-sends between children, the unit and the parent, one message at a time. The pipeline model (``pipeline.m``) follows the same rules through stages C0 to C6 cycle by cycle, with the slot table, the buffer, the re-send queue and the output FIFO. Both are checked with rumur. ``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16``, runs it on two threads under ``build/model`` and fails when a property fails, a tool is missing or a run takes more than 300 s. It is not part of CI.

Message model
-------------

One enabled tree is modelled, with a window of w slots and its children. A child keeps a window of outstanding sequences, sends a contribution for any of them at any time (first sends and retransmissions are the same rule) and moves its window on when it holds the result of its oldest sequence. Contributions travel through a network that holds two of them, delivers them in any order and can lose them or cut a two-beat contribution short. The unit classifies one contribution at a time by the classification table of the Martos-RDU specification, Contributions, in the order of its rows. Results and re-sends leave through an egress queue of two toward the parent. The parent checks each result and passes it down to any subset of the children, so results can be lost on the way down. A child can be lost once. Software then disables the tree and enables it again at a new start sequence, with the lost child replaced or dropped from the mask, which cancels queued re-sends. Any state in which a step finds a message it does not expect fails an assertion.

A contribution's data is abstracted to the children that it carries, so a slot's buffer holds, for each child, how often that child was added (0, 1 or more) and whether data of a run before the last restart was added. Zero beats supplied for a cut contribution mark the data as zero-filled.

.. list-table:: Message model constants
   :header-rows: 1

   * - constant
     - default
     - meaning
   * - ``CHILDREN``
     - 2
     - children in the mask
   * - ``WINDOW``
     - 2
     - w, slots of the tree
   * - ``OUTSTANDING``
     - 1
     - sequences that a child may have outstanding
   * - ``MODULUS``
     - 16
     - sequence numbers are taken modulo this value
   * - ``LIFETIME``
     - 4
     - a contribution is lost once its slot has moved this many sequences past it
   * - ``NETWORK``, ``QUEUE``, ``EGRESS``
     - 2, 2, 2
     - contributions in the network, re-send queue entries, results in egress
   * - ``RESULT_LOSS``, ``CUTS``, ``CHILD_LOSS``, ``LENGTH_FAULT``
     - true, true, true, false
     - results lost on the way down, cut contributions, a lost child, contributions of any length
   * - ``RESTART_GAP``
     - 1
     - the new start sequence is this far past the highest sequence already sent

The length of sequence s is 1 + (s / w) mod 2, so every child sends the same length and both lengths occur. With ``LENGTH_FAULT`` set a child may send either length, which exercises the length error row.

Sequence numbers
~~~~~~~~~~~~~~~~

The model takes sequences modulo 16 and applies the specification's rule with a half range of 8 (s is newer than t when (s - t) mod 16 lies in 1 to 7). This matches the 16-bit rule exactly for every pair whose true difference lies in -8 to 7, because both map such a difference to the same row. In the model every contribution lies at most ``LIFETIME`` = 4 sequences behind the tag of its slot, which an invariant checks. Child windows differ by at most ``OUTSTANDING`` sequences, and a tag lies at most w behind the lowest window, so a contribution lies at most w + 2 ``OUTSTANDING`` - 1 sequences ahead of its tag (3 with the defaults, 5 with two outstanding sequences). Every difference that the classification sees therefore lies in -4 to 5, and the reduction is exact. Wrap is covered because the tree runs through the whole sequence space, and every state that straddles 15 and 0 is a shifted copy of one that does not.

The reduction is not sound for a contribution that stays in the network longer than the tree takes to move half the sequence space. Without the lifetime bound the model accepts such a contribution as t + w with old data, and the 16-bit design does the same after 32768 sequences. A contribution must therefore be delivered or lost before its tree has moved 32768 - 2w sequences past it.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - each child is added exactly once into each result
     - at every completion the slot's data holds every child in the mask once, no other child and no data of an earlier run
   * - a result is sent once on completion, with the right sequence
     - for each slot the parent sees good results whose sequences step by exactly w from the slot's first sequence
   * - a re-send equals the first result
     - the parent compares each re-send with the result that it kept for the slot, sequence and data
   * - one re-send for each duplicate after completion
     - each duplicate of a done slot enqueues one request, and each request sends one re-send of a done slot
   * - a cut contribution
     - an accepted cut contribution sends its slot back to empty with tag t - w and a cleared bitmap, a cut completion sends a result marked cut that the parent ignores
   * - no deadlock
     - liveness: from every reachable state a state can be reached in which each live child holds the result of its oldest outstanding sequence

Rumur's liveness property holds when some path reaches the state, so it shows that a retransmitting child is never stuck, not that every fair schedule answers it.

Pipeline model
--------------

The pipeline model has one rule, a clock edge, whose parameters are the ingress beat (valid, slot, child, length, current or next sequence, lane overflow) and ``out_ready``. The ingress sends well-framed contributions and may leave idle cycles between and inside them. Each edge computes every stage from the values of the previous cycle, in the way the design plan lays them out.

.. list-table:: Pipeline model stages
   :header-rows: 1

   * - stage
     - model
   * - C0
     - the beat on the pins is taken when ``in_valid`` and the registered ``in_ready`` are high
   * - C1
     - the slot table is read for a header
   * - C2
     - classification, bitmap test-and-set, completion and re-send enqueue, with the slot state of an accepted header ahead taken from the forwarding path, and the expected overflow flag in acceptance order
   * - C3
     - issue: the second beat of a re-send, or the oldest eligible re-send in a free cycle, or the read of an add; the bypass decision; the read address is latched at the end of C3
   * - C4
     - operand select (zero for a first write, the sum register when the beat ahead wrote the same word, otherwise the read data), add, buffer write at the end of C4
   * - C5
     - sum register, re-send data register, the sticky flags, FIFO write
   * - C6
     - FIFO head, leaves when ``out_ready`` is high

The model has two slots, each the whole window of its own tree (w = 1): slot 0 expects two children and slot 1 one child, so the model has both adds and first writes that complete at once. Contributions have one or two beats. The output FIFO holds 3 beats, the re-send queue 3 requests, a re-send is eligible two cycles after its enqueue, and ``in_ready`` falls at a contribution boundary while fewer than 3 queue entries are free. A buffer word holds the set of children added into it and the generation of its sequence. Generations are counted modulo 4 and, after each edge, from the slot's own generation, which folds states that differ only by that offset. Between the cycle in which a header is sent and its classification the slot can take at most two new sequences (two first writes of the one-child slot), so a header differs from its slot by -2 to 1 generations, and modulo 4 keeps those apart.

The credit is the free FIFO entries less every beat in C1 to C5 and every re-send beat issued or in C4 and C5. ``in_ready`` is registered and is high while the credit after the edge is at least one, except at a boundary when the queue limit or a re-send gap holds it low. A re-send of L beats is issued only when the credit, less one for a beat that ``in_ready`` has already admitted, covers all L beats. A two-beat re-send also needs C2 to be empty, so that its second beat meets a free cycle. When the oldest eligible re-send has two beats, ``in_ready`` is held low for two cycles at the next boundary, and a new gap is opened only after the last one has passed C3.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - no FIFO overflow
     - no write into a full FIFO, at most one write a cycle, and the credit never falls below zero
   * - no lost or duplicated beat, whole results
     - FIFO writes form whole results with beat indices in order, never two results interleaved
   * - sums
     - each result and re-send beat holds every expected child once and the slot's sequence; an add never finds an operand of another sequence or one that already holds its child
   * - re-send equals the first result
     - the slot is still done and holds the same sequence and data, and the overflow flag of the last beat equals that of the result
   * - sticky flags
     - the flag on a result's last beat equals the OR of the overflows of its adds in acceptance order
   * - no read of a word in its write cycle
     - the read latched at the end of C3 never addresses the word written at the end of C4
   * - tracker forwarding
     - the slot state used in C2 always equals the slot table
   * - no deadlock
     - with the input idle at a boundary and ``out_ready`` high, all work leaves within 16 cycles

The drain check is a bounded response rather than a rumur liveness property, because the liveness pass does not finish within the time limit at this size. While the input is idle inside a contribution nothing drains, which the specification allows.

The real sizes follow from the same rules. The credit formula does not depend on the FIFO depth, and eight entries are set by the latency as the design plan derives. The queue limit depends only on the headers that can still reach C2 after ``in_ready`` falls. With ``in_ready`` computed from the counts after the edge (as modelled) these are the headers in C1 and C2 and the next beat taken, three in all. The specification's four free entries of eight cover an ``in_ready`` computed one cycle later. For a re-send of L beats, stages C2 down to C(4 - L) must be empty, and for L = 4 no beat may be taken in that cycle. The gap of L idle cycles provides exactly that. The model covers L = 2 only.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - states
     - rules fired
     - time
     - result
   * - ``tracker_w2``
     - defaults
     - 6,458,535
     - 48,423,228
     - 131 s
     - pass
   * - ``tracker_w1``
     - w = 1, results never lost
     - 1,454,448
     - 7,935,079
     - 19 s
     - pass
   * - ``tracker_one``
     - one child, no lost child
     - 38,550
     - 196,509
     - 1 s
     - pass
   * - ``tracker_lengths``
     - any length, no cuts, no lost child
     - 2,535,909
     - 17,166,572
     - 48 s
     - pass
   * - ``pipeline``
     - defaults
     - 3,098,919
     - 10,672,040
     - 67 s
     - pass

Counterexamples
---------------

Each case below was found by rumur with the model settings given in parentheses, and each is a testbench case. At a FIFO of 3 the credit alone keeps the last two cases from happening, so they need the larger FIFO to show.

.. list-table::
   :header-rows: 1

   * - case
     - events
     - outcome
     - rule taken
   * - evicted result still needed (``OUTSTANDING`` = 2, no cuts, no lost child)
     - children A and B complete s and s + 1; result s reaches A only; A sends s + 2, a first write that evicts result s; B retransmits s, which is stale
     - B is never answered and never sends s + 2, so A waits too (liveness fails)
     - a child sends s only once it holds every result up to s - w/2
   * - lost result with w = 1 (``WINDOW`` = 1, no cuts, no lost child)
     - A and B complete s; result s reaches A only; A sends s + 1 and evicts it; B retransmits s, which is stale
     - B is never answered (liveness fails)
     - a tree with w = 1 recovers a lost result only by a restart
   * - restart at an old start sequence (``RESTART_GAP`` = 0, no cuts)
     - child 0 sends sequence 0, which stays in the network; child 1 is lost; the tree is enabled again at start sequence 0 with mask {0}; the old contribution arrives
     - it is a first write of the new run and completes with old data
     - the new start sequence is newer than every sequence sent before the disable
   * - contribution older than half the sequence space (no lifetime bound)
     - a contribution stays in the network while its tree moves 16 sequences on (modulo 16)
     - it is accepted as t + w with old data
     - a contribution is delivered or lost before its tree moves 32768 - 2w sequences past it
   * - read on the sum bypass (``SUPPRESS_BYPASSED_READ`` false)
     - two adds to one word in consecutive cycles, both with a read
     - the second read is latched at the edge that writes the word
     - a beat that takes the sum bypass issues no read
   * - re-send eligible after one cycle (``ELIGIBLE_DELAY`` = 1)
     - a first write of the one-child slot completes; its duplicate follows at once; the re-send is issued the cycle after enqueue
     - its read is latched at the edge that writes the word
     - a re-send is eligible two cycles after its enqueue
   * - queue limit too small (``QUEUE_LIMIT`` = 2)
     - one re-send queued; three duplicates of a done slot are taken on consecutive cycles
     - the third enqueue finds the queue full
     - ``in_ready`` falls at a boundary while fewer than 3 entries are free (4 in the specification)
   * - re-send inside a completing result (``HOLD_INSIDE_RESULT`` false)
     - beat 0 of a completing two-beat contribution passes C3, the input is idle, a single-beat re-send takes the idle cycle
     - the re-send leaves between result beats 0 and 1
     - no re-send starts while a completing contribution is part way through C3
   * - second re-send beat meets an add (``NEED_SECOND_FREE`` false, ``FIFO_DEPTH`` = 5)
     - a two-beat re-send starts with C3 empty while C2 holds the completing add of another slot
     - the second re-send beat and the add both need the read port
     - a two-beat re-send needs C2 empty
   * - credit taken twice (``RESERVE_INPUT`` false, ``FIFO_DEPTH`` = 5)
     - a re-send is issued in the cycle in which ``in_ready`` is high and a beat is taken
     - the credit falls below zero
     - the issue keeps one credit for a beat that ``in_ready`` has admitted

Decisions
---------

The models take these decisions, which the specification does not state:

- A child sends sequence s only once it holds the results of every sequence up to s - w/2, so w must be at least 2 where results can be lost.
- Software enables a restarted tree at a start sequence newer than every sequence sent before the disable.
- A first write with a wrong length makes every correct contribution of that sequence a length error, so only a restart recovers the slot.
- A cut completion sends its result marked cut, the parent ignores it, and the retransmissions rebuild the sum as a new first write.
- A beat that takes the sum bypass issues no read.
- A re-send of L beats starts only with credit for all L beats, less one for a beat already admitted, and with the stages behind C3 empty.
- A gap that a re-send could not use is opened again at a later boundary, after it has passed C3.
- The tracker forwards only an accepted header ahead, because a discarded one changes no slot.
- The output FIFO takes no write while it is full, even when a beat leaves at the same edge.

What the models leave out
-------------------------

The message model has one tree and does not model bad headers other than a dropped child, AXI writes that meet a header, counters, overflow flags, lengths of 3 and 4, framing errors other than a cut, or resets. A re-send is issued in one step, so a re-send in flight meeting a first write is left to the pipeline model. Only one child is lost and only one restart happens in a run.

The pipeline model has no tree enable or restart, no framing errors, cuts or zero beats, no AXI and no resets. Discards come from duplicates, stale sequences and window overruns only. Windows larger than one slot, lengths of 3 and 4, the 32 slots and the newer and older rule are not modelled (the message model covers the rule). Lane overflow is a free choice on each beat of an add. Throughput and the latency bound are not checked, and the 8-entry FIFO and queue were not run because the state space grows past the time limit (a FIFO of 5 ran past 290 s without finishing).
