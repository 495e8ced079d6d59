Run p15: the base rebuilt, its ECO stage routed pass by pass, and the stage's hold figure against sign-off's
===========================================================================================================

Run p15 is the base flow rebuilt in the build folder of run p14, whose stages up to the clock tree were stamped with the same content keys, so it started at the route stage. ``make eco`` was started at 08:12 UTC on 2026-12-27 at commit e7dcf6c. Once its route stage was stamped (12:22), it was stopped and started again at commit ab785a2, so that the final stage, the stream-out and the ECO stage ran the ECO flow of commit 8ac2c62 (the route stage's inputs are the same at both commits). The ECO stage was still in its detailed route when this record was written, so run p15 has no ECO database, and ECO 1 (trial e6) did not run.

Base flow
---------

Global route took 17 min 42 s. The detailed route took 3 h 52 min at 8 threads (23.1 GB peak) and left 18,353, 2,563, 1,775, 52, 5, 4, 4 and 0 violations in its eight passes, which took 43, 59, 50, 29, 15, 2, 2 and 23 minutes. The first four counts are run p14's, whose route ran on the same machine beside other work and took 58 and 80 minutes for its first two passes. The final stage read +5.99 ps of setup and -1.80 ps of hold, the figures of run p13's routed database. ``make hold-buffers`` on the final database counts 3,921 hold buffers (490 at the SRAM write pins, 1,533 behind the ingress ports, 331 on scan shift, 1,567 others), run p13's 3,933 less the 12 of its ECO stage.

The clock trim made the same 79 swaps to SLVT as in run p13, in six rounds, and left the balanced registers 29.5 ps apart at SS and 23.0 ps at FF at its own extraction, with 14 registers past its aims.

The ECO stage's hold figure against sign-off's
----------------------------------------------

The stage writes the layout that it judges, the routed database with the trim's swaps, as ``7_eco_routed.odb`` before it reads any parasitics. ``signoff run --only slack`` ran on a copy of it, with a configuration that is ``signoff/rdu.toml`` with that copy as its database (in the build folder, not committed). On that one database:

.. list-table::
   :header-rows: 1

   * - figure
     - the ECO stage (its log)
     - sign-off, ``slack`` check
   * - worst setup
     - +5.99 ps (``eco: routed``), 6.0 ps (``eco: worst setup 6.0 ps, worst hold -1.8 ps, 0 slew and 0 load misses``)
     - +5.987 ps at SS, ``u_regs.access_word[0]`` to ``u_regs.response_data[1]``
   * - worst hold
     - -1.80 ps (both lines)
     - -1.796 ps at FF, ``u_column_0.g_entry[4].value[59]`` to the scan input of ``u_regs.access_data[21]``, the only endpoint that misses
   * - worst hold from ``in_data``
     - +6.38 ps with the false path taken off, none with it on (replayed, see below)
     - +5.2 ps at FF, ``in_data[196]`` to ``u_column_3.data_c1[4]``

The stage's log gives only the worst slack of all paths, so the ``in_data`` figures come from a session that replays the stage's reads on the same copy: the constraints and the trim session's extraction (``7_trim.spef``) twice, as the stage reads them, then ``flow/pre_global_route.tcl``, ``margins_remove`` and a placement estimate with the extraction read again, as ahead of the stage's decision. It read the worst hold from ``in_data`` three times, each time ``in_data[196]`` to ``u_column_3.data_c1[4]``: +6.38 ps where the stage reports the routed layout, no path at all after ``flow/pre_global_route.tcl`` set its false path (what the stage judged and repaired before the mend), and +6.38 ps again once the stage takes the false path off. The replay script was run from the build folder and is not committed.

So the stage's worst setup and hold now agree with sign-off's to 0.01 ps, and it judges the ingress paths, which it did not before. On the ingress paths it still reads 1.2 ps more hold than sign-off. The cause is the reference pin of the ingress input delays. The constraints take it from ``at_mean_arrival clk``, which picks the register nearest the mean arrival at every loaded corner. Sign-off loads one corner at a time and picks ``u_column_4.g_entry[1].value[49]`` at FF and ``u_result.c5_parent[3]`` at SS (its ``effective.sdc`` for each corner), while the stage loads both corners and picks one register for both: a session that reads the constraints as the stage does picked ``u_column_3.resend_data[0]`` and ``u_result.queue_length[7][0]`` at its two reads. That difference is open.

The ECO stage's route pass by pass
----------------------------------

The stage's repair resized 6 cells and added 74 hold buffers (``eco: 80 cells new, resized or moved, 0 removed``), where run p13's added 12: the repair aims 5 ps past the 5 ps hold target and now counts the ingress paths, which lie near +6 ps. With the base's 3,921, that is 3,995 hold buffers against the job's 4,000, which leaves ECO 1's own hold repair 5 buffers. This count was not measured on a database, since the stage had not finished.

169 nets were touched (``eco: wires of 0 nets taken off, 169 nets touched``). None of them had a wire left when the stage came to take the wires off, so the repair's own edits had already removed them. The route's first pass (rip-up mode 3, only the nets without wires) took 38 minutes, about the time of the base route's first pass (43 minutes), although it routed only those nets, and it left 1,674 violations::

    eco: route pass 1 (nets without wires) leaves 1674 violations

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     18      0      2      0      3      0
    EOL                  0      6      0      9      0      4      0      1      0      0
    Metal Spacing      479    848      0     16      0      0      0      0      0      0
    Recheck              0     13      0      4      0      0      0      2      0      2
    Short                0     54      1     75      0     22      0      1      1      8
    eolKeepOut           0     27      0     54      0     21      0      3      0      0

Most of them are metal spacing on M1 and M2, where the 74 new buffers and the 6 resized cells meet wires that were routed for the old placement. Where the markers lie and which nets they name was not read. The second pass (rip-up mode 0, only nets at a marker) stood at 10% after 4 minutes, so it also works through the whole block, at about 40 minutes a pass. The stage was in that pass when this record was written, so its later counts, its time, its ``after the eco`` figures and its hold figure against sign-off's on the ECO's own database are not known. Each pass costs about as much as a full pass of the router on this block. So the route pass by pass is quicker than the full route (3 h 52 min) only if it ends in about five passes. The stage gives it up for the full route only after 40 passes.

Other checks
------------

- Sign-off's ``crossings`` check, run alone (``--only crossings``) on the synthesized netlist of the patched RTL (ORFS's ``do-1_synth`` of the ``eco1`` variant, in a scratch folder, with a configuration that is ``signoff/rdu_eco1.toml`` without its ``[frozen]`` table), passed 6 of 6 items: no unclocked register and no unlisted crossing in either mode, 2 crossings of scheme ``reset`` in the functional mode and 4,093 of scheme ``other`` in shift. It notes that it takes ``clk`` and ``clk_axi`` as related and leaves their paths to timing. So it shows that the reset pins reach only the synchronizers' first stages, and the paths from each synchronized reset into the other domain are timed as paths between the two clocks. It does not judge the ECO's final netlist, which does not exist yet.
- CI (``.ci/run`` in a fresh clone under ``env -i`` with an empty HOME) passed at commit 8ac2c62 with 5 passed and 0 failed.
- The shared route procedure (``flow/step_route.tcl``) and the stage's fallback were tried on the flow's stock ``gcd`` block: 9 buffers and inverters sized up and one buffer added, 19 nets touched, 9 and then 0 violations pass by pass, and the fallback's full route after it in the same session also ended with 0 violations.

Not run
-------

- The ECO stage did not finish, so release 1.3's database is not rebuilt, and ECO 1 (``make eco1``, trial e6), sign-off of ``rdu`` and ``rdu_eco1``, the ``except`` list and the hand-off did not run.
- The ECO stage's route pass by pass has no end result on the block yet. Its first two passes each worked through the whole block, at about 40 minutes a pass on this machine.
