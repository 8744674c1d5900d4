=====================================
Top closure: clock, routes and the ECO
=====================================

The starting point is the top of commit ``1f1ffab`` (RTL of ``e6187ca``, flow
of ``0df2541``) as sign-off judged it whole: setup -114.2 ps at SS in the loop
hub, hold -32.6 ps at FF on scan inputs, 116 slew pins, port skew 76.0 ps and
IR 2.63%/3.74%. The analyses below read that layout (``6_final.odb`` with its
extracted ``6_final.spef``) and the clock-tree stage's database beside it, with
OpenROAD sessions of four threads at SS.

Loop hub setup
==============

The worst path runs from ``u_loop_hub.rotate_cos[1]_reg`` to
``u_loop_hub.imag_cosine[30]_reg``. Its data path is 24 cells deep and takes
857.6 ps, almost all of it cell delay: no wire on it adds more than 10 ps. The
launch clock arrives at 903.7 ps and the capture clock at 733.5 ps (early, with
the derate), so the path loses 170 ps to skew and 38.3 ps comes back as
reconvergence pessimism. Without the skew it would meet the 941 ps period with
about 17 ps to spare. Neither a placement bound (wire delay is small) nor an RTL
change (the cell delay fits) addresses it: the cause is the clock, below.

The launch register sits on tap 33, whose 284 registers arrived between 850.2
and 912.3 ps (late, SS), and the capture register on tap 4, whose registers
arrived between 845.6 and 852.3 ps.

Clock: estimated against routed tap runs
========================================

The clock-tree stage matches each tap's mean register arrival to the tiles'
registers on placement-estimated wires. On the routed and extracted layout the
tap means missed that match by -41.7 to +45.1 ps: taps with long runs and few
delay buffers came late (tap 14, 500 um from the root: +44.8 ps; tap 37:
+45.1 ps) and taps with many delay buffers early (tap 30: -41.7 ps). The
estimate itself was close on each wire (the H-tree's trunk within 5%, tap 14's
run 7% slow at its end), so the spread comes from the runs' unequal lengths
and detours, not from a wrong resistance per micron. Within taps, the leaf
trees spread the registers by up to 67 ps (tap 1) and 62 ps (tap 33), where
gated branches below register-bank gate copies are not balanced against the
ungated ones.

.. list-table:: Register clock arrival at SS, late, by tap (ps)
   :header-rows: 1

   * - Tap
     - Registers
     - Estimated mean
     - Routed mean
     - Routed spread
   * - 30
     - 39
     - 825.2
     - 783.5
     - 781.0 to 785.2
   * - 15
     - 396
     - 834.2
     - 802.5
     - 796.5 to 808.8
   * - 4
     - 621
     - 840.1
     - 849.4
     - 830.6 to 863.2
   * - 33
     - 284
     - 829.4
     - 867.2
     - 850.2 to 912.3
   * - 14
     - 100
     - 814.5
     - 859.4
     - 857.5 to 861.1

Over all top registers the late arrival ran from 746.9 to 912.3 ps against an
estimated 768.7 to 864.3 ps.

Fix: the tap delays are balanced again after the clock-tree stage, twice, with
the same rule (the number of delay buffers at each tap that brings its
registers' mean nearest the tiles' registers at both corners, the buffer's
delay measured on the tree's own delay buffers): on the global route's
parasitics, before timing repair, and in the ECO stage on the extracted
wires. The H-tree and the leaf trees' upper levels are routed on M6 and M7
and estimated there (M6: 11.9 ohm/um, against 19.3 on M5), which cut the
tile clock pins' insertion delay at the clock-tree stage from 460.7 to
433.5 ps at SS.

Static drop
===========

Sign-off's ir check of the ``1f1ffab`` layout gives 18.42 mV (2.63%) on VDD at
``g_tile[9].u_tile`` and 26.18 mV (3.74%) on VSS at ``g_tile[12].u_tile``. Its
solver ties the 22 M5 pins of a tile's rail to one node and draws the tile's
whole current (42.26 mA) at the middle of each pin, 58.455 um above the tile's
lower edge, and its feed points are ideal on the M9 straps. The drop along the
worst tile's path, read from its voltage and current files with its
resistances:

.. list-table:: Where the top's drop lies (mV)
   :header-rows: 1

   * - Part
     - VDD, tile 9
     - VSS, tile 12
   * - bump to M9
     - 0
     - 0
   * - M9, M8 and V8 from the feed points
     - 6.8
     - 7.0
   * - M8-to-M5 stacks (four cuts a layer, 7.05 ohm)
     - 8.4
     - 6.0
   * - tile M5 pin, stack to its middle
     - 3.3
     - 13.2
   * - total
     - 18.4
     - 26.2

VSS is worse for three reasons. Its M8 straps pass 3.0 to 5.0 um from the
pins' middle in every tile row, while the VDD straps pass 0.55 to 0.95 um from
it, so VSS current runs 3.06 um of 3.9 ohm/um M5 against 0.57 um. VSS has 100
bumps against 121 for VDD, whose lattice takes the outer rows and columns, so
each VSS bump carries 21% more current. A tile gets 308 VSS stacks against 330.

Grid variants were measured with OpenROAD's analyze_power_grid set up with
sign-off's powers, layer resistances and feed points; the present grid rebuilt
by ``flow/top/pdn.tcl`` gave sign-off's own figures in that setup (2.63% and
3.74%).

