Run p18: make signoff of commit 8d4b9bb in a fresh clone
=========================================================

Run p18 is the release run of main at commit 8d4b9bb: a fresh clone with an empty build folder and the lock folder beside it, ``make eco`` from 02:36 to 05:42 UTC on 2026-12-28, then ``make signoff SIGNOFF_FLAGS=--record`` from 05:42 to 07:05 UTC. ``make eco`` was stopped (SIGSTOP) for 34 minutes in its detailed route, from 03:09 to 03:43, so that attempt i's route trial on the same machine had the memory, and then went on. Every stage ran at 8 threads. The commits after 8d4b9bb change only run records.

What it gave
------------

The base and its ECO stage came out as in run p16: the ECO stage's ``6_final.v`` and ``6_final.def`` are byte for byte those of run p16's build folder. ECO 1's ``6_final.v`` and ``6_final.def`` are byte for byte those of run p17 attempt i, which had been made by hand from attempt g's database with the recipe's commands, so ``make eco1`` gives attempt i from committed files. ECO 1's stage took 3,580 s from the patch to the stream-out, the trim included, while the base's sign-off ran beside it.

::

    SIGNOFF PASS rdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL rdu_eco1 (not signed off): 27 passed; failed: slack, goals; not applicable: antenna, rebuilt, levels, faults, record
        fail setup/func/SS: -0.000242 ns (at least 0), u_regs.access_word[3]$_DFFE_PP_/QN to u_regs.response_data[15]$_DFFE_PP_/D; 1 of 24354 endpoints miss, by 0.000242 ns in all
        fail nets_rerouted: 7042 (at most 3000)
        fail setup_slack_func_SS_ns: -0.000242 (at least 0.015)

The project's own checks, on the base and on ECO 1:

.. list-table::
   :header-rows: 1

   * - check
     - base (ECO stage database)
     - ECO 1
   * - scan shift simulation
     - SCAN SHIFT PASS, 16 chains, longest 776 stages
     - SCAN SHIFT PASS, 16 chains, longest 808 stages
   * - four-state simulation
     - XCHECK PASS
     - XCHECK PASS
   * - SLVT share
     - 2.27%
     - 2.60%
   * - floorplan and scan targets
     - FAIL, utilization 54.2% after routing (at most 54%)
     - FAIL, utilization 54.4% after routing (at most 54%)

``make signoff`` therefore ended with status 2. The hand-off views were written from ECO 1's database as part of it.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 1
     - target
   * - setup at SS
     - +22.1 ps
     - -0.24 ps (1 endpoint)
     - at least +15 ps
   * - hold at FF
     - +9.1 ps
     - +6.8 ps
     - at least +5 ps
   * - power at TT
     - 86.88 mW
     - 86.94 mW
     - at most 87.5 mW
   * - cell area
     - 8,577 um2
     - 8,627 um2
     -
   * - rerouted nets
     - none
     - 7,042
     - at most 3,000

``--record`` wrote the figures of both levels to ``runs/signoff.csv``, which now has rows for ``rdu_eco1``, so sign-off's record check compares later runs of the ECO with this one. With it committed (0bc345e), ``signoff run signoff/rdu_eco1.toml`` on attempt i's database in the build folder gave ``SIGNOFF FAIL rdu_eco1 (not signed off): 28 passed; failed: slack, goals``, the record check passing.

What was not run
----------------

- ``make handoff-compare`` did not run in the clone. It ran on attempt i's views in the build folder, which hold the same database, and passed.
- Nothing in this run repairs the items that fail: the setup path and the rerouted nets of ECO 1, and the utilization of both levels, stand in ``signoff/pending``.
