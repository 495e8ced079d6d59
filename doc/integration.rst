Martos-RDU integration notes
============================

The ``rdu`` macro is placed as a strip between the packet pipeline to the north and the egress scheduler to the south. The switch carries sixteen copies, one for each 400G port's reduction traffic. The ports and their behaviour are specified in the Martos-RDU interface specification, and the structure in the Martos-RDU design plan. The measured figures in these notes come from run p11, release 1.1, which is signed off, and the figures under Measured figures are generated from that run's reports.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macro
     - ``rdu``, class BLOCK, origin at the lower left corner
   * - die
     - 324.0 x 64.8 um (20,995.2 um2), aspect ratio 5:1
   * - core
     - 321.84 x 62.64 um, 1.08 um inside each edge, 232 rows of 0.27 um
   * - data columns
     - eight of 32.805 um, columns 0 to 3 from x = 1.08 um to 132.30 um, columns 4 to 7 from x = 191.70 um to 322.92 um
   * - control band
     - x = 132.30 um to 191.70 um, at the middle of the strip
   * - SRAMs
     - eight ``fakeregfile_128x64`` in one row across the middle, one at the east end of each column

Pin map
-------

Every signal pin is placed on the edge of the die, on the layer that the flow's pin placement uses for that edge. The block has no pin on the east edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position
   * - north
     - M5
     - ``in_data[511:0]``
     - ``in_data[64k+63:64k]`` over column k, in bit order
   * - north
     - M5
     - ``in_header[63:0]``, ``in_valid``, ``in_ready``
     - in the control band
   * - south
     - M5
     - ``out_data[511:0]``
     - ``out_data[64k+63:64k]`` under column k, in bit order
   * - south
     - M5
     - ``out_header[63:0]``, ``out_valid``, ``out_ready``
     - in the control band
   * - west
     - M4
     - ``axi_*``, ``clk``, ``clk_axi``, ``rst_n``, ``rst_axi_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - y = 1.4 um to 64.0 um
   * - top
     - M9
     - ``VDD``, ``VSS``
     - vertical straps from y = 1.07 um to 63.73 um, the two nets alternating, 1.6 um wide at a pitch of 10.8 um for each net

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - layer
     - keep-out
   * - M1 to M9
     - the whole outline is an obstruction in the LEF, so chip routing passes around the block and reaches the pins from outside the edge
   * - placement
     - the whole outline, since the block fills its core with its own cells, taps and fillers
   * - implant layers
     - the LEF also obstructs the LVT and SLVT implant layers over the outline

The chip grid joins the block on the M9 straps only.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from the routed database.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``rdu.gds``
   * - abstract
     - ``rdu.lef``
   * - timing
     - ``rdu_slow.lib`` and ``rdu_fast.lib``, each written in a session of its own corner
   * - netlist
     - ``rdu.v``
   * - parasitics
     - ``rdu_slow.spef`` and ``rdu_fast.spef``
   * - constraints
     - ``rdu_flow.sdc``, ``rdu_func.sdc`` and ``rdu_shift.sdc``
   * - timing reports
     - setup and hold at both corners and in both modes

The GDS contains no layout for the eight SRAMs. The platform ships no GDS for ``fakeregfile_128x64``, so each SRAM is a black box in the block's layout, and chip DRC and LVS must treat it as one.

The Liberty views are written without the 5% on-chip variation derates of the constraints and with ideal edges at the pins, where sign-off drives every input with ``BUFx4_ASAP7_75t_L`` and loads every port with 6 fF. Chip timing must therefore apply its own derates to the block's arcs and take the slew of its own clock and data drivers into account. The clock-to-output figures are maximum delays, and the views have no separate minimum.

``make handoff-compare`` checks the views against each other and against the database. On the views of run p11 it passes. The netlist, the LEF, both Liberty views and the database have the same 1,306 signal ports with the same directions, every LEF pin is on its planned edge, layer and span, both supply nets are on M9 alone and are supply pins in the Liberty views, and the obstructions cover every layer that the block uses (M1 to M9). At ``in_data[0]``, ``in_valid``, ``in_ready``, ``out_data[0]``, ``out_ready``, ``axi_wdata[0]`` and ``axi_rdata[0]`` the setup, hold and clock-to-output figures of both Liberty views agree with the block's own timing under the same conditions within 1.8 ps. Under the sign-off conditions the block's own figures are 7.5 to 74.1 ps above the Liberty figures at SS and 13.6 to 37.0 ps above them at FF, for the reasons above.

Clocks
------

``clk`` (941 ps) and ``clk_axi`` (1882 ps) must come from one origin, with every ``clk_axi`` rise on a ``clk`` rise, because every path between the two domains is timed as synchronous. The skew between the two pins must stay within the limit given under Measured figures, at every corner, and chip timing must check it, because the block's Liberty views cannot show its internal paths between the clocks to chip timing.

Port timing is budgeted from the mean clock arrival at the block's registers. The budgets, the insertion delay of each clock and the hold requirement at the inputs are given under Measured figures.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. Both resets may be asserted and released in any order and at any time, and each must be held for at least its minimum length. Every ready and valid output of a domain is low from the first edge of its reset until the reset has been released.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - a reset of this domain alone
   * - ``rst_n`` (active low)
     - ``clk``
     - 8 cycles of ``clk``
     - clears the tree table, the slots, the re-send queue, the output FIFO, the sticky flags and the counters. ``in_ready`` and ``out_valid`` are low, and a result that was leaving is cut off. AXI accesses to core registers complete with SLVERR, and ``STATUS`` bit 0 reads zero until the core is out of reset, which it shows within 4 cycles of ``clk_axi`` after the release.
   * - ``rst_axi_n`` (active low)
     - ``clk_axi``
     - 4 cycles of ``clk_axi``
     - clears the AXI4-Lite slave. Its ready and valid outputs are low, and a pending response is lost. The core keeps its configuration and its traffic.

The exact outcome of an access that meets a reset is given in the Martos-RDU interface specification, section Resets.

Test
----

.. list-table::
   :header-rows: 1

   * - pin
     - functional operation
     - scan shift
   * - ``test_mode``
     - low
     - high, which bypasses the reset synchronizers, so the resets act from the pins and must be held inactive
   * - ``scan_en``
     - low
     - high, which selects the scan input of every flop and enables every clock gate
   * - ``clk``, ``clk_axi``
     - 941 ps and 1882 ps
     - 10 ns each
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - unused
     - the 16 chains, which never cross between the two clocks

Sign-off times two modes, functional (both pins low) and shift (both pins high), and holds ``scan_en`` and ``test_mode`` constant in each. ``scan_en`` changes only between shift and capture. The flow times it like any other input, from the mean arrival of ``clk_axi`` to the next ``clk`` edge, so a change at one test clock edge has settled well before the next. A capture cycle with ``test_mode`` high and ``scan_en`` low is not a separately timed mode. The chains and their lengths are given under Measured figures.

Power
-----

The supply pins are the ``VDD`` and ``VSS`` straps on M9. The block's static IR-drop figure is taken with ideal supplies on those straps, so the drop in the chip grid adds to it and must be budgeted by chip integration within the 3% allowance of each rail. The SRAMs are counted at their Liberty power plus 2 mW each, which makes the block's power and IR drop estimates.

Measured figures
----------------

.. include:: integration_figures.rst
