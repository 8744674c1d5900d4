=============================
First placement of the top
=============================

``make top-place`` at commit ``cd8371e`` synthesized the top with the tile as a
black box (21,893 cells, 3,687 flops, 95 clock gates), placed the sixteen tile
abstracts from the tile's placed database in four rows of four with rows 1 and
3 mirrored, and placed the top's own cells in the strips and spines. The tile
abstract is 112.6 um a side, not the planned 79 um, so the die is 503.3 um
instead of about 370 um. The channels are 10 um with soft blockages, so that
only repair buffers enter them. Early sign-off on the placed database is
PARTIAL with lock, placement and taps, constrained, exceptions and sdc passing.

An earlier attempt stopped in the floorplan (FLW-0014): the tile's LEF and
Liberty had one pin per bit with escaped names and no bus, so the top's bus
connections found 300 of 309 tile pins missing. Synthesis had also flattened
all sixteen tiles (970,000 cells, 17 minutes), because ``read_slang`` renames
every instance's module and ``blackbox tr_tile`` matched nothing. Both were fixed
in ``flow/synth.tcl``: the black boxes are named to ``read_slang`` and the
ports keep their buses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 503.3 um square
   * - cells placed (own logic)
     - 37,287, about 15,400 of them repair buffers
   * - row use of the strips and spines
     - 15.1% of 33,191 um2
   * - setup WNS / TNS at SS
     - -1,053.7 ps / -149.4 ns
   * - hold WNS at FF
     - +10.2 ps
   * - SLVT
     - 0%

The worst paths, from ``build/maupin_tr/reports/3_2_place_setup_SS.rpt``::

   -1053.7  u_spine_b.sum[39]_reg -> u_loop_hub.dd_imag[23]_reg
   -1038.4  u_spine_b.sum[39]_reg -> u_loop_hub.dd_real[24]_reg
    -985.9  u_loop_hub.dd_imag[24]_reg -> u_loop_hub.rotate_cos[1]_reg

The hub updates ``dd`` from the spine sums (the alignment shift and
saturation, two 12 by 12 products and the leaky average) and derives the
sector and its rotation from ``dd`` in single cycles, and spine B sits about
250 um from the hub. These are RTL faults: the hub needs its alignment inputs
registered at the hub and the sector search split over two cycles, which moves
the loop timing that the specification fixes and needs the model and the top
testbench to follow. It is listed as open in the design review. The other
paths (the sample fan-out, window registers to tile pins, the tile clock
enables, scan ports) lie between -20 and -200 ps. The picture
``maupin_tr_placed.png`` shows the channels shaded, the tiles blank and the
hub spread along spine A.
