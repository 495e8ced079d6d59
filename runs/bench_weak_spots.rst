Bench: meeting rules, register races, unaligned addresses, four-state start
===========================================================================

The bench of RTL 0881026 had five weak spots: the tree-write meeting sweep assumed that an enable and a disable act in the same core cycle, "clear wins" was not told apart from a clear that lands one cycle late, no register read was raced against a change of its slot, unaligned AXI addresses were never sent, and the four-state run checked only from the second edge of each clock. Each now has a test written from the interface specification, and each test was seen to fail on a fault planted in a copy of the RTL. The RTL is unchanged.

Specification
-------------

The meeting rules could not be checked at the ports while the cycle in which an access acts was free. The Meeting rules section now states that an access to a core register is carried out in one core cycle a fixed number of cycles before its response, the same for every core register, and that a header is classified in one core cycle a fixed number of cycles after its beat 0, without fixing either number. It also settles a tree-entry write that completes with SLVERR (the header is classified as if the write had not been made), and the Overflow section gives the cycle in which a beat changes its slot's flag.

The register map said that registers sit at 4-byte aligned addresses and left unaligned addresses open. The reference model answered them with SLVERR, while the RTL decodes address bits 11:2 only, and the sign-off configuration already listed bits 1:0 as unread inputs. The unaligned test, first written against the model, failed on the RTL with 50 errors (for example ``read of 001 answered 0, expected 2`` and a write to 0x00D that cleared the counters). The specification was then settled on the RTL's behaviour: bits 1:0 are not decoded, an access acts on its aligned word, and the byte strobes alone select the bytes written. The model was corrected to match (``mapped`` no longer refuses the low bits, and ``reg_read`` and ``reg_write`` clear them), and the test's last contribution now expects the bad header that follows from tree 1 being disabled by the write to 0x113.

Tests
-----

Each race is judged by its distance, the cycle of the access's response less the cycle in which the header's beat 0 was taken. A counter read against a bad header finds the distance K at which the two share a core cycle (K = 5 on this RTL), and every other access is judged against its own response.

.. list-table::
   :header-rows: 1

   * - weak spot
     - run
     - check
     - planted fault and result
   * - enable and disable against a header
     - ``+test=meeting``
     - after an enable a header is accepted only at distances up to K-2, after a disable only from K+1; a refused mask write and a write to another tree discard no header
     - meeting check removed from C2: fails at distance 5; slot reset one cycle after the enable bit: fails at distance 3; refused writes meeting: fails; meeting blind to the tree index: fails
   * - clear against an increment
     - ``+test=meeting``
     - after a clear the counter reads 0 from distance K and 1 up to K-1
     - clear one cycle late: fails at distance 4, where ``+test=axi`` passes; increment winning: fails at distance 5
   * - SLOT_STATUS and SLOT_OVERFLOW against a change
     - ``+test=meeting``
     - each read returns exactly the value before or after the change, as its distance gives
     - status sampled one cycle late: fails at distance 5; overflow sampled one cycle late: fails at distance 8
   * - unaligned addresses
     - ``+test=unaligned``
     - reads and writes at addresses with bits 1:0 set act on the aligned word, against the model
     - bits 1:0 decoded as unmapped: fails (``read of 001 answered 2, expected 0``)
   * - four-state start
     - ``make xcheck``
     - control outputs known from the first edge of each clock, and once after the resets fall before any edge
     - reset synchronizer without its asynchronous assertion: fails at cycle 1, where the old bench passed

The resets of the four-state run now start unknown and fall at 0.1 ns, so the synchronizers' asynchronous reset acts before the first edge, and their release comes 0.1 ns later so that each reset still lasts its eight cycles. ``make xcheck`` passes: 280 cycles and 30 result beats. The two faults of the unaligned and clear rows are also [[fault]] entries of sign-off, which plants them in a copy of the project and expects the bench to fail.

Surviving mutant
----------------

Sign-off's mutant run leaves one survivor, ``u_regs.pending`` stuck at 1, which keeps the capture enable of ``access_word`` on. No sequence of accesses with ``scan_en`` and ``test_mode`` low can tell it from the design:

1. ``access_word`` is used only in an access's check cycle (``refused``, and the tracker's window registers, which count only while ``tree_enable`` is high) and its apply cycle (``table_write``, ``counter_clear``, ``response_data`` and the re-send cancel). Outside those cycles its value reaches no register that is later read and no output.
2. ``request`` is a ``clk_axi`` flop, so it toggles only at a rising ``clk_axi`` edge E0. An access starts only after the previous one has been answered, so check and apply are low then, and ``pending`` is high only in the core cycle from E0 to E0+1. Check follows from E0+1 to E0+2 and apply from E0+2 to E0+3. A reset in these cycles clears the handshake, and apply never comes.
3. The design captures ``access_word`` at E0+1. The mutant also captures at E0+2, from ``busy_write ? aw_word : ar_word``.
4. ``busy_write``, ``aw_word`` and ``ar_word`` are ``clk_axi`` flops without asynchronous reset, so they change only at rising ``clk_axi`` edges, and none falls between E0 and E0+2, because ``clk_axi`` rises on every other ``clk`` rise.
5. Both versions therefore hold the same ``access_word`` through check and apply, and by step 1 nothing else sees it.

The argument rests on the 2:1 relation of the clocks. The mutant built into a copy of the RTL passed the eleven runs that passed at the time, ``+test=meeting`` included; the corrected ``+test=unaligned`` was not run on it. It stays listed as a survivor with this argument.

Figures
-------

All twelve runs pass on RTL 0881026 (``make bench``). ``signoff run --only bench,coverage,mutants`` on the committed tree passed all three checks: 16 of 16 bench items, 3 of 3 coverage items and 2 of 2 mutant items, with survivor 90 (``rtl/rdu_regs.sv:219``, ``u_regs.pending`` stuck at 1) the only one left. An earlier run of the same checks on a copy without ``+test=unaligned`` gave lines 100% (487 of 487), branches 99.57% (232 of 233, the uncovered one being the test-mode reset bypass) and 30 of 30 mutants at the bar, 19 of 20 in control logic.
