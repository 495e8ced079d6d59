p3: synthesis settings and the tree start path
==============================================

The flow moved to ``ABC_AREA = 1`` with ``SYNTH_ARGS = -noabc`` and an empty adder map, which read best at placement among the mappings tried: -1.3 ns of TNS, against -19 ns with ``ABC_AREA`` alone and -18.2 ns with the stock settings. The outline was derived again from the synthesized area (6,390 um2 of cells, 852 um2 of scan growth, a 12% allowance for the tree and repair, 94 um2 of taps and 2,247 um2 of macros, over 52%), which gave the 324.0 x 64.8 um die and a core of 321.84 x 62.64 um.

Synthesis gave 44,953 cells with 11,691 flops and 168 clock gates. After placement there were 46,126 standard cells and 3,212 taps and end caps, with a cell area of 7,412 um2, a utilization of 48.4% and no SLVT cell.

Detailed placement left -30.1 ps of WNS and -2,415 ps of TNS over 223 endpoints, 218 of them slot tags::

    u_regs.access_word[3]
    ... about 10 levels of register select ...
    u_tracker.u_start_back (16-bit adder, about 9 levels)
    ... buffer tree of fanout 15 to 22 into 32 slots ...
    u_tracker.g_slot[*].tag

The loads are small (22 fF at most), so the path is logic depth. The tree start tags are now prepared one cycle ahead, in the check cycle of the register access, and loaded in the apply cycle (0881026). The SRAM read path had +195 ps and the write data +199 ps, and ``out_ready`` to the credit counter +33 ps. ``signoff run --early`` on this database ended SIGNOFF PARTIAL with no failing item.
