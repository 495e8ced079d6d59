Martos-RDU integration notes
============================

The ``rdu`` macro is placed as a strip between the packet pipeline to the north and the egress scheduler to the south. The switch carries sixteen copies, one for each 400G port's reduction traffic. The ports and their behaviour are given in the Martos-RDU interface specification, and the structure in the Martos-RDU design plan.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from the routed database.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``rdu.gds`` (the SRAM macros are black boxes, without layout)
   * - abstract
     - ``rdu.lef``
   * - timing
     - ``rdu_slow.lib`` and ``rdu_fast.lib``, each written in a session of its own corner
   * - netlist
     - ``rdu.v``
   * - parasitics
     - ``rdu_slow.spef`` and ``rdu_fast.spef``
   * - constraints
     - ``rdu_func.sdc`` and ``rdu_shift.sdc``
   * - timing reports
     - setup and hold at both corners and in both modes

Pins and edges
--------------

Ingress pins sit on the north edge, with ``in_data[64k+63:64k]`` over column k and the header, valid and ready pins at the middle. Egress pins sit on the south edge in the same order. AXI4-Lite, the clocks, the resets and the scan pins sit on the west edge. Signal pins are on layers up to M7.

Clocks
------

``clk`` (941 ps) and ``clk_axi`` (1882 ps) must come from one origin, with every ``clk_axi`` rise on a ``clk`` rise, because every path between the two domains is timed as synchronous. The skew between the ``clk`` and ``clk_axi`` pins must stay within 20 ps at every corner, and chip timing must check it. The block's constraints spend these 20 ps as extra uncertainty between the two clocks, in setup and in hold, and the block's Liberty view cannot show its internal paths between the clocks to chip timing.

Port timing is budgeted from the mean clock arrival at the block's registers. The budgets are in the design plan, under Port budgets.

Resets and test
---------------

``rst_n`` and ``rst_axi_n`` are asynchronous, active low, and each must be held for its minimum length (8 cycles of ``clk`` and 4 cycles of ``clk_axi``). ``test_mode`` bypasses the reset synchronizers and must be low in functional operation. ``scan_en`` enables shift on the 16 chains, whose inputs and outputs are ``scan_in`` and ``scan_out``. Shift runs at 10 ns on both clocks. ``scan_en`` must change only with the 10 ns test clock and settle a whole test period before the next capture edge, because the flow times its tree of over 11,000 loads across ten core periods. Capture through a ``scan_en`` change at the functional clock is not supported.

Power
-----

The supply pins are the ``VDD`` and ``VSS`` straps on M9. The block's static IR-drop figure is taken with feed points on those straps, so the chip grid's own drop adds to it and must be budgeted by chip integration within the 3% rail allowance. The SRAMs are counted at 2 mW each.
