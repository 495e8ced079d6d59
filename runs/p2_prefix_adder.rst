p2: prefix lane adder
=====================

The lane adders and the three 16-bit sequence calculations use the Sklansky prefix adder ``rdu_adder``, which keeps its own hierarchy through ABC so that it is mapped for delay (RTL and flow at 232e243, built in a scratch folder with ``make place BUILD=...``). Synthesis gave 40,411 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p2
   * - WNS at detailed placement
     - -113.1 ps between registers
     - -9.2 ps
   * - TNS
     - -18,224 ps
     - -20.7 ps
   * - SRAM read to write data
     - -113.1 ps
     - met

The worst path of p2 ran from ``u_decode.c2_forward`` into a tracker event counter (-9.2 ps). The register-to-register paths were then within 1% of the period at placement, without setup repair.
