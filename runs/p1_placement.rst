p1: first placement of the full design
======================================

The first complete RTL (29fc62e) was synthesized at ``CHILDREN`` = 32 to 44,308 cells with 11,689 flops, then floorplanned, scan-swapped and placed in the 324.0 x 64.8 um strip.

The flow's own report gave a worst slack of -298.9 ps::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: axi_arready (output port clocked by clk_axi)
    -1035.00  799.00   output external delay
              -298.92   slack (VIOLATED)

That path runs from ``test_mode``, through the reset bypass, to an AXI ready output. ``test_mode`` is held by case analysis in both sign-off modes, so the path exists only in the flow SDC, which leaves it free. Its input delay was set on ``clk``, which gave a 1035 ps AXI budget one core period. The flow SDC now times ``scan_en`` and ``test_mode`` from ``clk_axi``.

Between registers the worst slack was -113.1 ps, on all 512 SRAM write-data pins::

    u_column_0.u_sram.u_macro/rdata_out[0] (fakeregfile_128x64)   239.8
    ... 24 cells of operand select and add ...
    u_column_0.u_sram.u_macro/wdata_in[30]                        976.1
    data required time                                            863.0
    slack (VIOLATED)                                             -113.1

The read data arrives 240 ps into the cycle (218 ps with the 10% derate), and the 32-bit add came out as a ripple carry chain of about 20 levels, which ABC restructured only in part. The lane adder was rewritten as a Sklansky prefix adder kept as its own module through mapping, which run p2 measures.
