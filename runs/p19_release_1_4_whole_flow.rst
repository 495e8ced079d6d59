Run p19: release 1.4 laid out again by the whole flow
=====================================================

Run p19 lays out release 1.4 (interface revision 2 and the reset mend) from synthesis, with the base's stages and ECO stage run on the patched copy (``make eco1``, commit 00ab08d), in ``build/rdu_eco1``. ECO 1 on release 1.3's routed database had missed its setup target and its limit of 3,000 rerouted nets (run p17), so the patch is no longer applied to that database. The run began in an empty build folder on a new machine, slower than run p16's (Xeon at 2.0 GHz), beside a rebuild of the base (``make eco``, commit 578cf93's base inputs, unchanged since f2fcb35).

Try 1: a chain lost at the second stitching
-------------------------------------------

The first try stopped in the clock tree stage, at the stitching of the chains by leaf::

    scan: scan_in[14] gets scan_in_14_port_buffer
    scan: 9 scan ports buffered after stitching
    Error: cts.tcl, 90 scan: chain 14 reaches 0 flops from scan_in[14] instead of 778

On the copy's placement, repair had put a long-wire buffer (``wire8719``, BUFx12) between chain 14's port buffer and its first flop. The second stitching kept that flop first. ``scan_connect`` took the flop's scan input off its old net and swept that net before it joined the new one: the sweep removed ``wire8719``, found the port buffer's output without a load and removed the port buffer and its net as well, and the scan input was then connected to the destroyed net. The base's placement has no buffer there, so the base's chains never met the case. ``eco/flow.patch`` now has ``scan_connect`` join the new net first and sweep the old one after, and the second try stitched all 16 chains (chain 14: 778 flops). The base's own script is unchanged.

Try 2 and the thread count
--------------------------

On this machine the base's detailed route took 53 min 56 s for its first pass at 8 threads (18,353 violations, the count of runs p15 and p16), 1.25 times run p15's 43 minutes, so an 8-thread route of each layout would take about four and a half hours at run p15's pass times. The base's rebuild was therefore stopped in its detailed route at 17:09 UTC, and ECO 1's copy now routes at 14 threads (``ROUTE_CORES``, commit 00ab08d), in its route stage and its ECO stage. Every stage still runs at a fixed thread count. The copy's synthesis and floorplan (from the first try), placement and clock tree (from the second, commit 578cf93), all at 8 threads, were kept, because their stage keys are the same at commit 00ab08d, and its route stage started again from the global route at 17:10 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - base (8 threads)
     - ECO 1's copy
   * - scan flops
     - 11,738, with 4 DFFASRHQNx1 stages kept
     - 11,770, with 4 DFFHQNx1 stages kept
   * - hold cells of the tree stage (others at 14 ps, ingress at 6 ps)
     - 3,391 and 1,344
     - 1,712 and 1,006
   * - global route: worst setup and hold at the flow's estimate
     - +24.02 and +6.10 ps
     - +22.30 and +6.01 ps (14 threads)
   * - hold cells of the global route stage
     - 2 and 10
     - 2 and 220

Detailed route at 14 threads
----------------------------

The copy's global route ended with no overflow. Its detailed route started at about 17:27 UTC and, pass by pass, left:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ECO 1's copy (14 threads)
     - 18,024
     - 2,521
     - 1,732
     - 55
     - 12
     - 12
     - 0
     -
   * - base, runs p15 and p16 (8 threads)
     - 18,353
     - 2,563
     - 1,775
     - 52
     - 5
     - 4
     - 4
     - 0

It ended with no violation after seven passes, in 2 h 42 min at 14 threads with a 24.2 GB peak. The passes took 26 min 27 s, 37 min 0 s (CI ran beside it), 27 min 33 s, 19 min 10 s, 15 min 6 s, 7 min 43 s and 28 min 59 s. The base's first pass took 53 min 56 s at 8 threads on this machine.

What was not run
----------------

The route stage ended at about 20:15 UTC, and the final stage was running when this record was written. Its ECO stage, sign-off, the project's own checks, the hand-off views and the record in ``runs/signoff.csv`` were not run before this record was written, so release 1.4 has no sign-off figures from this run. The base was not rebuilt past its global route on this machine.
