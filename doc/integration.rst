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

The block is not signed off. Release 1.5 is the fourteenth closure run,
which ``make signoff`` signed off in a clean checkout of ``14195a1`` (RTL of
``8ec0e3f``); its tile is the twelfth run's (release 1.3), and its top is the
thirteenth run's (release 1.4) with a tile port ECO on its routed database,
which brought ``rst_n`` within its budget. The tile passes sign-off. The top
is routed to GDS with no overflow and no router DRC, and passes every check of
sign-off but the static drop: setup and hold in both modes at every corner,
slew, clock-pin slew and port skew, the comparison with the RTL, the
crossing check, DRC, routing and LVS. Flat timing of both levels and the clock
skew and the clock tree slew across both levels pass; the static drop and
the tile port budgets miss. The views of ``make handoff`` were written from these layouts in the
same checkout. What the block misses is listed in section Open items. A
figure in these notes is of the fourteenth run's layouts (release 1.5) unless
it names another run.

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
decap and tap cells. ``make handoff`` at commit ``14195a1`` on the fourteenth
run's layouts wrote all 22 views. Its ``maupin_tr.v`` keeps
47,253 standard cells and the 16 tiles and leaves out 200,071 physical-only
cells, and its ``tr_tile.v`` keeps 61,402 cells and leaves out 62,370.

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

``clk`` enters at the middle of the south edge through a ``BUFx12`` entry
buffer beside its pin, and an H-tree of ``BUFx12f`` buffers carries it north to the centre of the die, and from there along the
spines to the sixteen tile clock gates and, through eight group buffers, to the
tap runs of the top's own registers. Delay buffers at each tap bring the mean
clock arrival of the top's registers to that of the tiles' registers. ``hclk``
enters among the AHB-Lite pins through a ``BUFx12`` entry buffer beside its
pin and clocks only
the south strip. The constraints hold every pin of both trees to a slew of
60 ps (``set_max_transition -clock_path``), so the trees carry a repeater every
55 um and each tile's clock gate is an ``ICGx4``.

