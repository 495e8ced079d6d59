Martos-RDU integration notes
============================

The ``rdu`` macro is placed as a strip between the packet pipeline to the north and the egress scheduler to the south. The switch carries sixteen copies, one for each 400G port's reduction traffic. The ports and their behaviour are specified in the Martos-RDU interface specification, and the structure in the Martos-RDU design plan. The measured figures in these notes come from run p21, release 1.4, which is the database that ``make handoff`` takes, where a figure names no other run, and the figures under Measured figures are generated from that run's reports. Release 1.4 passes sign-off, and its utilization after routing (54.1%) is over the block's 54%.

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
     - ``rdu_slow.lib`` and ``rdu_fast.lib`` (late), ``rdu_slow_early.lib`` and ``rdu_fast_early.lib`` (early), each corner written in a session of its own
   * - netlist
     - ``rdu.v``
   * - parasitics
     - ``rdu_slow.spef`` and ``rdu_fast.spef``
   * - constraints
     - ``rdu_flow.sdc``, ``rdu_func.sdc`` and ``rdu_shift.sdc``
   * - timing reports
     - setup and hold at both corners and in both modes

The GDS contains no layout for the eight SRAMs. The platform ships no GDS for ``fakeregfile_128x64``, so each SRAM is a black box in the block's layout, and chip DRC and LVS must treat it as one.

Timing views
~~~~~~~~~~~~

Each corner has two Liberty views of the cell ``rdu``. The late view (library ``rdu_slow`` or ``rdu_fast``) holds the latest clock-to-output of every output, and the early view (``rdu_slow_early`` or ``rdu_fast_early``) the earliest. Both hold the same setup and hold constraints and the same clock pins. Chip timing reads the late view for max and the early view for min, in the session of that corner:

.. code-block:: tcl

   read_liberty -max rdu_fast.lib
   read_liberty -min rdu_fast_early.lib

One view cannot serve both checks, because the earliest clock-to-output lies well below the latest at every timed output. The latest path of ``out_data`` starts at the FIFO head pointer and passes the output multiplexer, while the earliest starts at a FIFO entry. The ready and valid outputs are latest from the reset synchronizer that gates them. The gaps below were measured on run p11's database, one corner a session, without derates, drive or port load.

.. list-table:: Earliest clock-to-output below the latest, same transition, ps, run p11
   :header-rows: 1

   * - outputs
     - SS
     - FF
   * - ``out_data[511:0]``
     - 125.0 to 328.6
     - 65.7 to 188.1
   * - ``out_header`` (36 timed bits)
     - 196.5 to 275.1
     - 106.3 to 158.7
   * - ``out_valid``
     - 179.8 to 190.5
     - 122.4 to 133.8
   * - ``in_ready``
     - 51.4 to 60.2
     - 46.4 to 51.4
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - 92.3 to 158.2
     - 47.0 to 88.3
   * - ``axi_rdata[31:0]``, ``axi_rresp[1]``, ``axi_bresp[1]``
     - 12.1 to 14.4
     - 5.6 to 6.6
   * - ``scan_out[15:0]``
     - 11.6 to 27.1
     - 5.4 to 15.0

The other 30 outputs (``axi_bresp[0]``, ``axi_rresp[0]``, ``out_header[9:4]`` and ``out_header[63:42]``) are constant and have no arc in any view.

The views see ideal edges at the pins, where sign-off drives every input with ``BUFx4_ASAP7_75t_L`` and loads every port with 6 fF, so chip timing must take the slew of its own clock and data drivers into account. The setup and hold constraints carry sign-off's on-chip variation derates (0.95 early and 1.05 late, as in ``rdu_func.sdc``), because the data and clock delays inside the block that make them up cannot be derated from outside. In run p11 the derates add 17.3 to 37.8 ps to a constraint at SS and 10.7 to 21.4 ps at FF. The clock-to-output arcs carry no derate, and chip timing must apply sign-off's derates to them in each corner's session:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 0.95 [get_lib_cells rdu_*/rdu]
   set_timing_derate -cell_delay -late 1.05 [get_lib_cells rdu_*/rdu]