.. list-table:: Grid variants in the reproduction of sign-off's analysis
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
   * - present grid
     - 2.63%
     - 3.74%
   * - M8 pitch 5.288 um (1/26 of the tile rows' step, a strap of each rail 1.32 um from every pin middle) and stacks of up to eight cuts
     - 2.35%
     - 2.46%
   * - and an M6 pair on each tile's pin middle tied to M8 by M7 straps every 10.8 um
     - 1.65%
     - 1.76%
   * - and M9 at 2.0 um, M7 straps every 7.2 um
     - 1.37%
     - 1.45%

The last variant meets the top's 1.5% but is not in the flow. A run of the
kit's DRC deck on a 22 um window over tile 9's pin middle flagged every cut of
its new 49-cut V6 arrays under the 0.544 um M7 straps (V6.M7.AUX.2, 196
markers, a class that stock blocks do not show), its M7 straps take about 19%
of the M7 tracks over the tiles, and its taller stack pads at the tighter M8
pitch block about 29% of the M6 tracks there (11% today), where the long nets
and the clock trees now route. The grid stays as it was for this run, and the
variant waits on a V6 array that the deck accepts. The model's single point
of current at each pin's middle also weighs on the figure: a tile abstract
with each M5 pin cut into shorter rectangles would let the current spread, and
has not been tried.

Flow: repair before detailed routing, and an ECO that keeps the routes
=====================================================================

GRT-0228. The first full-size run had stopped the incremental reroute after
timing repair at global route with an edge usage of 65,535 against a limit of
3,300, an unsigned counter taken below zero. A trial on the clock-tree
database of ``1f1ffab`` repeated that repair (slew repair, setup repair with
pin swaps, two hold passes) with the incremental reroute around it; see the
table below for how far it got. In the flow, setup repair at global route
now runs without pin swaps (``-skip_pin_swap``), since a swap changes a net's
pins without moving a cell, and the detailed router had already failed on
guides left short of swapped pins (DRT-0218) in an earlier ECO trial.

EST-0104. Balancing the tap delays on the global route's parasitics, ahead of
timing repair, stopped the resizer three times with EST-0104 (inconsistent
parasitics state): cells and nets created and destroyed through odb leave the
estimator's set of invalid nets non-empty, and neither a new
``estimate_parasitics -global_routing`` with a full incremental reroute between
the edit and the repair, nor leaving the supply connections of the new buffers
to the end of the stage, cleared it. The resizer's own buffer commands
(``insert_buffer``, ``remove_buffers``) were not tried. The global route stage therefore repairs
on the clock-tree stage's balance, and the taps are balanced once, in the ECO
stage, where the parasitics come from the extraction and the resizer does not
object.

The ECO stage (``5_3_eco``) now runs four OpenROAD sessions: extraction of the
routed database (``flow/top/extract.tcl``), the ECO itself
(``flow/top/eco.tcl``), extraction of its result, and a report at SS, TT and
FF (``flow/top/eco_report.tcl``). Extraction has a session of its own because
it drops the detailed router's patches from the database in memory. The ECO
reads the extracted parasitics, starts the incremental global route, balances
the taps, repairs slew, setup (no pin swaps) and hold, locks every cell that
kept its master so that detailed placement moves only new and resized cells,
takes the wires off each net whose pins changed or whose cells moved or were
resized, reroutes those nets globally and runs the detailed router beside the
kept wires.

A trial of that stage on the routed database of ``1f1ffab`` (before the
clock-layer change) added 46 tap delay buffers and removed 5, changed 7,824
cells and 13,424 nets, and rerouted 10,380 nets globally with no overflow. Its
detailed route left 12,849 violations after the first pass, 517 after the
second and none at the end, in 43 minutes for the whole stage. Its repair on
estimated wires for the changed nets gave setup -70.7 ps at SS, hold
+12.6 ps at SS and -19.6 ps at FF, and 21 slew pins, from -79.2, -88.6,
-112.3 and 119. The trial stopped at the supply check: 15 new delay buffers
had been marked not to be touched before their supplies were connected, which
global_connect skips. Supplies are now connected at the end of the stage with
the delay buffers released for that moment.

.. list-table:: Timing repair at global route, trial on the clock-tree database of ``1f1ffab`` (nets over 100 um on M4 to M7)
   :header-rows: 1

   * - Step
     - Result
   * - global route
     - overflow 0, 1,181,427 um
   * - slew repair
     - 122 slew misses, 119 buffers in 105 nets, 21 misses left
   * - setup repair (with pin swaps)
     - -237.9 ps to -55.6 ps at SS (``u_loop_hub.imag_cosine[30]_reg``), 485 pin swaps, 165 buffers, 1,501 resized
   * - hold repair, then past the setup guard
     - 3,780 and 1,197 hold buffers, FF hold +10.0 ps
   * - incremental reroute
     - 5,408 nets, overflow 0, no GRT-0228

GRT-0228 did not recur on this database, with pin swaps included. The first
full-size run that met it had the floorplan and pin plan of that time, whose
databases are gone, so the net and edge that underflowed cannot be read any
more. The flow now repairs timing at global route, and the stage stops on any
overflow or router error as before.

Idle power
==========

Idle power is now sign-off's own power check run on the top testbench's idle
run (``+test=idle +seed=2``) over its idle window (1,067 to 2,102 ns), at TT
in functional mode, on each level's final netlist and extracted parasitics,
through two configurations that include the locked limits unchanged
(``signoff/maupin_tr_idle.toml`` and ``signoff/tr_tile_idle.toml``). The
tile's run tests the tile where it stands in the top bench and counts the
named copy ``g_tile[0].u_tile``; the top's run counts every tile copy at
0 mW, so ``scripts/idle_power.py`` adds the tile copy's idle power sixteen
times. A run that named copy 15 instead gave 0.0987 mW against 0.0985 mW;
the other fourteen copies were not measured one by one.

.. list-table:: Idle power on the ``1f1ffab`` layout, commit ``66f0f6b`` (mW, TT)
   :header-rows: 1

   * - Part
     - Idle
     - Full load
   * - top's own cells
     - 8.974
     - 37.157
   * - tiles, sixteen copies
     - 1.576
     - 473.329
   * - clock trees of both levels, part of the above
     - 8.038
     -
   * - total
     - 10.551
     - 510.486

The ratio is 2.07% against the specification's 15%. The full-load tile
figure comes from the tile's own bench (its ``stream`` run), as sign-off
counts it, not from the top's workload. An own gate-level measurement of the
whole block with SAIF was started as a cross-check and stopped for lack of
memory, so there is no independent figure beside sign-off's. The fault case
(``idle_power_busy``, a patch that runs full traffic through the idle window)
gave 619.5 mW, 121.36%, and the check failed as it must.

Top bench
=========

The specification now states the cycles in which each tile's clock stops and
restarts around a block, a write or commit and a reset. The top bench cannot
check them: sign-off forbids a bench that reaches inside the design, and the
surviving top mutant (``tr_clock_enable``, the countdown frozen:
``remaining - 4'd1`` made ``remaining - 4'd0``) changes no port. A bound
checker outside the repository watched all sixteen gate enables against the
table: it passed all twelve runs on the RTL and failed all twelve on the
survivor and on a countdown made one cycle longer. The survivor stands.

The reset sweeps of ``compute_reset`` and ``fabric_reset`` now also assert a
reset around a detector tap write and around a commit. The sweep found that
the taps switch at the end of T1, two cycles before the rows, so a compute
reset in between leaves the new taps with the old rows (3 of 50 commits in
the compute-reset sweep). The specification's configuration path says that a
write or commit in T1 to T3 is lost in every tile alike; the bench accepts
the mixed outcome only because the reset table promises that each bank
changes in all tiles or none. This is a mismatch between the specification
and the frozen RTL, listed as open.

Sign-off with the new bench (``--only bench``, ``design``, ``mutants`` and
``coverage``, outside the build folder): the top bench passes 16 of 16 items;
top coverage 99.24% of lines and 98.32% of branches, mutants 96.67% (29 of 30,
the survivor above); tile coverage 100% and 100%, mutants 30 of 30.

Closure run
===========

``make top`` with the flow of ``89fc5cc`` (RTL of ``e6187ca``), from the
clock-tree stage on, with eight threads in the project's build folder. The
clock-tree stage ran with the H-tree estimated on M6; the stages after it:

.. list-table:: Stage results (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
     - Time
   * - clock tree
     - -20.7
     - -52.3
     - tile clock pins 433.2 to 433.9 ps at SS, skew across both levels 84.6 ps (estimate)
     - 20 min
   * - global route with repair
     - -56.4
     - +9.6
     - overflow 0; 703 nets on M6 and M7; 160 slew misses, 145 buffers; setup repair from -150.6 ps, 1,501 cells resized; 4,006 hold buffers
     - 60 min
   * - detailed route
     -
     -
     - 8,190 violations after the first pass, none at the end
     - 31 min
   * - ECO, before (extracted)
     - -43.9
     - -24.1
     - 104 slew pins, SS hold -9.5
     -
   * - ECO, after repair (changed nets estimated)
     - -38.1
     - +10.0
     - 27 slew pins; 12 tap delay buffers added, 27 removed
     -
   * - ECO, after (extracted)
     - -38.8
     - -11.4
     - 22 slew pins, TT setup +151.0 and hold +2.8; 2,016 cells changed, 4,113 nets rerouted, DRC 0
     - 29 min

The ECO's tap balance measured the taps' registers between 38.1 ps early and
28.2 ps late against the tiles' registers at SS, and left them with a median
error of 8.9 ps; tap 54 (two registers) kept 45.6 ps, the largest.

Hold repair at global route took most of that stage (about 45 minutes on one
thread for 1,259 endpoints, most of them sample inputs whose registers are
clocked about 440 ps after the port at FF). The incremental reroutes after
repair, at global route (rerouting the repaired nets) and in the ECO, ran
with no overflow and no router error.

Routed length of each class of long net by layer, before (``1f1ffab``) and
after:

.. list-table:: Long-net classes, share of routed length by layer
   :header-rows: 1

   * - Class
     - Length (um), before / after
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - samples
     - 188,455 / 187,042
     - 26.7 / 24.9%
     - 25.1 / 23.6%
     - 7.9 / 8.4%
     - 7.0 / 6.5%
     - 32.4 / 34.2%
     - 0.9 / 2.5%
   * - symbols
     - 267,587 / 258,650
     - 35.2 / 33.6%
     - 20.2 / 17.7%
     - 10.2 / 9.6%
     - 5.9 / 5.8%
     - 27.5 / 30.2%
     - 1.0 / 3.2%
   * - broadcast
     - 68,637 / 68,735
     - 8.7 / 7.9%
     - 4.5 / 4.4%
     - 35.7 / 22.4%
     - 14.3 / 7.7%
     - 18.6 / 32.8%
     - 18.2 / 24.7%
   * - write bus
     - 46,004 / 46,112
     - 11.0 / 9.0%
     - 13.7 / 13.2%
     - 34.3 / 35.4%
     - 13.0 / 11.1%
     - 17.8 / 18.5%
     - 10.2 / 12.8%
   * - partial sums
     - 63,218 / 63,095
     - 32.6 / 32.5%
     - 8.6 / 8.5%
     - 29.7 / 29.3%
     - 1.3 / 1.3%
     - 15.0 / 15.6%
     - 12.9 / 12.8%

Only the broadcast moved much. The sample and symbol classes are chains of
repeaters whose segments span less than 150 um each, so the length rule marks
few of them, and they still run a quarter to a third of their length on M2.
Keeping them up needs the rule to follow the chain (or the class) rather than
the segment; that is the next change. The worst slew pin, ``wire29150/A``
(399.3 ps at SS), is on such a chain.

The flow added 24,572 logic cells to the 23,709 of the synthesized netlist:
8,378 hold buffers, 14,507 repeaters and repair buffers and 1,687 clock
buffers (``scripts/added_cells.py`` on the final netlist), besides 197,536
fill, tap and end cells.

Second closure run
==================

The analyses below read the closure run's layout (``5_3_eco.odb`` with its
extracted parasitics) in OpenROAD sessions of three threads, one corner a
session.

Loop hub setup. The launch register ``u_loop_hub.rotate_cos[1]_reg`` is
clocked at 824.4 ps late at SS and the capture register
``u_loop_hub.imag_cosine[30]_reg`` at 711.0 ps early. Both hang on about
480 ps of tree below ``htree_top`` that they do not share (two tap runs, each
with eight delay buffers), so the 5% derates alone part them by about 45 ps,
and the launch leaf (``clkbuf_leaf_5_htree_tap_33_net``, a ``BUFx8`` with 30
registers and 45.6 fF) took 67.1 ps with 100.0 ps of slew at SS where its
sibling leaves took about 40. The same leaf is the clock-pin slew miss at TT
(79.0 ps on ``u_loop_hub.lock_level[31]_reg`` and 29 other pins).

Clock tree slew. 56 clock nets exceeded 60 ps at SS: the sixteen tile gates
(``ICGx2`` into the tile's clock pin, 83 ps), 37 tap-run wires (66 to 121 ps),
the two leaves above and ``hclk`` from its port (146.1 ps at
``clkbuf_0_hclk/A``, 70 um of wire behind the constraints' driving cell).
The worst tap runs ended 141 to 194 um before their tap buffer: the runs were
drawn upright first, so a repeater that fell on a tile went to the nearest
free row, and the tree builder's wire repair then put a ``BUFx12f`` into the
long piece, which the delay insertion that followed disconnected again
(``wire29557``, ``wire29561`` and ``wire29562`` drove nothing).

Slew pins. Of the 22 pins, the nets that the routes put low were either
rerouted by the incremental global route without the long-net marking, which
applied to the first route only (``net21317``, 214 um on M4 behind a
``BUFx2``; ``net37398``, 121 um on M2 into ``win_data[1]``), or pieces of
121 um that routed 213 um on M3 and M4 (``wire29150/A``, 399.3 ps).

Hold. The ECO met +10.0 ps at FF on estimated wires for its new hold buffers
and read -11.4 ps once they were routed and extracted, on tile 15's
``sym_data`` into the output stage.

Fixes in the flow. The constraints of both modes now state the tree's slew
limit (``set_max_transition -clock_path 60``), the 60 ps that sign-off allows
at the register clock pins, applied to every tree pin at every corner. The
clock-tree stage puts a repeater every 55 um (runs of 75 to 88 um had reached
66 to 72 ps at SS), swaps the sixteen tile gates to ``ICGx4`` (45.5 ps at SS
in a trial on the routed database), gives ``hclk`` an entry buffer beside its
pin, holds leaf clusters to 16 registers, ends each tap run where the tap
buffer finds room, and draws each run as the L path whose repeaters land on
rows. Every net whose pins span more than 60 um is marked for M6 and M7 at the
first global route and again before each incremental reroute, at global route
and in the ECO. The ECO runs two rounds, the second on the wires that the first
routed and extracted; each resizes clock drivers whose sinks see more than
55 ps at SS, balances the taps, delays clock gates whose registers capture
setup misses as far as the paths those registers launch allow (useful skew),
and repairs.

Failed attempts on the way, each stopped and restarted from the stage that
changed:

* The first clock-tree stage with these settings left 9 tree nets over 60 ps
  (estimate on M6): runs drawn upright first along the tiles' north halo
  found no rows, so their repeaters went up to 120 um off the path, and two
  tap runs kept 171 to 173 um before the tap (110 ps). Choosing the L path by
  counting repeaters over a tile box did not see the halo; the stage now asks
  the row search itself how far each repeater would land. The estimate then
  showed two nets over 60 ps, both leaves, which the ECO resizes.
* The ECO's second round stopped in detailed routing with DRT-1231 on
  ``u_loop_hub.sx_real[14]_reg/SE``, a kept pin. The round now takes off the
  wires of such a cell's nets and routes again; its first version looked the
  cell up without the name's escapes, found nothing and stopped with
  FLW-0108.

The run. ``make top`` with the flow of ``27c4a37`` (RTL of ``e6187ca``), from
the floorplan on since the constraints changed, with eight threads:

.. list-table:: Stage results (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
     - Time
   * - clock tree
     - -15.9
     - -45.5
     - tile clock pins 469.9 to 471.4 ps at SS, taps -11.8 to +17.8 ps from
       the tiles' registers, skew across both levels 86.3 ps (estimate); two
       tree nets over 60 ps at SS (estimate on M6), both leaves
     - 16 min
   * - global route with repair
     - -56.0
     - +9.4
     - overflow 0; 6,892 nets on M6 and M7 at the first route and 6,957 at
       the reroute after repair; 149 slew misses, 131 buffers; 3,533 and 648
       hold buffers
     - 63 min
   * - detailed route
     -
     -
     - no violation at the end
     - 32 min
   * - ECO round 1, before (extracted)
     - -54.8
     - -33.4
     - 82 slew pins; 6 clock drivers resized, 6 skew delay buffers
     -
   * - ECO round 1, after repair (changed nets estimated)
     - -24.9
     - +10.0
     - 20 slew pins; 1,062 cells changed, 2,100 nets rerouted
     -
   * - ECO round 2, before (extracted)
     - -48.8
     - -26.2
     - 8 slew pins; 2 clock drivers resized, 4 skew delay buffers
     -
   * - ECO round 2, after repair (changed nets estimated)
     - -38.0
     - +10.0
     - 6 slew pins; 615 cells changed, 1,287 nets rerouted
     -

Each round's repair met hold on estimated wires and read 26 to 33 ps short at
FF once the changed nets were routed and extracted, mostly scan paths into
registers whose clock gates the round had delayed (``u_loop_hub.sy_imag`` into
``u_spine_a.sum``), and setup came back from -24.9 to -48.8 ps. The second
round's detailed route stopped once on DRT-1231 at ``u_loop_hub.sx_real[14]_reg/SE``;
the round took that cell's wires off and started the router again in the
same session, which then ended its 64 iterations with 609 violations spread
over the die (359 shorts, 187 end-of-line keep-outs, mostly on M2 to M4), and
the stage stopped with FLW-0105 and saved ``5_3_eco_failed``. The first
round, whose router ran once, had routed clean. Starting the router again
after it has stopped inside a session is the likely cause and is not yet
proven; the next attempt takes the wires of cells next to the round's new
and moved cells off before routing, so that the router runs once. This run
has therefore no final stage, sign-off or own checks.


Static drop, third grid
-----------------------

The second grid of the earlier record (M6 pairs at the tiles' pin middle fed by
M7 straps through 7 x 7 V6 arrays) broke V6.M7.AUX.2, because the deck wants
every V6 cut to share an edge with its M7 strap and those arrays sat 16 nm
inside 0.544 um straps. The third grid keeps the M6 pair over each tile row's
pin middle, draws the M7 feeders 0.288 um wide every 7.2 um with one column of
bar cuts as wide as the strap, takes M9 to the deck's widest (2 um) every
6.25 um with a VSS strap on every VSS bump (1,200 VSS and 968 VDD feed points),
sets the M8 pitch to 5.288 um (1/26 of the tile rows' step) so that an M8 strap
of each rail passes 1.32 um from every tile's pin middle, and allows eight cuts
a layer in the M5-to-M8 stacks. In the reproduction of sign-off's analysis on
the closure run's database it read 1.33% on VDD (at ``g_tile[9]``) and 1.38% on
VSS (at the top's own rows by ``htree_top_group_0``). The deck on a window with
every kind of new via array found no V6, M6, M7, V8 or M9 marker, and only the
V5.M6.AUX.2 and V7.M8.AUX.2 classes that every stack of the present grid
already shows and that sign-off lists among a stock block's.

Over a tile the grid's metal touches 27% of the M6 tracks (9.5% today) and 18%
of the M7 tracks (4.8%), the layers that carry the clock trees and every net
longer than 60 um. A run of the flow of ``6fdb05d`` with it (``make top-global-route`` in a
separate build folder, six threads, from the grid stage on) routed the first
global route without overflow but moved wiring down (M2 demand 305,729 against
239,080, M6 561,575 against 692,451). Repair at global route then found 425
slew misses against 149 and ended setup repair at -92.5 ps against -52.2 ps in
the run without it, and hold repair had not finished when the stage reached
its 90-minute limit (exit 124).
The grid is therefore not in the flow: the drop it saves is paid for in the
timing of the long nets, whose only free layers over the tiles are M6 and M7.


Third closure run
=================

The router in a session of its own. The second run's second round had
stopped on DRT-1231 and was routed again in the same session, which ended
with 609 violations. The ECO now ends each round's edits with the incremental
global route and saves the database (``5_3_eco_1_global_route``,
``5_3_eco_global_route``); ``flow/top/eco_route.tcl`` routes it in a new
OpenROAD session. When the router stops on a pin without access, that session
takes the wires of the pin's cell off, saves the database and exits with code
3, and ``flow/retry.sh`` starts a new session from it, four at most. The two
rounds are now stages of their own (``5_3_eco_1`` and ``5_3_eco``).

The run. ``make top`` with the flow of ``fec5ce1`` (RTL of ``e6187ca``) reran
only the ECO, since every earlier stage was that of the second run (same
files, same stamps). The first round routed in one session, as before. The
second round stopped again on ``u_loop_hub.sx_real[14]_reg/SE``::

    [ERROR DRT-1231] Pin u_loop_hub.sx_real\[14\]_reg/SE does not have access point
    wires of u_loop_hub.sx_real\[14\]_reg taken off after DRT-1231
    saved as 5_3_eco_retry for a new routing session
    retry: session 1 asked for a new one

and the second session routed clean (1,537, 120, 78 and 0 violations over
its first four iterations), with no antenna left.

.. list-table:: ECO of the third run (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Step
     - Setup WNS
     - Hold WNS
     - Slew pins
     - Changes
   * - round 1, before (extracted)
     - -54.8
     - -33.4
     - 82
     - 6 clock drivers resized, 15 tap delay buffers added and 7 removed,
       6 skew delay buffers
   * - round 1, after repair (changed nets estimated)
     - -24.9
     - +10.0
     - 20
     - 1,062 cells new, moved or resized, 2,100 nets rerouted; 34 min
   * - round 2, before (extracted)
     - -48.8
     - -26.2
     - 8
     - 2 clock drivers resized, 2 tap delay buffers added and 4 removed,
       4 skew delay buffers
   * - round 2, after repair (changed nets estimated)
     - -38.0
     - +10.0
     - 6
     - 615 cells, 1,287 nets rerouted in two routing sessions; 39 min
   * - after the ECO (extracted)
     - -32.2
     - -3.9
     - 8
     - TT: setup +185.5, hold +1.3

Sign-off of the whole top (``signoff run signoff/maupin_tr.toml --record``,
28 minutes for DRC): 25 checks pass, DRC, LVS, routing, the bench, mutants
and gate-level simulation among them, and four are open::

    fail setup/func/SS: -0.032227 ns (at least 0), u_loop_hub.rotate_sin[2]_reg/QN to u_loop_hub.real_sine[30]_reg/D; 15 of 12733 endpoints miss
    fail hold/func/FF: -0.003947 ns (at least 0), u_loop_hub.real_sine[5]_reg/QN to u_loop_hub.real_cosine[15]_reg/SI; 4 of 12659 endpoints miss
    fail slew/func/SS: 8 pins over; worst u_input_stage.g_window[15].u_transport.win_data[0]_reg/D 0.3506 ns (at most 0.32)
    fail slew/func/TT: 109.37 ps (at most 60), u_input_stage.g_window[6].u_transport.win_valid_reg/CLK; 16 of 4717 pins over
    fail drop/VDD: 2.6286 % (at most 1.5), 18.4 mV at g_tile[9].u_tile (203.136, 334.51)
    fail drop/VSS: 3.738 % (at most 1.5), 26.2 mV at g_tile[12].u_tile (76.032, 472.024)

Full-load power is 510.7 mW at TT. The flow added 24,339 logic cells to the
23,709 of the synthesized netlist: 8,103 hold buffers, 14,483 repeaters and
repair buffers and 1,753 clock buffers (``scripts/added_cells.py`` on the
exported netlist).

.. list-table:: Own checks on the third run's layout
   :header-rows: 1

   * - Check
     - Result
   * - ``flat_timing``
     - fail: setup -124.5 ps at SS in ``func``; hold -7.0 ps at FF in
       ``func``, -15.4 ps at FF, -5.5 ps at SS and -9.6 ps at TT in ``shift``
   * - ``clock_skew``
     - fail: 160.9 ps at SS, 116.5 ps at TT; 90.2 ps at FF
   * - ``clock_slew``
     - fail: 112.2 ps at SS (109.4 ps at TT) at the tap 33 leaf
   * - ``ir_drop``
     - fail: 2.83% on VDD and 3.94% on VSS, both levels summed
   * - ``idle_power_ratio``
     - pass: 11.19 mW idle against 510.7 mW, 2.19%
   * - scan shift, SLVT share, utilization (both levels), four-state reset
     - pass

Loop hub setup. The launch register ``u_loop_hub.rotate_sin[2]_reg`` is
clocked at 884.6 ps at SS from a tap 33 leaf, the capture register
``u_loop_hub.real_sine[30]_reg`` at 755.8 ps from tap 4 behind the clock gate
``_33840_``. The data path takes 848.7 ps, and the pessimism removal gives
back 50.1 ps of the 128.8 ps between the clocks. The second round asked
``_33840_`` for 37.9 ps of delay and found 15.0 ps of slack on the paths that
its registers launch, less than one delay buffer with the margin.

Tile input pins. Flat timing failed by -124.5 ps at SS from
``u_input_stage.g_window[7].u_transport.win_data[61]_reg`` into
``g_tile[7].u_tile/window_t1[61]_reg``, through ``net21232``: a ``BUFx4`` at
x = 179 um drives tile 7's pin at x = 399 um over 335.6 um of wire, 82.8 um of
it on M6 and M7, 66.9 um on M2 and 113.0 um on M4, with 217 vias. The pin sees
826 ps of slew and the stage takes 416 ps up to the tile's first buffer. An
analysis on the ECO's extraction with ``set_max_transition 320
[current_design]`` added raised the slew misses at SS from 8 to 344, 336 of
them tile input pins (worst 1.26 ns at ``g_tile[7].u_tile/win_data[63]``;
``win_data`` and ``cfg_wr_data`` of tiles 3 and 7 first). The tile's timing
model gives its pins no limit and the constraints gave none, so the flow's
repair and sign-off's ``electrical`` check, which read Liberty's and the
SDC's limits, never looked at them. The constraints of both modes now hold
every pin to 320 ps (``914426f``), and the layout is being rebuilt from the
floorplan.

Clock-pin slew. The leaf ``clkbuf_leaf_10_htree_tap_33_net`` already had a
``BUFx24`` and read 112.4 ps at SS in the second round: its 16 registers of
the input stage spread over 125 um, so wire, not drive, sets the slew. The
ECO of ``914426f`` splits a clock net that its largest buffer leaves over
55 ps: the sinks beyond the median along the net's longer side move to a copy
of the buffer at their centre.

Reproduction. A clean checkout of ``fec5ce1`` with an empty build folder ran
``make signoff``: the tile's final DEF, the top's synthesized netlist and its
placed DEF were identical to those of this run, and the ECO's first round
printed the same figures before and after its repair. It was stopped there,
since the tile-pin finding changed the constraints.

A third ECO round with the split, as a trial. The round ran by hand from
``5_3_eco`` of this run (6 threads for the edits, 4 for routing, in a build
folder of its own, with the constraints of ``fec5ce1``). It split five clock
nets (the two tap 33 nets and three of taps 1 and 4, 60.3 to 112.2 ps at SS
with their largest buffer), and its repair read +5.2 ps of setup at SS and
+10.0 ps of hold at FF on estimated wires. The first routing session routed
clean and then stopped on supply pins that the split copies lacked, since
they had taken the tree buffers' don't-touch mark and global_connect skips
such cells; ``914426f`` connects every such cell. A second session routed
clean as well. Extracted, the round read -48.0 ps of setup at SS (the same
hub endpoint), -31.4 ps of hold at FF and one register clock pin over 60 ps
(95.8 ps, ``u_loop_hub.lock_level[31]_reg``, worst corner) against 16 before:
the split cured the clock-pin slew but moved both taps of the hub's path, and
a round ends on estimated clock wires. In the flow the split therefore comes
in the first round, where the second round's repair sees it extracted.

The hub's rotation, measured in isolation. The product stage
(``imag_cosine <= sy_imag * rotate_cos`` and its three siblings) multiplies a
23-bit sample by a register whose values are only 0, 24, 45, 59 and 64 with
a sign. Two forms, written as small modules in a scratch folder that is not
kept, were synthesized with the flow's synthesis script and timed at SS
without wires, register to register: the general multiplier took
786.3 ps; a form that registers a magnitude index and a sign instead of the
8-bit factor and selects among shift-and-add multiples (64, 64 - 4 - 1,
32 + 8 + 4 + 1, 16 + 8) before a negation took 707.5 ps. A Yosys bounded
proof over four cycles from any state (the stage holds no state older than
two cycles, so that is a full proof) found both forms equal, and found a
copy with one wrong shift unequal. The 79 ps would cover the hub's -32.2 ps.
It is not in the design: it changes the frozen RTL, whose specification,
model, bench and design review it would then need.

The hub's rotation, changed in the RTL. With the report above as its reason,
the rotation pair is now registered with the sector as a sign and a factor
code each (64, 59, 45, 24 or 0), 8 flops in place of the 16 of ``rotate_cos``
and ``rotate_sin``, and each product is a selected sum of shifts, the form
timed above. A first version decoded the codes from the sector register; a
review of the change asked for them to be registered as timed, since the
sector register also drives the register block, and noted that with the
sector unknown the products now read zero rather than unknown in four-state
simulation. The function is unchanged: a Verilator run of the old and the new
hub side by side over 2,000,000 random cycles with random resets compared the
four products and every output in each cycle and found no difference, two
copies of the first version with one fault each (a lost term of 59, a wrong
sign) failed it at once, and the review's check of the product function
against the specification's table over every sector and every 23-bit value
found no difference (scratch folders, not kept). On the new RTL, sign-off's
lock, design, bench (16 runs), mutants and coverage checks pass at the top,
as do the four-state reset simulation and the clock-enable test. The top's
synthesized netlist went from 23,709 to 22,347 cells and from 3,365 to
3,179 um2. No layout has been built from it yet.

Fourth closure run, stopped at global route. ``make top`` with the flow of
``914426f`` (every pin held to 320 ps, clock-net split in the ECO) reran from
the floorplan with the RTL of ``e6187ca``. Placement inserted 180 buffers for
slew, and the clock-tree stage read -36.1 ps of setup at SS and -48.1 ps of
hold at FF (estimates; -15.9 and -45.5 ps on the run before). Global route
routed without overflow; its repair found 66 slew misses (87 buffers), took
setup from -76.9 to -23.3 ps at SS (all on the loop hub's products) and hold
to +10.0 ps at FF (4,120 hold buffers). The incremental reroute after the
repair then stopped::

    M3             2365549        329244           13.92%             0 / 65523 / 131045
    [ERROR GRT-0116] Global routing finished with congestion.

An overflow of 65,523 on single M3 edges against 13.92% usage is an
unsigned usage counter taken below zero, the same class as GRT-0228 of the
first full-size run. The stage had written no database, so the edge cannot
be read. Since no wire exists at that stage, the global route stage now
routes the whole design again when the incremental reroute fails, and keeps
the failed state as ``5_1_global_route_incremental_failed`` for the next
diagnosis.

Fifth closure run
=================

``make top`` with the flow of ``b3d999a`` (the rotation without a multiplier,
every pin held to 320 ps, the clock-net split in the ECO, and the whole-design
reroute as a fallback in global route), from synthesis, eight threads, in the
project's build folder. It was stopped once at the end of a session during
global route and started again from that stage, since every earlier stage was
up to date.

The synthesized top has 22,347 cells. Placement read +10.4 ps of setup at SS
and -3.4 ps of hold at FF, the clock-tree stage +10.0 ps and -45.5 ps
(estimates). Global route routed without overflow. Its repair took setup from
-29.8 to +10.0 ps at SS on 208 endpoints, the worst now
``u_loop_hub.octant_compare[2]_reg`` rather than the products, and its hold
repair inserted 1,241 buffers in two passes (slew repair 89 buffers before).
The incremental reroute after the repair succeeded this time
(``reroute after repair: incremental``), so the fallback did not run and no
failed state was kept; the cause of the fourth run's underflow is still not
found. On the
rerouted wires the stage read -39.2 ps of setup at SS, from the register
block's ``ki[0]`` into the loop filter's ``integ[37]`` with a launch clock
142.3 ps later than the capture clock, and +5.5 ps of hold at FF. Detailed
routing ended with no violation and no antenna.

.. list-table:: ECO of the fifth run (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Step
     - Setup WNS
     - Hold WNS
     - Slew pins
     - Changes
   * - round 1, before (extracted)
     - -34.1
     - -19.4
     - 79
     - 8 clock drivers resized, 4 clock nets split, 22 tap delay buffers
       added and 3 removed, 5 skew delay buffers
   * - round 1, after repair (changed nets estimated)
     - +10.1
     - +10.0
     - 31
     - 1,358 cells new, moved or resized, 2,644 nets rerouted, one routing
       session; 36 min
   * - round 2, before (extracted)
     - +8.8
     - -22.4
     - 1
     - 3 clock drivers resized, 3 clock nets split, 5 tap delay buffers
       removed
   * - round 2, after repair (changed nets estimated)
     - +10.2
     - +10.0
     - 1
     - 421 cells, 841 nets rerouted, one routing session; 36 min
   * - after the ECO (extracted)
     - +11.1
     - -3.1
     - 1
     - TT: setup +188.6, hold +4.6

Sign-off of the whole top (``signoff run signoff/maupin_tr.toml --record``,
35 minutes for DRC): 25 checks pass, setup at every corner, DRC, LVS,
routing, the bench, mutants and gate-level simulation among them, and four
are open::

    fail slew/func/SS: 1 pins over; worst wire28273/A 0.3423 ns (at most 0.32)
    fail hold/func/FF: -0.003108 ns (at least 0), g_tile[3].u_tile/sym_data[3] to u_output_stage.sym_data[195]_reg/D; 1 of 12650 endpoints miss, by 0.003108 ns in all
    fail slew/func/TT: 62.686 ps (at most 60), u_loop_hub.cosine_factor[1]_reg/CLK; 1 of 4706 pins over
    fail drop/VDD: 2.6271 % (at most 1.5), 18.4 mV at g_tile[9].u_tile (203.136, 334.51)
    fail drop/VSS: 3.7357 % (at most 1.5), 26.1 mV at g_tile[12].u_tile (76.032, 472.024)

The slew and hold lines are the same in ``shift`` mode, and the slew pin is
over at every corner (332.8 ps at TT, 329.8 ps at FF). Full-load power is
511.2 mW at TT. The flow added 23,457 logic cells to the 22,347 of the
synthesized netlist: 8,295 hold buffers, 13,482 repeaters and repair buffers
and 1,680 clock buffers (``scripts/added_cells.py`` on the exported netlist).
The top has 44,993 placed cells besides fill, tap and end cells.

.. list-table:: Sign-off of the top, third and fifth closure runs
   :header-rows: 1

   * - Check
     - Third run (``fec5ce1``)
     - Fifth run (``b3d999a``)
   * - setup at SS
     - -32.2 ps, 15 endpoints
     - +11.1 ps
   * - hold at FF
     - -3.9 ps, 4 endpoints
     - -3.1 ps, 1 endpoint
   * - slew over 320 ps
     - 8 pins at SS, 1 at TT; 336 tile input pins unlimited
     - 1 pin at every corner; tile input pins limited and passing
   * - clock-pin slew at TT
     - 109.4 ps, 16 pins
     - 62.7 ps, 1 pin
   * - static drop, VDD and VSS
     - 2.63% and 3.74%
     - 2.63% and 3.74%
   * - full-load power at TT
     - 510.7 mW
     - 511.2 mW

Net classes after routing. The final stage reports each class of long top
net by layer (``6_final_net_classes.rpt``):

.. code-block:: text

    class            nets   total_um        M2        M3        M4        M5        M6        M7
    samples          3905     188401     13.6%     10.5%     24.6%      6.6%     29.1%     15.6%
    symbols          3605     242175      7.0%      4.5%     20.1%      6.9%     49.1%     12.3%
    broadcast        1158      74378      7.9%      3.0%     27.3%      6.5%     28.8%     26.5%
    partial sums     1594      66335      6.5%      2.1%     33.3%      5.7%     37.5%     15.0%
    write bus         800      48995      5.5%      2.8%     28.1%      6.7%     28.6%     28.3%

Hold. The one endpoint is an output-stage register whose D pin tile 3's
``sym_data[3]`` drives directly. The tile's pin is clocked at 287.5 ps at FF
and its model's clock-to-output takes 233.2 ps, the register is clocked at
538.5 ps, and the pessimism removal gives back 15.4 ps. The second round had
repaired it to +10.0 ps on estimated wires.

Slew. ``net28272`` joins ``wire28274`` and ``wire28273``, two ``BUFx16f``
repeaters 122 um apart in x and 11 um in y. Its routed wire runs about 120 um
on M4 and 79 um on M5 with almost nothing on M6 (a walk of the routed wire in
the final database), so its 49.7 fF of wire sit behind the resistance of the lower layers. A
net of that span is marked for M6 and M7 in every global route of the flow,
and why its route left those layers is not yet found. The ECO's slew repair
sees the miss on the extracted wires but estimates the net on the planned
layers, so it neither buffers nor reroutes it. A fix for the next run takes
the wires off a net that the repair leaves over its limit, so that the
incremental route places it again under the long-net layer range.

Clock-pin slew. The leaf ``clknet_leaf_10_htree_tap_32_net`` was split in the
second round (16 registers, 8 moved to a copy). The remaining ``BUFx24``
drives eight registers, seven within 20 um and
``u_loop_hub.cosine_factor[1]_reg`` 50 um to the west, and the split net's
wires are estimated until the round's extraction.

A third round, as a trial. The same ECO script ran a third round from
``5_3_eco`` of this run, by hand, with four threads and in a folder of its
own. The first attempt was stopped in its detailed route when memory ran
short beside the release run (``release.rst``); the second ran alone. The
round split two clock nets (the cosine factor's leaf again, 65.8 ps, and a
tap 32 net at 57.9 ps), added and removed two tap delay buffers, repaired
hold to +10.0 ps at FF with setup at +10.4 ps at SS on estimated wires, and
changed 86 cells and 188 nets, routed in one session with no violation.
Extracted:

.. list-table:: Trial third round (ps)
   :header-rows: 1

   * - Figure
     - After two rounds
     - After the trial round
   * - setup WNS at SS
     - +11.1
     - +4.1
   * - hold WNS at FF
     - -3.1 (1 endpoint)
     - -18.3 (TNS -129.2, worst ``u_loop_hub.octant_compare[0]_reg``)
   * - hold WNS at TT
     - +4.6
     - -5.0
   * - slew pins
     - 1
     - 1 (``wire28273/A``, unchanged)

A round that moves the clock tree ends on estimated clock wires, and its
extraction moves hold by more than the round repaired, as in the third run's
trial. A last round that leaves the tree alone and repairs hold and slew
only, and reroutes a net that stays over its slew limit, is the next change
to the flow; it has not been run.
.. list-table:: Own checks on the fifth run's layout
   :header-rows: 1

   * - Check
     - Result
   * - ``flat_timing``
     - fail: setup -36.9 ps at SS in ``func`` (was -124.5 ps); hold -2.9,
       -11.3 and -5.7 ps at SS, FF and TT in ``func``, -7.2, -16.3 and
       -10.8 ps in ``shift``
   * - ``clock_skew``
     - fail: 138.6 ps at SS (was 160.9 ps); 92.0 ps at TT and 65.2 ps at FF
       pass
   * - ``clock_slew``
     - fail: 78.6 ps at SS, at a leaf buffer inside tile 0
   * - ``ir_drop``
     - fail: 2.83% on VDD and 3.94% on VSS, both levels summed
   * - ``idle_power_ratio``
     - pass: 10.86 mW idle against 511.2 mW, 2.12%
   * - scan shift, SLVT share (top 3.74%), utilization (both levels),
       four-state reset
     - pass

The flat timing sessions at SS were first killed by the kernel for want of
memory, while the release run and the trial round ran beside them, and
ran again alone with one session at a time.

The flat setup miss is no longer a slew problem. It runs from
``u_spine_b.tile_cfg_wr_data[10]_reg``, clocked at 866.2 ps at SS, into tile
15's ``write_data_t1[10]_reg``, clocked at 710.8 ps, so the capture comes
155.4 ps before the launch. The fix is to derive the tile's port budgets from
the measured arrivals and close the tile on them, which needs a new tile
sign-off and a new top run.
