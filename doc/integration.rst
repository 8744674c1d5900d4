===========================
Maupin-TR integration notes
===========================

``maupin_tr`` is a square hard block of 533.52 um on ASAP7. It contains sixteen
placements of the hardened tile ``tr_tile`` in four rows of four, with tile
``j`` in row ``j/4`` and column ``j mod 4`` counted from the south-west. Rows 1
and 3 are mirrored about the x axis, so rows 0 and 1 face spine A (polarization
X) and rows 2 and 3 face spine B (polarization Y). The input stage is placed in
a west strip, the output stage in an east strip, and the register block, the
AHB-Lite slave and the clock and reset entry in a south strip. Signals route up
to M7, and M8 and M9 carry power only.

The block is not signed off. The tile passed sign-off on its layout of commit
``4319473``. The top layout of the sixth closure run (RTL of ``b3d999a``, flow
of ``7a594f5``) is routed to GDS with no overflow and no router DRC, and
passes every check of sign-off but the static drop: setup and hold in both
modes at every corner, slew, clock-pin slew and port skew, the comparison with
the RTL, the crossing check, DRC, routing and LVS. The views of ``make
handoff`` were last written from it. Release 1.0 is commit ``a4f37a3``, whose
``make signoff`` from a clean checkout rebuilt the layout before it (fifth
run, ``b3d999a``) and gave that layout's figures; the sixth has no release
yet. What the block misses is listed in section Open items. A figure in these
notes is of the tile's layout and the sixth run's unless it names another
run.

Hand-off views
==============

``make handoff`` writes the views of both levels from what ``make tile`` and
``make top`` have built, and rebuilds no stage. The views of the top are
written to ``build/handoff/maupin_tr`` and those of the tile to
``build/handoff/tr_tile``. Each kind of view is written by a stage of its own
with a content stamp, so a second run rewrites only the views whose inputs
changed. A view
that is copied from a level's build is refused when it is older than that
level's routed database.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 42 38

   * - View
     - ``maupin_tr``
     - ``tr_tile``
   * - layout (``.gds``)
     - final layout with the sixteen tiles merged in by the top's GDS stage
     - final layout
   * - netlist (``.v``)
     - for simulation and timing, the tiles as ``tr_tile`` instances, without
       the physical-only cells
     - for simulation and timing, without the physical-only cells
   * - physical netlist (``_physical.v``)
     - every instance with its supply connections, for LVS
     - every instance with its supply connections, for LVS
   * - abstract (``.lef``)
     - written from the routed database, with the bump sites as supply ports
     - the tile's abstract, which the top was built and signed off with
   * - timing model (``_SS.lib``, ``_TT.lib``, ``_FF.lib``)
     - written from the routed database for the ``func`` mode, one corner per
       OpenROAD session
     - the tile's models, which the top was built and signed off with
   * - parasitics (``_SS.spef``, ``_TT.spef``, ``_FF.spef``)
     - the top's nets up to the tile pins
     - the tile's nets
   * - constraints (``_func.sdc``, ``_shift.sdc``)
     - each mode's SDC as OpenROAD resolves it on the extracted layout
     - none

The physical-only cells are the masters that have supply pins alone: the fill,
decap and tap cells. A run of the hand-off scripts of commit ``de50651`` on the
two layouts wrote all 22 views. Its ``maupin_tr.v`` keeps 48,878 standard cells
and the 16 tiles and leaves out 198,363 physical-only cells, and its
``tr_tile.v`` keeps 61,065 cells and leaves out 62,500.

A few of the views differ from what the usual flow writes:

* The timing models are written from a copy of the ``func`` SDC without
  ``set_driving_cell``, because ``write_timing_model`` would otherwise count
  the ports' driver into every arc. Their delay arcs start at the port with an
  ideal transition, so the driver of the surrounding design applies. Each
  corner runs in a session of its own, with the tiles' model of the same
  corner.
* ``write_timing_model`` gives a data input's setup and hold checks as scalars
  at the transition on the pin, so each model is written twice: its setup
  checks come from a session with 150 ps on every data input and its hold
  checks from one with an ideal edge, and every data input carries a
  ``max_transition`` of 150 ps. A design that drives a data input above 150 ps
  is outside the model's setup checks and shows as a slew violation. The
  tile's models are written the same way, and the top keeps every tile data
  pin within 150 ps.
