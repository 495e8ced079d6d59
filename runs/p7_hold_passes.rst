p7: one pass of hold repair is not enough
=========================================

Run p7 was the first run with the changes drawn from the p6 measurements (flow 5855613): setup and hold margins of 30 and 15 ps, the flow's fanout limit of 24 with slew and load margins, the clock gates' groups balanced after the tree, the scan ports buffered at stitching, and ``scan_en`` timed in one core period. It was stopped in global route, because the hold repair did not reach its margin.

Placement, tree and balancing
-----------------------------

Design repair at placement split 402 nets with 2,070 buffers, and all 32 scan ports got their buffers at stitching. The design area was 10,009 um2 at placement (50%). After the tree, the balancing added 225 BUFx4 buffers in two rounds::

    balance: as built, 169 groups, means 331.0 to 405.8 ps at slow, free tree 369.5 ps
    balance: round 0, 134 buffers on 121 groups, 23.7 ps each, 169 groups, means 380.8 to 407.5 ps at slow, free tree 394.2 ps
    balance: round 1, 91 buffers on 91 groups, 23.9 ps each, 169 groups, means 394.0 to 418.0 ps at slow, free tree 394.2 ps
    cts: clk at slow, mean 404.7 ps, 383.6 to 424.0 ps over 11642 registers
    cts: clk at fast, mean 249.2 ps, 234.2 to 264.8 ps over 11642 registers

With placement estimates, the register spread fell from 76.8 to 40.4 ps at SS and from 43.9 to 30.6 ps at FF.

Hold repair
-----------

Setup repair after the tree reached its margin (worst +30.0 ps). Hold repair then found 11,186 endpoints under the 15 ps margin and stopped after one pass with 3,820 buffers, at -25.5 ps and 7,830 ps of TNS::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3820 hold buffers.

The worst endpoints were scan inputs of the tracker and the ingress registers of the columns, whose clock gates sit at the end of long wires in the tree to the gates. Those groups are balanced at SS and come out up to 55 ps later than the free tree at FF, where the wire's share of the delay is larger. The pass at global route took the worst endpoint from -24.5 to -5.3 ps and was still working through 4,613 endpoints, at about 80 a minute, when the run was stopped. The cause was the single pass, not the margin: each pass gives an endpoint one or two buffers, and a further pass picks up where it left off.

Fix
---

Run p8 repeats the hold pass after the tree and at global route (``flow/post_global_route.tcl``) until a pass adds no cell.
