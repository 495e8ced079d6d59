Martos-RDU design review
========================

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it step by step and recomputing its budgets. A second review of the plan added three cases, a review of the scan and clock plan of release 1.1 added the C cases, a review of the clock trim on the routed tree added the T cases, a review of the plan of ECO 1 (interface revision 2) added the E cases, a review of the reset mend in revision 2 added the M cases, and a review of the layout of release 1.4 by the whole flow added the L cases. The E cases that concerned the change on release 1.3's routed database left the table with that method. Each finding below has its failing case, its severity, the fix now in the Martos-RDU design plan and the Martos-RDU interface specification, and the testbench run or flow run that covers it. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A first write to slot S lends its C3 read cycle to a re-send of slot T. S needs the adders for 0 + data and T needs them for its read data, and the single sum register is both S's bypass source and T's path to the FIFO. In a one-child tree the first write also completes and two beats need the FIFO in one cycle.
     - serious
     - The re-send data has its own 512-bit C5 register and a FIFO write mux. A completing first write keeps its cycle.
     - ``resend`` (re-send against a first write followed at once by a second contribution, and the same in a one-child tree), ``workload``
   * - R2
     - With only first writes, discards and duplicates counted as free, a lone late duplicate on an idle input never gets its re-send. Counting idle cycles too, re-sends enter C3 past the credit, and with ``out_ready`` low the ninth re-send is written into a full FIFO.
     - serious
     - An empty C3 is free. One credit counter covers admitted beats in C0 to C5 and re-send beats in C3 to C5, and a re-send is issued only against a credit.
     - ``stall`` (``out_ready`` low for about 100 cycles with re-sends queued), ``resend`` (a full queue of 4-beat re-sends under adds, one late duplicate on an idle input)
   * - R3
     - A 4-beat re-send read one beat per free cycle leaves interleaved with another result, and a receiver that counts beats misframes every later result.
     - serious
     - A re-send starts only between results. An L-beat re-send takes L free cycles in a row, opened by holding ``in_ready`` low for L cycles at a contribution boundary.
     - ``resend`` (4-beat re-sends against 4-beat completing traffic with input bubbles, framing checked on every result)
   * - R4
     - A core reset after two beats of a 4-beat contribution makes the child's beat 2 look like a first beat, and a reset inside a 4-beat result leaves the parent misframed.
     - serious
     - The sideband carries a beat index on every beat in both directions. The ingress drops beats up to the next beat 0 after a reset or whenever the index does not follow on, and counts a framing error.
     - ``framing`` (wrong index, stray beats), ``reset_core`` (reset inside a 4-beat contribution and inside a 4-beat result)
   * - R5
     - Across a restart, an early sequence or reconfiguration the window breaks: an old retransmission reopens a slot, a header that read the enable just before a disable opens a slot, a header 2w ahead evicts a done slot, a queued re-send survives a restart, and a mask write on an enabled tree sends a second completion.
     - serious
     - Each tree entry has a start sequence. An enable makes the tree's slots empty with tags so that each takes exactly one next sequence, t + w, and cancels their queued re-sends. Any other newer sequence is a window overrun, a contribution with an empty slot's own tag is stale, a header whose tree entry is written while it is decoded or classified is a bad header, and the other fields of an enabled tree answer writes with SLVERR.
     - ``tracker``, ``axi``
   * - R6
     - During a core reset no slot or tree entry is written, so their clock gates stay closed and the flops keep old or unknown values.
     - serious
     - The synchronized reset is ORed into the enable of every gate whose flops have a reset value, and the minimum reset length counts those cycles.
     - ``reset_core`` and ``reset_axi`` (minimum length, from random traffic), ``make xcheck``
   * - R7
     - With w = 1, an overflowing completion is followed at once by the eviction of its slot, which clears the flag three cycles before the overflow is gathered, and the new result carries a false overflow.
     - serious
     - The 32 sticky flags live in the result path and change only in C5, in pipeline order.
     - ``tracker``
   * - R8
     - Ready and valid outputs are registers with a synchronous reset, so in the first cycle of a reset a transfer completes into logic that is being reset.
     - minor
     - Each ready and valid output is ANDed with its domain's synchronized reset.
     - ``reset_core``, ``reset_axi`` (a transfer offered in the first cycle of each reset and after it)
   * - R9
     - The overflow flag depends on arrival order while the sum does not.
     - minor
     - The flag is the OR of each add's signed overflow in acceptance order, the model replays that order, and bit 14 is final on the last beat.
     - ``tracker``
   * - R10
     - A difference of exactly 32768 between sequence and tag matched no classification row.
     - minor
     - It counts as older (stale).
     - ``tracker``
   * - R11
     - The fallback of a registered SRAM read costs a second bypass source, a latency of seven, re-send eligibility after three cycles and a ninth FIFO entry.
     - minor
     - Written into the plan's risk answers. The fallback has not been taken.
     - placement timing of the SRAM read path
   * - R12
     - Eight columns of 37 um fill the whole strip and leave no room for the control.
     - minor
     - Columns of about 30 um and 50 to 60 um for the control at the middle.
     - first placement, layout picture
   * - R13
     - A macro spans 124.44 rows, and the stock halo of 10 um leaves 2.7 um of rows above and below the macro row.
     - minor
     - The macro's south edge is on a row boundary, the partial row is blocked, and the halo is 2 um.
     - floorplan check in CI
   * - S1
     - With egress stalled and the re-send queue one short of its limit, a duplicate fills the queue while a completing 4-beat contribution is half taken. ``in_ready`` falls, no re-send may start inside a completing contribution, and all traffic stops.
     - serious
     - The queue limit is applied only at contribution boundaries. Inside a contribution ``in_ready`` depends on the FIFO credit alone, and the reserve of four entries covers every header that can still be classified.
     - ``resend`` (the case as stated)
   * - S2
     - A contribution accepted and then cut short by a new beat 0 keeps its child bit, so the slot adds the next child to stale buffer beats, discards the full retransmission as a duplicate and sends a wrong sum, or a truncated result.
     - serious
     - The unit finishes a cut contribution with zero beats while holding ``in_ready`` low, returns an accepted slot to empty with tag t - w, and marks a completing cut result with the error bit on the supplied beats.
     - ``framing`` (cut as first write, as add, as the completing contribution, in a one-child tree and as a discarded contribution)
   * - S3
     - Skew between the ``clk`` and ``clk_axi`` pins is not budgeted. With 40 ps of skew a path between the clocks repaired to zero hold slack fails in silicon, and no view of the block shows it to chip integration.
     - serious
     - Chip integration keeps the pin skew within 20 ps, and the constraints add 20 ps to the setup and hold uncertainty between the two clocks in both directions.
     - sign-off timing of both modes, integration notes
   * - C1
     - With the ingress registers aimed 40 ps before the latest group at SS, they stand about 33 ps below the mean, and the 47 ps port skew window leaves 14 ps for the early groups' own spread, less than one padding step of 18 ps. A trial on run p8's tree put one early register 51 ps below the mean.
     - serious
     - The early groups aim 30 ps (SS) and 18 ps (FF) before the mean register arrival instead of before the latest group.
     - sign-off clocks check (port skew at every corner), ``make clock-latency``
   * - C2
     - The plan gave the capture clock's derate as 23 ps against an input delay counted from the mean, without saying that this is the early derate on the reference register and the late derate on the capture register together, and quoted the offset against the latest group.
     - minor
     - The plan states both derates (10% of about 230 ps at FF) and counts the offset from the mean.
     - sign-off hold at FF on the ``in_data`` paths
   * - C3
     - The 6 ps ``in_data`` hold margin comes from run p8, whose clock was estimated on M5, while the flow now estimates it on M6.
     - minor
     - Both the data's reference and the capture clock are register clock pins of the same estimate, so the change cancels apart from the few ps of group-to-group scatter, which the p8 gap already contains. Measured again on run p9, the largest fall was 5.3 ps, as before.
     - ``make correlate`` (run p9)
   * - C4
     - The fourth pipeline stage, clocked early, feeds the lane adders, whose lowest sum bits are one XOR from their inputs, so the SRAM write data and the sum register's low bits lose the offset in hold.
     - minor
     - The SRAMs are early groups too, so the write data keeps its relation to the macro's clock. The sum register's low bits get hold buffers where they need them.
     - ``make hold-buffers`` (SRAM group)
   * - C5
     - The plan said an earlier SRAM clock would add to the read path. It shortens it, because the read data leaves earlier, and only the macro's input setup pays.
     - minor
     - The SRAMs are clocked early with the column pipeline, and the plan gives the input setup as the cost.
     - sign-off setup at the SRAM inputs
   * - C6
     - A chain of LVT or SLVT buffers alone cannot meet ``clk`` at both corners, because the ``clk`` insertion falls less from SS to FF than either buffer's delay.
     - minor
     - The chain mixes SLVT and LVT BUFx4 and chooses both counts. A trial on run p8's tree left 4.2 ps at SS and 3.3 ps at FF against the aim.
     - ``make clock-latency`` on the routed layout
   * - C7
     - The 20 ps pin skew between ``clk`` and ``clk_axi`` is the project's own budget, not a figure of the requirements.
     - minor
     - None in this plan. The budget was set with case S3 and is stated in the integration notes.
     - integration notes
   * - C8
     - A 30% slew margin aims at 0.7 of the limit, and a routed slew up to 1.5 times the estimate can reach 1.05 of it.
     - minor
     - None. The 50% excess was seen on long nets that the fanout limit now splits, and sign-off found no slew miss in run p8.
     - sign-off electrical check
   * - C9
     - The HB cells were to be freed for the hold repair, but HB1 and HB2 are no better than BUFx2 at equal load, and the cell list also bars the scan flops and clock gates, which other steps need.
     - minor
     - The HB cells are not used. In a trial on run p8's tree, lifting the bar just before the hold repair gave the same 4,287 hold buffers as without it and placed no HB cell.
     - ``make hold-buffers``
   * - C10
     - On the free tree a 20 um strip spans several leaves, so a chain that walks a strip crosses between leaves many times, and a step between two leaves of one gate's tree pays their skew too.
     - serious
     - The chains are stitched again after the tree is built, by leaf inside each group.
     - ``make hold-buffers`` (scan shift group), scan shift simulation
   * - C11
     - ``in_valid`` reaches the credit counter in two or three cells, so the rule for early registers could take the counter early and cost it 33 ps of its 54 ps of setup slack.
     - minor
     - A register behind ``out_ready`` is clocked at the mean even where it also meets the ingress rule.
     - sign-off setup on the ``out_ready`` paths
   * - C12
     - The plan said the balance chooses the counts that leave the smaller residue. It chooses the counts that make the larger weighted residue smallest.
     - minor
     - Wording corrected.
     - none needed
   * - T1
     - A late group whose only own cell is its leaf buffer can take one swap, about 6 ps at SS, so a group at the top by more than that stays past the trim's aims, and the plan did not say what follows.
     - serious
     - The trim reports the registers that it leaves past its aims, and the spread stands as sign-off's extraction measures it, in the pending list where it misses. In release 1.3 a cell shared with other groups is not swapped, because it would also move groups that are not late. Release 1.4's trim (``eco/flow.patch``) may swap a tree buffer above a group's padding where every clock pin under it is a balanced register, and takes back any swap that leaves one of those registers below the spread limit.
     - trim log of the ECO stage and ``make clock-latency``, runs p13 and p21
   * - T2
     - A group that the route made early at SS and late at FF cannot be trimmed at FF without coming out ahead of the earliest register at SS.
     - serious
     - None in release 1.3's trim. In run p12 the groups' moves from the balance's estimate to sign-off went the same way at both corners (correlation 0.98 about their means, 0.71 ps at FF for 1 ps at SS), so no group was late at one corner for the reason that it was early at the other. Release 1.4's copy has such groups below long tree wires (27.8 ps at FF with release 1.3's trim, run p20), so its trim aims at 22 ps at SS, inside an SS spread limit of 25 ps, which takes the late groups at SS in first and leaves room below the earliest register for the groups that are late at FF.
     - ``make clock-latency``, runs p13 and p21
   * - T3
     - A register at 20.5 ps of setup slack passes the 20 ps floor, and a 6 ps swap leaves it under the 15 ps target. A swap at or above a clock gate also takes time from the gate's enable check, which the floor did not read.
     - serious
     - The floor is read on the current timing before each swap, and it now covers the gate's enable for a cell at or above the gate. A register that a swap takes under 20 ps goes to the ECO's repair, which follows the trim and aims at 20 ps (the 15 ps target and 5 ps for the reroute). The plan names that aim.
     - ECO log (setup after the trim and after the repair), sign-off setup, run p13
   * - T4
     - A path launched from a trimmed group loses up to about 3 ps of hold at FF with each swap, so an endpoint that the route left near 5 ps can fall under the hold target.
     - minor
     - None in the trim. The ECO's hold repair follows it, and its buffers count in ``make hold-buffers``. On run p12's routed database the trim left the worst hold (-1.8 ps) and the 13 hold endpoints under 10 ps as they were.
     - ``make hold-buffers`` and sign-off hold, run p13
   * - T5
     - The trim moves the mean register arrival earlier, from which the port delays count, and the ECO's repair timed the ports from the mean read before the trim.
     - minor
     - The trim reports the move (1.4 ps at SS and 0.4 ps at FF on run p12's database). The ECO reads the constraints again on the extracted, trimmed tree, so its repair counts the ports from the same mean as sign-off.
     - sign-off port budgets and ingress hold, run p13
   * - E14
     - Equivalence against a netlist does not check the patched RTL itself.
     - minor
     - Sign-off's ``rtl`` check compares the final netlist with the patched RTL.
     - sign-off ``rtl`` of ``rdu_eco1``, run p20
   * - E19
     - The changed-register list holds only if a write to 0x064 stays refused.
     - minor
     - A write to 0x064 completes with SLVERR (read-only), so the write response registers do not change. The testbench checks it (``+test=axi``).
     - ``axi`` on the patched RTL
   * - E20
     - The power limit was not named.
     - minor
     - The plan names the workload power target of 87.5 mW at TT.
     - none needed
   * - M1
     - Nothing clears the synchronizer stages without a clock, so a reset that begins at power-up with a clock still stopped never reaches its domain, and with the clocks running ``out_valid`` can stay high for two edges from a random start.
     - serious
     - Each clock must run while its reset pin is low, for the whole minimum length and at power-up too, and the ports carry no meaning until the third edge of a reset that begins at power-up. The interface specification (section Revision 2) and the integration notes say so. The logic behind the ports already resets synchronously, so it needed the clocks before.
     - ``make xcheck`` on the patched RTL (four-state, stages unknown at power-up), run p20
   * - M2
     - The plan said the domain enters reset one edge later at worst, while the ports now close after the second or third edge instead of before the first, so transfers at the first two edges after the fall are lost.
     - minor
     - The plan states the two or three edges, and the interface specification says that transfers before the entry edge are taken and then lost with the pipeline.
     - the reset runs of the revision 2 bench
   * - M3
     - The new minimum lengths of 10 and 6 cycles were not derived from what each reset must cover, and a reset generator built to release 1.3's 8 and 4 cycles would be too short.
     - minor
     - The lengths keep release 1.3's count of asserted edges (at least the pin's length plus one cycle then, at least the length less one now), and revision 2 lists them in the interface specification and the integration notes. A zero-delay simulation gives exactly the pin's length in edges, so the worst case of one edge fewer is covered by this count, not by a run.
     - the reset runs of the revision 2 bench at 10 and 6 cycles
   * - M4
     - The pin reaches only the first stage only while ``test_mode`` is low. Through the bypass it still reaches every reset load of its domain.
     - minor
     - The plan says so, and the maximum delay and hold false path stay on every endpoint of each reset pin. The crossing check of the functional mode holds ``test_mode`` low by case analysis.
     - sign-off ``crossings`` and ``slack`` of ``rdu_eco1``, run p20
   * - M5
     - The replaced stages could be taken for moved cells, and the synchronized reset's net keeps its extraction while its driver changes.
     - minor
     - Release 1.4 is laid out again, so the stages are placed and routed with every other cell, and the frozen table keeps only the interface. Sign-off times the whole layout on a fresh extraction.
     - sign-off ``frozen`` and ``slack`` of ``rdu_eco1``, run p20
   * - L1
     - Release 1.4 is not a script on release 1.3's database, as the requirements define an ECO. Only the frozen check opens that database, so nothing of its placement, tree or wires is kept.
     - serious
     - None in the method. The change on the routed database missed its setup target and the limit of 3,000 rerouted nets in run p17, so the plan lays the patched copy out again and says why. The frozen table keeps the ports, pins, pin order and outline, and the scripts of the change on the database stay in the tree.
     - sign-off ``frozen`` of ``rdu_eco1``, run p20
   * - L2
     - The frozen table does not hold the timing interface. A new tree moves the mean clock arrival, from which the port budgets count, so a chip timed with release 1.3's views loses that difference on every boundary path.
     - serious
     - The plan states that release 1.4's insertion delays and timing views are its own, and the chip takes them from its hand-off views, which ``make handoff`` writes from release 1.4's layout.
     - ``make handoff``, run p20; ``make handoff-compare`` not run on release 1.4
   * - L3
     - The 54% utilization limit is neither budgeted nor checked for release 1.4, which adds about 24 um2 of counter 9 and its read path to a base at the limit.
     - serious
     - ``make eco1-checks`` runs the floorplan check, with its 54% after routing, on release 1.4's database, and the plan says so. The base's own utilization already misses it and stays in the pending list.
     - ``make check-floorplan`` on release 1.4's database, run p20
   * - L4
     - The other domain's registers are not checked at a reset that lands in a transfer: an AXI reset in the apply cycle of a tree enable, or a core reset in each cycle of a read, is judged only by timing, which proves arrival and not what the registers hold.
     - serious
     - None in this change. The bench of revision 2 stays as it is, and the crossing check leaves the paths between the related clocks to timing. The weakness is listed in the README.
     - none
   * - L5
     - The plan said that transfers at the first two edges after the fall still take place. Where the first stage misses the first edge, the domain enters reset at the third, and transfers at three edges take place.
     - minor
     - The plan says two or three. The interface specification already lets the domain run until the edge at which it enters reset.
     - none needed
   * - L6
     - A zero-delay bench at the minimum lengths sees every sampling edge, so it never reaches the derived worst case of one edge fewer.
     - minor
     - None, as for M3. The count of asserted edges covers that case, not a run.
     - none
   * - L7
     - Sections Resets and Reset lengths describe release 1.3's asynchronous assertion and lengths without saying so.
     - minor
     - Both sections now say that they describe release 1.3 and refer to section Reset mend.
     - none needed
   * - L8
     - The table of changed registers lists ``busy_write`` but no write-response register, although a write can wait on a read of word 25.
     - minor
     - The table lists the registers whose next state differs from the same register values. The plan now says that other registers, the write response among them, differ only later, through those.
     - sign-off ``equiv`` and ``rtl`` of ``rdu_eco1``, run p20
