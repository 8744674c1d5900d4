==============================
Tile placement against 941 ps
==============================

Four placed runs of ``tr_tile`` decided the present flow and RTL. Each went
through ``make tile-place`` (synthesis, floorplan at 58%, pins, grid, global
placement with timing, repair_design, repair_timing with SLVT allowed,
detailed placement) and was read at SS from
``build/tr_tile/reports/3_2_place_setup_SS.rpt``.

The first run, at 32 phases with RVT first, ended at -377.9 ps. Its worst path
ran from ``index_t1`` through the phase adder into ``u_phase_adder.carry[3]``
over a chain of fourteen MAJx2 cells, so the final adders of the multi-operand
sums had been built as ripple carries. Synthesis then got carry-save trees with
Sklansky prefix adders, and PHASES went to 16, which gave -261.9 ps. Mapping LVT
first (flops, clock gates and most logic LVT, RVT for area, SLVT by repair) moved
the same RTL to -215.7 ps. The phase adder was then rewritten as one carry-save
sum per interval, with ``2^24 - theta`` summed in parallel, and left the list of
worst paths.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cells placed
     - SLVT
     - Worst endpoint
   * - RVT first, 32 phases
     - -377.9
     - -376.9
     - 73,939
     - 0%
     - ``u_phase_adder.carry[3]``
   * - RVT first, 16 phases, prefix adders
     - -261.9
     - -126.9
     - 68,671
     - 6.6%
     - ``u_band_edge_ted.g_interval[1].upper_imag[9]``
   * - LVT first
     - -215.7
     - -77.8
     - 67,860
     - 7.4%
     - ``u_band_edge_ted.g_interval[1].upper_imag[9]``
   * - phase adder as one sum
     - -208.5
     - -55.7
     - 66,672
     - 6.6%
     - ``u_band_edge_ted.rotated_imag[56]``

The last run reads, on its worst path::

   Startpoint: u_band_edge_ted.g_interval[*].error_* (T3)
   Endpoint: u_band_edge_ted.rotated_imag[56]_reg (T4)
                               -208.5   slack (VIOLATED)

The paths now left are the band-edge detector's stages (T2 sums of four 8 by 6
products, T3 two 10 by 10 products and an add, T4 two 12 by 8 products and an
add, all at -190 to -210 ps) and the interpolator's sum and round at T6
(-200 ps). Unplaced, with ideal wires, the same stages are 180 to 290 ps short,
so the placement adds little and the cause is the logic depth of a multiply
and an add in one cycle as Yosys builds it: the ``booth`` pass gives every
product its own final adder ahead of ``arith_tree``, so a sum of products never
becomes one tree. The tile stays 160 ps from the target of -47 ps. It is open,
with the next fixes being partial products written as one carry-save sum per
output and a pipeline that moves work from T2 to T5 within the port timing.

Hold at FF is positive with ideal clocks. No clock tree, routing or
parasitics were run, and the picture ``tr_tile_placed.png`` colours the
registers of each unit (phase adder orange, slot map yellow, coefficient bank
blue, interpolators green, detector red, sample select purple).
