=====================================
First synthesis and the phase count
=====================================

The tile and the top were synthesized at full size with ``flow/synth.tcl``
(Yosys, carry-save trees with Sklansky adders, ABC mapped at 941 ps to the SS
Liberty, RVT first with LVT), and the counts below are read from
``build/tr_tile/reports/synth_units.rpt`` and
``build/maupin_tr/reports/synth_units.rpt``. Cells include the flip-flops and
the inverter that ABC leaves on the QN output of a flop that drives a flop.

Tile
====

.. list-table:: ``tr_tile``, cells and flops per unit
   :header-rows: 1

   * - Unit
     - Cells, PHASES 32
     - Flops, PHASES 32
     - Cells, PHASES 16
     - Flops, PHASES 16
   * - band-edge detector (``u_band_edge_ted``)
     - 32,581
     - 641
     - 32,301
     - 641
   * - coefficient register file (``u_coef_bank``)
     - 10,644
     - 2,176
     - 5,165
     - 1,152
   * - interpolator, each of four
     - 2,328
     - 130
     - 2,328
     - 130
   * - slot map and row index (``u_slot_map``)
     - 3,170
     - 25
     - 3,147
     - 21
   * - phase adder (``u_phase_adder``)
     - 2,951
     - 72
     - 2,951
     - 72
   * - sample window and select (``u_sample_select``)
     - 1,035
     - 360
     - 1,035
     - 360
   * - tile's own registers
     - 608
     - 298
     - 608
     - 298
   * - total
     - 60,302
     - 4,092
     - 54,519
     - 3,064

The plan expected about 25,000 cells a tile. The detector alone is 32,300
cells: its 96 real products (64 of 8 by 6 bits, 16 of 10 by 10 and 16 of 12
by 8) cost about 330 cells each on ASAP7 with their adder trees, several times
what the plan's figure implies. The phase count is the one size setting that
the specification leaves open, so it was set to the lowest value allowed, 16.
The model's loop study then moves the EVM of the interpolated symbols by 0.1 to
0.2 points (13.1% to 13.3% at 1.15 samples per symbol, 11.5% to 11.6% at 1.2),
because the missing matched filter dominates it. The tile stays about twice the
plan's size, which is within the sign-off bar of 1.5 times the planned 50,000
cells of the tile's limits. At 16 tiles and the top's own logic the block comes
to about 894,000 synthesized cells, against the requirements' estimate of about
412,000 placed cells. This difference is open.

Top
===

.. list-table:: ``maupin_tr`` own logic, tiles as black boxes
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - loop hub
     - 11,714
     - 314
   * - input stage
     - 3,849
     - 1,682
   * - output stage
     - 2,311
     - 1,088
   * - spines A and B, each
     - 1,327
     - 153
   * - register block
     - 1,057
     - 199
   * - AHB-Lite slave
     - 213
     - 85
   * - clock enables, reset synchronizer, synchronizers
     - 63
     - 15
   * - total
     - 21,864
     - 3,687

The synthesis merges equal registers of the sample transport (504 window flops
shared between neighbouring tiles) and the sixteen copies of the tile clock
enable. The hub is larger than planned because of the polarization alignment
(its products, the sector search and the rotation) and the lock level.