Flat timing of both levels (the project's own check on the final netlists and
extracted parasitics, with the SDC's driver on the clock ports) places the
registers' clock arrivals, midway between early and late, as follows:

.. list-table:: Clock arrival at the registers from the clock ports, flat timing
   :header-rows: 1
   :widths: 12 10 18 18 42

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Registers
   * - ``clk``
     - SS
     - 791.3
     - 879.0
     - 66,542; earliest in tile 12, latest ``u_spine_a.sum[3]_reg``
   * - ``clk``
     - TT
     - 595.7
     - 650.0
     - the same registers
   * - ``clk``
     - FF
     - 480.0
     - 533.0
     - earliest in the clock enables, latest in tile 5
   * - ``hclk``
     - SS
     - 132.6
     - 193.4
     - 85, in the south strip
   * - ``hclk``
     - TT
     - 97.2
     - 141.6
     - the same registers
   * - ``hclk``
     - FF
     - 77.6
     - 112.9
     - the same registers

The timing models give the clock insertion from each clock port to the
registers as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
``write_timing_model`` gave ``clk`` arcs that disagree with the arrivals (in
the eighth run's views at FF the latest rising path, 311.8 ps, lay below the
earliest, 444.1 ps), for a reason not found, so from commit ``7882097`` the
hand-off writes those arcs from the arrivals: the earliest and latest arrival
over the top's register clock pins and over each tile's clock pin plus the
tile view's own clock tree path, counted from the clock's edge. In the
fourteenth run's views they read, rising:

.. list-table:: Clock tree path arcs of the ``maupin_tr`` timing models (ps)
   :header-rows: 1
   :widths: 12 22 22 22

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 719.1 to 905.2
     - 545.1 to 672.1
     - 435.6 to 540.2
   * - ``hclk``
     - 90.0 to 169.6
     - 70.0 to 128.3
     - 58.7 to 105.1

They are not flat timing's figures: the models leave out the port driver
and take each tile's insertion from the tile view's own arcs. At SS the
earliest ``clk`` arc lies 72.2 ps below flat timing's earliest register and
the latest 26.2 ps above its latest. Flat timing's figure is the mean of the
early and late arrivals, with the port's ``BUFx2`` driver; the arc is the
early arrival alone, without the driver. A probe of an earlier layout (the
tenth closure run's, with the same tree) split the gap at SS into the driver
(22.7 ps to the clock entry buffer's input), the early derate of the top's
tree (31.6 ps) and that of the tile's tree (16.4 ps between the tile view's
``min_clock_tree_path`` and its registers' least mean arrival): 70.7 ps in
all. For the clock's latency at the registers, use the flat figures above.
The port capacitance of ``clk`` is 1.30, 1.39 and 1.53 fF at SS, TT and FF,
and that of ``hclk`` 1.39, 1.48 and 1.62 fF; each clock pin drives a
``BUFx12`` entry buffer beside it.

Inside a tile, the registers are clocked 301.1 to 344.7 ps after the edge at
its clock pin at SS (mean 321.8 ps; 196.0 ps at FF) with 46 ps of transition
at the pin, as the tile's abstract stage records beside its views. The pin
drives only the tile's ``BUFx12`` clock entry buffer beside it; the top's
``ICGx4`` tile clock gate drives it at 11.9 ps at SS.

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
outside the block. In ``func`` mode ``rst_n`` is an asynchronous input that must reach the
synchronizer within one ``clk`` cycle, and its release goes through the
synchronizer, so it has no input delay.

Resets
======

.. list-table:: Reset lengths and release
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Minimum low time
     - First accepted after release
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles, whichever is longer, with both
       clocks running
     - the block on ``smp_*`` at the fifth rising ``clk`` edge after
       ``rst_n`` rises, and an AHB transfer whose address phase is sampled at
       the fifth or a later rising ``hclk`` edge
   * - ``hresetn``
     - 4 ``hclk`` cycles and 4 ``clk`` cycles, whichever is longer, with both
       clocks running
     - an AHB transfer in the first cycle after ``hresetn`` rises

``rst_n`` asserts asynchronously and is released through a synchronizer inside
the block. A transfer sampled at the first, second or third ``hclk`` edge after
``rst_n`` rises gets ERROR, and one at the fourth can get either response.
These counts hold at the nominal periods. At other periods a transfer sampled
at the first or second rising ``hclk`` edge after the rise, or within 3 ``clk``
cycles and 1 ``hclk`` cycle of it, gets ERROR, and one sampled later than 4
``clk`` cycles and 3 ``hclk`` cycles after it is performed. ``hresetn`` must be released on an ``hclk`` edge. No order between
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
   ``PHASES`` can be read from ``INFO`` bits 6:0. ``BE_TAP[q]`` =
   round(127 exp(-j pi ``W_NOM`` (q - 1))), ``W_NOM`` as a fraction of 2^24,
   which puts the lock point at the symbol centre.
#. Write 1 to ``COMMIT``.
#. Write ``W_NOM``, ``W_MIN``, ``W_MAX`` and ``PHS_SCALE``, and
   ``LOCK_THRESH`` if the reset value does not suit. ``LOCK_THRESH`` is about
   half the locked ``lock_level`` at a sample rms of 11 LSB per part with
   those taps, and ``lock_level`` scales with the square of the sample
   amplitude. ``PHS_SCALE`` is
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
     - 2.65% (18.6 mV, tile 9)
     - 3.77% (26.4 mV, tile 12)
     - top sign-off of the fourteenth run's layout (release 1.5)
   * - tile, pins to cells
     - 0.5%
     - 0.24% (1.69 mV)
     - 0.26% (1.81 mV)
     - tile sign-off, twelfth run's layout (the tile of release 1.5)
   * - both levels
     - 2%
     - 2.89%
     - 4.03%
     - sum of the two rows above

Sign-off's analysis takes the feed points as ideal, ties the 22 M5 pins of a
tile's rail to one node and draws the tile's current at the middle of each
pin. The top's drop therefore lies between the M9 feed points and the middle
of the worst tile's M5 pins. The split below was read on the sixth run's
layout, with the same grid and 42.26 mA a tile (``runs/top_closure.rst``,
section Static drop).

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
     - 516.95 mW, sixteen tiles at 29.85 mW each (477.6 mW) and 39.3 mW in
       the top's own cells
     - sign-off's power check of the fourteenth run's layout on the top
       testbench's workload run (release 1.5), each tile at its own
       sign-off figure
   * - idle
     - 10.63 mW, 2.06% of full load against a limit of 15%: 8.83 mW in the
       top's own cells, 1.80 mW in the sixteen tiles, and 7.96 mW of the
       whole in the clock trees of both levels
     - sign-off's power analysis on the idle testbench run at both levels,
       idle power check on the fourteenth run's layout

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
     - 4,618
   * - 17
     - registers of the top on ``hclk``
     - ``hclk``
     - 81

The tile chain's length is that of the tile's scan shift check, and those of
chains 16 and 17 come from the top's stitching report. In ``shift`` mode both
clocks run at 10 ns, ``scan_en`` holds every clock gate open and selects the
scan input of every flop, and ``scan_mode`` lets ``rst_n`` drive the compute
reset directly. A full load of the chains takes 4,618 shift
cycles, set by chain 16.

The two flip-flops of the ``rst_n`` synchronizer are not scan flops, because
ASAP7 has no scan flip-flop with an asynchronous reset. The six flops of the
three synchronizers between the clocks are scan flops held out of the chains,
with their scan input tied to their own data input. No chain ends on a
synchronizer's first stage. ``scan_out`` is tied low in the RTL, and the chains
exist only in the netlist after the flow has stitched them.

Open items
==========

The layouts of the fourteenth closure run (release 1.5) miss the following,
each recorded in sign-off's pending list or in the project's own checks:

* Static IR drop in the top of 2.65% on VDD and 3.77% on VSS against 1.5%, and
  2.89% and 4.03% for both levels against 2%. Three grids were tried; what
  limits it is the M6 and M7 room over the tiles.
* The top delivers the tile's broadcast inputs up to 235 ps after the tile's
  input budget, takes up to 277 ps more than its output budget, needs
  ``sym_data`` held up to 60.6 ps after the reference against the 0 ps
  minimum, and lets inputs arrive up to 9.7 ps before that minimum at FF
  (Maupin-TR specification, section Tile port budgets; ``rst_n`` is within
  its budget); flat timing of both levels meets every path across the
  boundary.
* Size of about 1.03 million cells against the requirements' 412,000, because
  the band-edge detector's products cost about 32,000 cells a tile (Maupin-TR
  specification, section Floorplan and budgets).
* One top-level mutant survives sign-off's mutant check, the tile
  clock-enable countdown frozen (``remaining - 4'd1`` made
  ``remaining - 4'd0``). It changes power only, and no
  port shows it; the project's clock-enable test checks the gate enables
  against the specification's windows and fails on it.