* The models cover the ``func`` mode only. The ``shift`` mode is timed with the
  netlist, the parasitics and the ``shift`` SDC.
* The kit has a single extraction rules file, so each level is extracted once
  and the parasitics are written under each corner's name. The three SPEF
  files of a level are identical.
* The committed SDC of each mode sets the port budgets through sign-off's own
  script, which is no part of the views. The SDC views hold the result, every
  port with its own delay against a register clock pin that stands for the
  mean clock arrival (``-reference_pin``).
* The tile has no SDC view. Timing the tile's netlist inside the top needs only
  the top's SDC.

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at
0.77 V and 0 C.

The target ends with a check that lists every view and its size in
``build/handoff/views.txt`` and fails on a view that is missing, empty or cut
short, the last judged by the marks that its format holds near its start and
its end (``END maupin_tr`` in the abstract, for example). ``make
handoff-check`` runs the check alone. ``make handoff-fault`` runs it on a copy
with one view removed, one emptied and one truncated, and fails unless the
check reports all three.

Pins
====

Every signal pin of ``maupin_tr`` is on the die edge, one shape on one layer.
The north edge has no pin. The ports themselves are described in the Maupin-TR
interface, section Ports.

.. list-table:: Pin placement of ``maupin_tr``
   :header-rows: 1
   :widths: 10 8 10 72

   * - Edge
     - Layer
     - Pins
     - Order, from the south or the west
   * - west
     - M4
     - 769
     - ``smp_data`` bits 0 to 383 (polarization X), ``smp_valid``, then bits
       384 to 767 (polarization Y), spread evenly from 2 um to 531.52 um
   * - east
     - M4
     - 1,088
     - by tile from tile 0, each tile's four ``sym_valid`` bits below its 64
       ``sym_data`` bits, spread evenly from 2 um to 531.52 um
   * - south
     - M5
     - 136
     - the AHB-Lite ports, ``hresetn`` and ``hclk`` from 133.38 um to
       264.76 um, ``clk`` at 266.76 um (the middle), then ``rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` from
       268.76 um to 400.14 um

The tile's window pins are on its west edge (M4) in sample order and its symbol
pins on its east edge (M4) in slot order. Its ``phs_*``, ``cfg_*``, ``ted_*``,
``tile_index``, ``clk``, ``rst_n`` and scan pins are on its north edge (M5),
with ``clk`` at the middle. The tile's port budgets are given in the Maupin-TR
specification, section Tile port budgets.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 14 14 60

   * - Clock
     - ``func`` mode
     - ``shift`` mode
     - Use
   * - ``clk``
     - 941 ps
     - 10 ns
     - compute clock for all logic but the fabric side of the slave
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave

Both modes use 28 ps of setup and 8 ps of hold uncertainty and derate cells and
nets by 5% early and late. The two clocks are asynchronous and need no phase or
frequency relation. The only paths between them are the request and
acknowledge handshake of the register block, which crosses through two-flop
synchronizers, and the compute reset flag that the slave reads through a third.

``clk`` enters at the middle of the south edge. An H-tree of ``BUFx12f``
buffers carries it north to the centre of the die, and from there along the
spines to the sixteen tile clock gates and, through eight group buffers, to the
tap runs of the top's own registers. Delay buffers at each tap bring the mean
clock arrival of the top's registers to that of the tiles' registers. ``hclk``
enters among the AHB-Lite pins through a buffer beside its pin and clocks only
the south strip. The constraints hold every pin of both trees to a slew of
60 ps (``set_max_transition -clock_path``), so the trees carry a repeater every
55 um and each tile's clock gate is an ``ICGx4``.

The timing models give the clock insertion delay from each clock port to the
registers as their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
The figures below are the rising-edge values of the models that ``make
handoff`` wrote from the sixth run's layout, with the pin capacitance of the
clock port.

.. list-table:: Clock insertion delay at the ports, from the timing models
   :header-rows: 1
   :widths: 14 12 22 22 30

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Port capacitance (fF)
   * - ``clk``
     - SS
     - 446.2
     - 841.2
     - 2.37
   * - ``clk``
     - TT
     - 340.5
     - 625.2
     - 2.55
   * - ``clk``
     - FF
     - 280.4
     - 502.0
     - 2.83
   * - ``hclk``
     - SS
     - 82.9
     - 148.2
     - 2.46
   * - ``hclk``
     - TT
     - 64.4
     - 112.6
     - 2.64
   * - ``hclk``
     - FF
     - 54.2
     - 92.8
     - 2.91

The ``clk`` figures count the tiles' registers through the tile's own timing
model, whose clock tree paths (224.9 to 298.1 ps at SS) leave out the slew of
the tile's clock driver. Measured behind a driver and taken midway between
early and late, the tile's registers are clocked 281.4 to 343.8 ps after the
edge at its clock pin at SS (mean 314.9 ps), as the tile's abstract stage of
commit ``1ba2dc7`` records beside its views. Flat timing of both
levels with the SDC's driver on ``clk`` placed every compute register between
696.7 and 853.1 ps at SS (``make signoff`` at commit ``0110e14``, on a layout
with the same cells and wires). In place, behind the top's ``ICGx4`` tile
clock gate, the pin sees 45.5 ps of transition at SS, and with that transition
and no driver the tile's registers are clocked 239.0 to 301.4 ps after the
edge at the pin (mean 272.5 ps). Flat timing of the fifth run's netlists put
the tiles' registers between 722.2 and 801.3 ps at SS and the top's between
764.7 and 860.7 ps, the top's about 50 ps later on average, which is the
difference between the two figures (``runs/top_closure.rst``, sixth closure
run).

Port timing
===========

Every budget counts from the mean clock arrival at the registers of its clock,
as sign-off requires, and not from the clock port. An input budget of 380 ps
therefore lets the data arrive up to 380 ps after the clock edge as the
registers see it on average. Every input, clock ports included, is driven by
``BUFx2_ASAP7_75t_R`` in both modes. The loads are 2 fF on ``smp_*``, 10 fF on
``sym_*`` and 5 fF on every other port.

.. list-table:: Port budgets of ``maupin_tr`` (ps)
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Ports
     - Clock
     - ``func`` (min, max)
     - ``shift`` (min, max)
     - Kind
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - 0, 380
     - 0, 380
     - input delay
   * - ``sym_valid``, ``sym_data``
     - ``clk``
     - 0, 425
     - 0, 425
     - output delay
   * - AHB-Lite inputs, ``hresetn``
     - ``hclk``
     - 0, 1,250
     - 0, 1,250
     - input delay
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``hclk``
     - 0, 1,250
     - 0, 1,250
     - output delay
   * - ``scan_in[0]`` to ``scan_in[16]``
     - ``clk``
     - 0, 100
     - 0, 380
     - input delay
   * - ``scan_out[0]`` to ``scan_out[16]``
     - ``clk``
     - 0, 100
     - 0, 425
     - output delay
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``hclk``
     - 0, 1,250
     - 0, 1,250
     - input and output delay
   * - ``rst_n``
     - ``clk``
     - at most 941 to any register, no hold check
     - 0, 380
     - input delay in ``shift``
   * - ``scan_en``, ``scan_mode``
     -
     - held low
     - held high
     - case analysis

The specification's port limits ask for these budgets in ``func`` mode, with
at least 100 ps on the scan ports, and for at least 380 ps at every input and
425 ps at every output in ``shift`` mode. The compute scan ports carry nothing
while ``scan_en`` is low, so in ``func`` mode they get only 100 ps of the cycle
outside the block. In ``func`` mode ``rst_n`` is an asynchronous input that the
compute side must see within one ``clk`` cycle, and its release goes through
the synchronizer, so it has no input delay.

Resets
======

.. list-table:: Reset lengths and release
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Minimum low time
     - First accepted after release
   * - ``rst_n``
     - 16 ``clk`` cycles with ``clk`` running
     - the block on ``smp_*`` at the fourth rising ``clk`` edge after
       ``rst_n`` rises, and an AHB transfer whose address phase is sampled at
       the fifth or a later rising ``hclk`` edge
   * - ``hresetn``
     - 4 ``hclk`` cycles with both clocks running
     - an AHB transfer in the first cycle after ``hresetn`` rises

``rst_n`` asserts asynchronously and is released through a synchronizer inside
the block. A transfer sampled at the first or second ``hclk`` edge after
``rst_n`` rises gets ERROR, and one at the third or fourth can get either
response. ``hresetn`` must be released on an ``hclk`` edge. No order between
the two resets is required, because a transfer issued while the compute domain
is in reset gets ERROR and changes nothing. ``scan_mode`` must be low in
function mode, because it bypasses the ``rst_n`` synchronizer. What each reset
clears and the outcome of a reset during a transfer are given in the Maupin-TR
specification, section Resets.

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
steps 4 to 6 must be repeated. A reset of ``rst_n`` during a commit can leave
the new band-edge taps with the old rows, so after a reset during
configuration the row writes that were in flight and the commit are repeated.
A reset of ``hresetn`` alone loses nothing.

Coefficients can be changed in service by writing the shadow rows and taps and
then ``COMMIT``. All tiles switch both banks for the same block. In service,
``PHS_SCALE`` is written only while the stream is idle, because a block in
flight may use either value.

Power and bumps
===============

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the top's mesh, 1.6 um
wide and 8 um apart for each supply, the two supplies alternating every 4 um
over the whole die. M8 has straps of the same width and pitch, and via stacks of
at most four cuts a layer join M8 to the tiles' M5 straps, where the tiles'
supply pins are. The top's own rows are fed through straps on M4 and M5. Inside
the tile the grid has followpin rails on M1 and M2 and straps on M4 and M5.

Each supply has its own flip-chip bump array. The two arrays share one lattice
of 25 um, VDD on its even points and VSS on its odd points in both directions,
so each array has a pitch of 50 um and the two are offset by 25 um in both
directions. In the abstract each bump site is a port of class BUMP on M9, made
of its supply's straps under the pad.

.. list-table:: Bump arrays
   :header-rows: 1
   :widths: 12 20 26 14 28

   * - Supply
     - Bumps
     - First bump (x, y, um)
     - Pad (um)
     - Feed points
   * - ``VDD``
     - 121, 11 by 11
     - 16.76, 16.76
     - 16
     - 968
   * - ``VSS``
     - 100, 10 by 10
     - 41.76, 41.76
     - 16
     - 800

Each bump feeds the two M9 straps of its supply under its pad at four points
each, 2 um and 6 um either side of the pad's centre. The feed points are
committed with the sign-off configuration, and the abstract stage fails when a
feed point lies under no pad of its own supply or a pad has none.

Static IR drop
--------------

The static drop limit of 2% of the supply is shared as 1.5% in the top, from
the bumps to the tile pins and the top's cells, and 0.5% inside the tile. The
project's IR check adds the two levels' sign-off drops for each rail and holds
the sum to 2%.

.. list-table:: Static IR drop at 0.7 V
   :header-rows: 1
   :widths: 28 10 22 22 18

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Source
   * - top, bumps to tile pins
     - 1.5%
     - 2.63% (18.4 mV, tile 9)
     - 3.74% (26.1 mV, tile 12)
     - top sign-off of the sixth run's layout (same on ``b3d999a``)
   * - tile, pins to cells
     - 0.5%
     - 0.21% (1.44 mV)
     - 0.20% (1.41 mV)
     - tile sign-off, layout of ``4319473``
   * - both levels
     - 2%
     - 2.83%
     - 3.94%
     - sum of the two rows above

Sign-off's analysis takes the feed points as ideal, ties the 22 M5 pins of a
tile's rail to one node and draws the tile's current (42.26 mA) at the middle
of each pin. The top's drop therefore lies between the M9 feed points and the
middle of the worst tile's M5 pins (``runs/top_closure.rst``, section Static
drop).

.. list-table:: Where the top's drop lies (mV)
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - ``VDD``, tile 9
     - ``VSS``, tile 12
   * - M9, M8 and V8 from the feed points
     - 6.8
     - 7.0
   * - M8-to-M5 via stacks
     - 8.4
     - 6.0
   * - tile M5 pin, from the stack to its middle
     - 3.3
     - 13.2

VSS is worse because its M8 straps pass 3.0 to 5.0 um from the tiles' pin
middles against 0.55 to 0.95 um for VDD, because its 100 bumps each carry 21%
more current than the 121 of VDD, and because each tile gets 308 VSS stacks
against 330.

Power
-----

.. list-table:: Power at TT
   :header-rows: 1
   :widths: 20 40 40

   * - Condition
     - Power
     - Source
   * - full load
     - 511.1 mW, sixteen tiles at 29.6 mW each (473.3 mW) and 37.8 mW in the
       top's own cells
     - sign-off's power check of the sixth run's layout on the top
       testbench's workload run, each tile at its own sign-off figure
   * - idle
     - 10.85 mW, 2.12% of full load against a limit of 15%: 9.27 mW in the
       top's own cells, 1.58 mW in the sixteen tiles, and 8.41 mW of the
       whole in the clock trees of both levels
     - sign-off's power analysis on the idle testbench run at both levels,
       idle power check on the sixth run's layout

The idle testbench run loads the coefficients and runs the loop on traffic,
then holds ``smp_valid`` low and ``smp_data`` at zero for 1,100 ``clk`` cycles
with both clocks running. The idle figure is the average over those cycles.

Scan
====

The block has 18 chains, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 14 46 14 26

   * - Chain
     - Registers
     - Clock
     - Flops
   * - 0 to 15
     - chain ``j`` passes through the chain inside tile ``j``
     - ``clk``
     - 3,870 each
   * - 16
     - registers of the top on ``clk``
     - ``clk``
     - 4,628
   * - 17
     - registers of the top on ``hclk``
     - ``hclk``
     - 81

The tile chain's length is that of the tile's scan shift check, and those of
chains 16 and 17 come from the top's stitching report. In ``shift`` mode both
clocks run at 10 ns, ``scan_en`` holds every clock gate open and selects the
scan input of every flop, and ``scan_mode`` lets ``rst_n`` drive the compute
reset directly. A full load of the chains takes 4,628 shift
cycles, set by chain 16.

The two flip-flops of the ``rst_n`` synchronizer are not scan flops, because
ASAP7 has no scan flip-flop with an asynchronous reset. The six flops of the
three synchronizers between the clocks are scan flops held out of the chains,
with their scan input tied to their own data input. No chain ends on a
synchronizer's first stage. ``scan_out`` is tied low in the RTL, and the chains
exist only in the netlist after the flow has stitched them.

Open items
==========

The top layout of the sixth closure run misses the following, each recorded
in sign-off's pending list or in the project's own checks:

* Static IR drop in the top of 2.63% on VDD and 3.74% on VSS against 1.5%, and
  2.83% and 3.94% for both levels against 2%.
* In flat timing of both levels, setup -36.8 ps at SS in ``func`` mode from
  spine B's write data into tile 15, whose register is clocked 155.4 ps
  before the spine's, hold -2.4 ps at FF in ``func`` mode on an input port's
  path and down to -16.3 ps at FF in ``shift`` mode.
* Clock skew across both levels of 138.4 ps at SS against 100 ps (91.9 ps at
  TT and 65.0 ps at FF pass), the top's registers about 50 ps after the
  tiles' on average, and clock-tree slew up to 78.6 ps at SS inside tile 0
  against the constraints' 60 ps. The flow now measures the tile's register
  arrival as the top drives it; the top built on it (seventh closure run)
  has the same sign-off verdict, flat setup -21.8 ps and skew 125.7 ps at
  SS, and its views are not yet the hand-off's.
* Size of about 1.03 million cells against the requirements' 412,000, because
  the band-edge detector's products cost about 32,000 cells a tile (Maupin-TR
  specification, section Floorplan and budgets).
* One top-level mutant survives sign-off's mutant check, the tile
  clock-enable countdown made one cycle longer. It changes power only, and no
  port shows it; the project's clock-enable test checks the gate enables
  against the specification's windows and fails on it.
