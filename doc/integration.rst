===========================
Maupin-TR integration notes
===========================

``maupin_tr`` is a square hard block on ASAP7. It contains sixteen placements
of the hardened tile ``tr_tile`` in four rows of four, with tile ``j`` in row
``j/4`` and column ``j mod 4`` counted from the south-west. Rows 1 and 3 are
mirrored about the x axis, so rows 0 and 1 face spine A (polarization X) and
rows 2 and 3 face spine B (polarization Y). The input stage is placed in a west
strip, the output stage in an east strip, and the register block, the AHB-Lite
slave and the clock and reset entry in a south strip.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 16 16 56

   * - Clock
     - Function mode
     - Shift mode
     - Use
   * - ``clk``
     - 941 ps
     - 10 ns
     - compute clock for all logic but the fabric side of the slave
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave

The two clocks are asynchronous and need no phase or frequency relation. The
only path between them is the request and acknowledge handshake of the register
block, which crosses through two-flop synchronizers. The tile clocks are gated
inside the block, in the spine beside each tile.

Resets
======

``rst_n`` must be held low for at least 16 ``clk`` cycles with ``clk`` running.
It asserts asynchronously and is released through a synchronizer inside the
block. ``hresetn`` must be held low for at least 4 ``hclk`` cycles with both
clocks running, and must be released on an ``hclk`` edge. No order between the
two resets is required, because a transfer issued while the compute domain is
in reset gets ERROR and changes nothing.

After ``rst_n`` rises, the first block is taken at the fourth rising ``clk``
edge and the first AHB transfer can be issued at the fifth rising ``hclk``
edge. Earlier transfers can get ERROR. After ``hresetn`` rises, a transfer can
be issued in the first cycle. ``scan_mode`` must be low in function mode,
because it bypasses the ``rst_n`` synchronizer.

Programming
===========

The coefficient banks have no reset, so after power-up they must be loaded
before the symbols mean anything. Only word writes are accepted. The sequence
is:

#. Release both resets and wait for the first accepted transfer.
#. Write ``COEF[0]`` to ``COEF[PHASES-1]`` and ``BE_TAP[0]`` to ``BE_TAP[3]``.
   ``PHASES`` can be read from ``INFO`` bits 6:0.
#. Write 1 to ``COMMIT``.
#. Write ``W_NOM``, ``W_MIN``, ``W_MAX`` and ``PHS_SCALE``, and
   ``LOCK_THRESH`` if the reset value does not suit. ``PHS_SCALE`` is
   ``PHASES`` times ``2^33 / W_NOM``, rounded to the nearest integer like its
   reset value.
#. Write ``CTRL`` with ``LOOP_EN`` set and the chosen ``KP`` and ``KI``. The
   integrator starts from ``W_NOM``.
#. Poll ``STATUS.LOCKED``.

Samples can flow during the whole sequence. A reset of ``rst_n`` alone keeps
the coefficient banks but returns the RW registers to their reset values, so
steps 4 to 6 must be repeated. A reset of ``hresetn`` alone loses nothing.

Coefficients can be changed in service by writing the shadow rows and taps and
then ``COMMIT``. All tiles switch both banks for the same block.

Hand-off views
==============

The hand-off views of ``maupin_tr`` are built under ``build/maupin_tr/`` by
``make handoff``. The block is not yet routed, so the target does not exist
yet. The views will be:

* layout (GDS)
* abstract (LEF)
* timing model (Liberty), one per corner
* gate-level netlist
* parasitics (SPEF)
* constraints (SDC), one per mode, ``func`` and ``shift``

Port timing
===========

The block is constrained with the port budgets below in the ``func`` mode. The
input and output delays are relative to the clock of each interface (``clk``
for ``smp_*`` and ``sym_*``, ``hclk`` for ``ahb_*``). Every port is driven by
``BUFx2_ASAP7_75t_R``.

.. list-table:: Port budgets of ``maupin_tr`` (ns)
   :header-rows: 1
   :widths: 20 22 22 16

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
     - Load (fF)
   * - ``smp_*``
     - 0, 0.38
     -
     - 2
   * - ``sym_*``
     -
     - 0, 0.425
     - 10
   * - ``ahb_*``
     - 0, 1.25
     - 0, 1.25
     - 5
   * - others
     -
     -
     - 5

Inside the block the tile ports have the budgets below, set against the mean
clock arrival at the tile registers. Every tile input except ``rst_n`` and
``scan_en`` lands in a register, and every tile output leaves one.

.. list-table:: Port budgets of ``tr_tile`` (ps, ``clk`` = 941)
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Input delay (max)
     - Output delay (max)
     - Path outside the tile
   * - ``win_*``, ``phs_*``, ``tile_index``, ``cfg_*``
     - 450
     -
     - transport and broadcast registers within one channel of the pin
   * - ``rst_n``
     - 300
     -
     - synchronous reset to the control registers of the tile
   * - ``sym_*``
     -
     - 500
     - repeated wire to the east strip, up to 300 um
   * - ``ted_*``
     -
     - 500
     - eight-input adder in the spine

The tile window pins are on its west edge (M4) in sample order and the symbol
pins on its east edge (M4) in slot order. The ``phs_*``, ``cfg_*``, ``ted_*``,
``tile_index``, ``clk``, ``rst_n`` and scan pins are on its north edge (M5),
with ``clk`` at the middle. Plain channels between tiles are 10 um wide against
a limit of 12 um and hold only wires, repeaters and clock buffers.

Power and bumps
===============

Signals route up to M7, and M8 and M9 carry power only. The top mesh on M8 and
M9 reaches the M5 straps of the tiles through via stacks and the standard-cell
rows of the top through straps on M4 and M5. Inside the tile the grid has
followpin rails on M1 and M2 and straps on M4 and M5, with the supply pins on
the M5 straps.

Each supply has its own flip-chip bump array at 50 um pitch. The two arrays are
offset by 25 um in both directions, and each bump feeds the M9 straps at points
spread over its 16 um pad. The static drop limit is 2% of the supply, with
0.5% inside the tile and 1.5% in the top.

Scan
====

The block has 18 chains, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 15 pass through tiles 0 to 15, chain 16 through the top registers
on ``clk`` and chain 17 through the top registers on ``hclk``. In shift mode
both clocks run at 10 ns, ``scan_en`` holds all clock gates open and
``scan_mode`` lets ``rst_n`` drive the compute reset directly. The two
flip-flops of the ``rst_n`` synchronizer are not on any chain, because ASAP7
has no scan flip-flop with an asynchronous reset.