These commands override a chip-wide derate for the block's cell. A ``-cell_check`` derate must not reach the block's cell, since it would derate the constraints a second time. The clock pins carry the block's insertion delay as minimum and maximum clock tree paths, which OpenSTA takes out of the clock-to-output arcs while the chip's clocks are ideal, so the boundary must be timed with propagated clocks.

The hand-off builds the views from OpenROAD's ``write_timing_model``, which gives the cell, its pins, the constraints and the clock pins. That command sets the derates aside and writes only the latest clock-to-output. It also indexes its output tables by the driver's whole load, the net inside the block included, while chip timing looks them up at the load outside the pin. In the same session the hand-off therefore times the block again. Each constraint is formed with and without the derates, and the difference is added to the model's figure after the figure without derates has been checked against it. The latest and earliest clock-to-output of every output are measured at each load of the output tables. The output slews are the model's, from the latest path. The views of release 1.1 were written by ``write_timing_model`` alone, so they have no early figures and no derate in the constraints, and at the 6 fF of the constraints their clock-to-output lies up to 23.8 ps below the block's own at SS (``out_header[38]``) and 12.2 ps at FF (``out_header[14]``).

Hand-off comparison
~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` checks the views against each other and against the database. The netlist, the LEF, the four Liberty views and the database must have the same 1,306 signal ports with the same directions. Every LEF pin must be on its planned edge, layer and span, both supply nets on M9 alone and supply pins in the Liberty views, and the obstructions must cover every layer that the block uses (M1 to M9). The two views of a corner must hold the same constraints.

The timing figures are compared with the block's own timing under the views' conditions, which are the same database, parasitics, libraries and ``rdu_func.sdc`` without ``set_driving_cell``. Setup is taken from the late view and hold from the early view at ``in_data[0]``, ``in_valid``, ``out_ready`` and ``axi_wdata[0]``. The latest and earliest clock-to-output are compared at every output, from the late and the early view with the derates above applied, at the 6 fF of the constraints. The tolerance is 3 ps, below the smallest gap between the earliest and latest clock-to-output (5.4 ps at FF) and below the derates' share of any constraint (at least 10.7 ps). The same figures under ``rdu_func.sdc`` itself are reported beside them, and they differ from the views by the effect of the drive's slew.

On the views that the hand-off wrote from run p21's routed database, the comparison passes:

.. list-table:: Hand-off comparison, views written from run p21's database
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup and hold at the four inputs, block against view
     - within 0.05 ps
     - within 0.05 ps
   * - latest clock-to-output at the 605 timed outputs, block against view
     - within 0.03 ps
     - within 0.04 ps
   * - earliest clock-to-output at the 605 timed outputs, block against view
     - within 0.03 ps
     - within 0.04 ps
   * - clock-to-output at ``in_ready``, ``out_data[0]`` and ``axi_rdata[0]`` under ``rdu_func.sdc``, above the view
     - 16.1 to 33.7 ps
     - 7.5 to 13.9 ps
   * - setup and hold at the four inputs under ``rdu_func.sdc``, against the view
     - -12.6 to +18.6 ps
     - -4.6 to +6.3 ps

On views written from run p11's database, a copy of the early FF view in which the earliest clock-to-output of ``out_data[0]`` and ``out_data[300]`` was moved 10 ps later fails the comparison at both outputs, 9.5 ps apart after the derate.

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

Revision 2 samples both edges of each reset pin in its synchronizer. A domain then enters reset at the second or third edge of its clock after the pin falls, no output moves between clock edges because a reset pin moved, and the minimum lengths are 10 cycles of ``clk`` and 6 cycles of ``clk_axi``. Each clock must run while its reset pin is low, at power-up too, and the neighbours must ignore the ports until the third edge of a reset that begins at power-up.

The exact outcome of an access that meets a reset is given in the Martos-RDU interface specification, sections Resets and Revision 2.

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
