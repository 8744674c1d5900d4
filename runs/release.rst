========
Releases
========

Release 1.5
===========

Release 1.5 is the commit that brought this section, tagged ``v1.5``. Its
build and sign-off inputs are those of ``14195a1``: the RTL of ``8ec0e3f``,
the tile of release 1.3 and the top of release 1.4 with the tile port ECO
stage (``runs/top_closure.rst``, section Fourteenth closure run). The release
commit changes the README, the documents, the reasons in ``signoff/pending``
and the records in ``runs/``, among them ``runs/signoff.csv``, which
``make signoff`` wrote with ``--record``. The block is not signed off: the
tile passes, the top is open on the static drop alone, and among the
project's own checks the IR sum and the tile port budgets miss.

The run of release 1.5
----------------------

The tile port ECO stage ran on a copy of release 1.4's build folder with the
inputs of ``14195a1`` (``flow/top/eco_tree.tcl`` then differed in its opening
comment alone) in 54 minutes, then the final stage, the
GDS and the port arrivals. The stamps of that folder, made by whole-file
hashing, were taken over once by ``STAGE_RESTAMP_FROM=710ad91``, every stage
kept. A clean checkout of ``14195a1`` in a folder of its own, with an empty
``HOME`` and that build folder, ran ``make top`` (every stage up to date) and
``make signoff`` from 04:31 UTC, beside ``make handoff`` (22 views, none
missing) and ``make top-port-arrivals``; it ended at 06:17 UTC with exit
status 2 from the two failed own checks: ``signoff: 15 passed, 2 failed``.
``make signoff-faults`` followed: ``signoff-faults: 12 failed as they must,
0 did not``. ``bash .ci/run`` in a clean clone of ``14195a1`` with an empty
``HOME``: ``ci: 8 passed, 0 failed`` in 24 minutes, beside the sign-off.

Results of release 1.5
----------------------

.. list-table:: ``make signoff`` of release 1.5
   :header-rows: 1

   * - Step
     - Result
   * - ``build_tr_tile``, ``build_maupin_tr``
     - pass
   * - ``signoff run signoff/tr_tile.toml``
     - SIGNOFF PASS, 26 checks passed: setup +12.1 ps at SS, hold +5.9 ps at
       FF, 29.85 mW
   * - ``signoff run signoff/maupin_tr.toml``
     - SIGNOFF OPEN, 28 checks passed, open: ir (2.65% and 3.77%); setup
       +13.7 ps at SS, hold +10.0 ps at FF, clock-pin slew 48.8 ps at TT, port
       skew 14.0 ps at SS on ``clk``, 516.95 mW, 47,253 placed cells,
       ``frozen`` passed
   * - ``scan_shift``, ``slvt_share``, ``utilization`` of each level
     - pass: chains of 3,870 and up to 4,618; SLVT 5.37% and 3.57%;
       utilization 62.38% and 14.19%
   * - ``flat_timing``
     - pass: setup +12.1 ps at SS in ``func``, hold +3.2 ps at SS, +3.8 ps
       at FF, in both modes
   * - ``clock_skew``
     - pass: 87.7 ps at SS, 54.4 ps at TT, 53.0 ps at FF
   * - ``clock_slew``
     - pass: 54.8 ps at SS, 50.8 ps at TT, 50.6 ps at FF
   * - ``tile_ports``
     - fail: 23 misses, each a row of ``signoff/pending``; ``rst_n`` at
       216.7 ps at SS, ``ted_sum`` 777.1 ps taken, earliest input -9.7 ps at
       FF, broadcast inputs at 685.1 ps
   * - ``idle_power_ratio``
     - pass: 10.63 mW against 516.95 mW at TT, 2.06%
   * - ``ir_drop``
     - fail: 2.89% on VDD and 4.03% on VSS, both levels summed
   * - ``xprop_reset``
     - pass

Release 1.4
===========

Release 1.4 is the commit that brought this section, tagged ``v1.4``. Its
build and sign-off inputs are those of ``47fd105``: the RTL of ``8ec0e3f``
and the top's flow whose ECO stages hold every clock tree pin to the
constraints' 60 ps (``runs/top_closure.rst``, section Thirteenth closure
run). The release commit changes the README, the documents, the reasons in
``signoff/pending`` and the records in ``runs/``. The block is not signed off:
the tile passes, the top is open on the static drop alone, and among the
project's own checks the IR sum misses.

The run of release 1.4
----------------------

A clean checkout of ``47fd105`` in a folder of its own, with an empty
``HOME`` and a copy of release 1.3's build folder, ran ``make top`` from
20:42 UTC with the makefile's thread counts: the tile and the top's stages
up to detailed route were up to date (content stamps), and the first ECO
round (83 minutes, two tree repair passes among them), the second (26), the
last ECO stage (26, one pass), the shift-mode hold stage (15), the final
stage and the GDS ran. ``make signoff`` followed from 23:17 UTC, beside
``make handoff`` (22 views, none missing) and ``make top-port-arrivals``,
and ended at 00:49 UTC with exit status 2 from the one failed own check:
``signoff: 15 passed, 1 failed``.

Results of release 1.4
----------------------

.. list-table:: ``make signoff`` of release 1.4
   :header-rows: 1

   * - Step
     - Result
   * - ``build_tr_tile``, ``build_maupin_tr``
     - pass
   * - ``signoff run signoff/tr_tile.toml``
     - SIGNOFF PASS, 27 checks passed: setup +12.1 ps at SS, hold +5.9 ps at
       FF, 29.85 mW
   * - ``signoff run signoff/maupin_tr.toml``
     - SIGNOFF OPEN, 28 checks passed, open: ir (2.65% and 3.77%); setup
       +8.5 ps at SS, hold +10.0 ps at FF, clock-pin slew 48.8 ps at TT, port
       skew 14.0 ps at SS on ``clk``, 516.9 mW, 47,216 placed cells
   * - ``scan_shift``, ``slvt_share``, ``utilization`` of each level
     - pass: chains of 3,870 and up to 4,618; SLVT 5.37% and 3.45%;
       utilization 62.38% and 14.19%
   * - ``flat_timing``
     - pass: setup +6.4 ps at SS in ``func``, hold +0.5 ps at FF in both
       modes
   * - ``clock_skew``
     - pass: 88.2 ps at SS, 54.8 ps at TT, 53.1 ps at FF
   * - ``clock_slew``
     - pass: 54.8 ps at SS, 50.8 ps at TT, 50.6 ps at FF
   * - ``idle_power_ratio``
     - pass: 10.63 mW against 516.9 mW at TT, 2.06%
   * - ``ir_drop``
     - fail: 2.89% on VDD and 4.03% on VSS, both levels summed
   * - ``xprop_reset``
     - pass

The record check of both levels passed against release 1.3's figures in
``runs/signoff.csv``, which this release keeps: a top sign-off with
``--record`` beside the run had no tile run beside its output folder, drew no
current in the tiles (``runs/top_closure.rst``), and its figures were not
committed.

After the release commit, ``make signoff-faults`` ran in the same checkout on
this run's data (from 02:00 UTC): every one of its 11 steps failed on its bad
input as it must (``signoff-faults: 11 failed as they must, 0 did not``).
``bash .ci/run`` in a clean clone of ``9ff5f41`` with an empty ``HOME``:
``ci: 8 passed, 0 failed`` in 19 minutes.

Release 1.3
===========

Release 1.3 is the commit that brought this section, tagged ``v1.3``. Its
build and sign-off inputs are those of ``7c02aa3``: the RTL of ``8ec0e3f``,
whose compute reset synchronizer ends in a capture register that all
nineteen copies of the compute reset sample, and the top's flow with the
shift-mode hold stage of ``7c02aa3``. The commits after ``7c02aa3`` change
the README, the documents, the reasons in ``signoff/pending`` and the records
in ``runs/``, among them ``runs/signoff.csv``, which takes this layout's
figures. The block is not signed off: the tile passes, the top is open on
the static drop alone, and among the project's own checks the clock tree
slew and the IR sum miss.

The run of release 1.3
----------------------

A clean checkout of ``8ec0e3f`` in a folder of its own, with an empty build
folder and an empty ``HOME``, built the tile (``make tile``, 53 minutes
beside other runs) and the top's synthesis from 05:52 UTC, then ran ``make
top`` and ``make signoff`` with the makefile's thread counts (8 for the
tile's stages, 12 for the top's). The top's stages took 10 minutes for the
clock tree, 58 for global route, 35 for detailed route and 29 and 31 for the
two ECO rounds. The working session ended in the last ECO stage's third pass.
In the next session the same checkout ran that stage again from its start
(80 minutes for three passes; its first pass repeated the earlier session's
figures), then the final stage and the GDS, and ``make signoff``: the tile's
sign-off passed, and the top's failed on one hold path in the shift mode
(``runs/top_closure.rst``, section Twelfth closure run). That run was stopped
in its own checks. The shift-mode hold stage was written and run in the
checkout (40 minutes), committed as ``7c02aa3``, the checkout moved to it,
and ``make top`` and ``make signoff`` run again from 16:59 UTC: every stage up
to the new one was up to date, the final stage and the GDS took 7 minutes,
the tile's sign-off 6 minutes, the top's 36 and the own checks
55, beside ``make handoff``, ``make top-port-arrivals`` and a sign-off of
the top with ``--record``. It ended at 18:44 UTC with exit status 2 from the
failed own checks: ``signoff: 14 passed, 2 failed``. An uninterrupted
``make signoff`` from an empty folder is estimated at about 7 hours on this
machine.

Results of release 1.3
----------------------

.. list-table:: ``make signoff`` of release 1.3
   :header-rows: 1

   * - Step
     - Result
   * - ``build_tr_tile``, ``build_maupin_tr``
     - pass: both levels built; the last ECO stage closed in three passes
       (+10.6 ps of setup at SS, +10.0 ps of hold at FF, extracted) and the
       shift-mode stage added two hold buffers
   * - ``signoff run signoff/tr_tile.toml``
     - SIGNOFF PASS, 27 checks passed: setup +12.1 ps at SS, hold +5.9 ps at
       FF, 29.85 mW, drop 0.24% and 0.26%
   * - ``signoff run signoff/maupin_tr.toml``
     - SIGNOFF OPEN, 28 checks passed, open: ir (2.65% and 3.77%); setup
       +10.6 ps at SS, hold +10.0 ps at FF, clock-pin slew 48.8 ps at TT, port
       skew 16.5 ps at SS on ``clk``, 516.9 mW, 47,048 placed cells; levels,
       power and record pass
   * - ``scan_shift`` of each level
     - pass: one chain of 3,870 in the tile, 18 chains at the top, longest
       4,618
   * - ``slvt_share`` of each level
     - pass: tile 5.37%, top 3.19%
   * - ``utilization`` of each level
     - pass: tile 62.38%, top 14.16%
   * - ``flat_timing``
     - pass: setup +7.4 ps at SS in ``func``, hold +0.7 ps at FF in both
       modes
   * - ``clock_skew``
     - pass: 95.6 ps at SS (tile 12 at 791.3 ps to
       ``u_loop_hub.octant_compare[2]_reg`` at 886.9 ps); 63.8 ps at TT, 52.7
       ps at FF
   * - ``clock_slew``
     - fail: 61.2 ps at SS at ``clkbuf_4_12__f_htree_tap_37_net/A``; 56.6 ps
       at TT, 56.2 ps at FF
   * - ``idle_power_ratio``
     - pass: 10.57 mW against 516.9 mW at TT, 2.05% (the top's own cells 8.77
       mW, the tiles 16 x 0.11 mW, the clock trees of both levels 7.90 mW)
   * - ``ir_drop``
     - fail: 2.89% on VDD and 4.03% on VSS, both levels summed
   * - ``xprop_reset``
     - pass

The record check of the top passed against release 1.2's figures in
``runs/signoff.csv``, that of the tile against the figures that the tile's
record sign-off of this checkout had written over them. A sign-off of both
levels with ``--record`` in the same checkout wrote this layout's figures
(the tile SIGNOFF PASS, the top SIGNOFF OPEN on ir alone, with the same
figures as above), which the release commit holds. The hand-off views of the top
were written by ``make handoff`` in the same checkout. Neither ``make
signoff`` nor sign-off was run again at the release commit itself: its
inputs to both differ from ``7c02aa3`` in ``runs/signoff.csv``, now this run's
own figures, and in the reasons of ``signoff/pending``.

After the release commit, ``make signoff-faults`` ran in the same checkout on
this run's data (19:26 to 19:50 UTC, beside a CI run): every one of its 11
steps failed on its bad input as it must (``signoff-faults: 11 failed as they
must, 0 did not``), among them the compute reset capture test on RTL whose
copies sample the synchronizer's asynchronously cleared stage (793 of 864
events apart). ``bash .ci/run`` in a clean clone of the release commit with an
empty ``HOME``: ``ci: 8 passed, 0 failed`` in 19 minutes.

Release 1.2
===========

Release 1.2 is the commit that brought this section, tagged ``v1.2``. Its
build and sign-off inputs are those of ``d741e68``: the RTL of ``b3d999a``,
the tile's flow with the clock entry buffer of ``30b3b39``, and the top's flow
with the ECO changes of ``ada6e6c`` (clock drivers sized again after the net
splits, delayed clock gates held to the skew bound on the parasitics in hand,
a 20 ps skew margin) and the ``BUFx12`` clock entry buffers of ``d741e68``.
The commits after it change the README, the documents, the reasons in
``signoff/pending`` and the records in ``runs/``, among them
``runs/signoff.csv``, which takes this layout's figures. The block is not
signed off: the tile passes, and the top is open on the static drop alone.

The run of release 1.2
----------------------

A clean checkout of ``d741e68`` in a folder of its own, with an empty build
folder and an empty ``HOME``, ran ``make signoff`` from 17:13 UTC with the
makefile's thread counts (8 for the tile's stages, 12 for the top's). While
it built the tile, the same machine was signing off and checking the tenth
closure run in the project's build folder. The tile's stages took 33 minutes
and the top's 2 hours 53 minutes (clock tree 7, global route 36, detailed
route 22, the ECO rounds 21 and 37, the last ECO stage 40 in two passes, the
final stage and GDS 4), so the layout was done at 20:39 UTC, 3 hours 26
minutes after the start.

The top's sign-off in that run was killed by the kernel's out-of-memory
handler at 20:50 UTC, in its grid step, while a sign-off of the top with
``--record`` and ``make handoff`` ran beside it in the same checkout (the
sign-off's process held 8.7 GB). That run, and the record sign-off, were
stopped, and ``make signoff`` was run again in the same checkout from 20:57
UTC: every stage of both levels was up to date, the tile's sign-off took 8
minutes, the top's 26, and the own checks 45, 79 minutes in all. The record sign-off
of the top ran again beside the own checks with ``-j 4``. An uninterrupted
``make signoff`` from an empty folder takes about 5 hours 15 minutes: 33 minutes for the tile, 2 hours 53 minutes for
the top, 8 and 26 minutes for the two sign-offs and 45 for the own checks on this machine.
The rerun ended at 22:16 UTC with exit status 2 from the failed own check: ``signoff: 15 passed, 1 failed``.

Results of release 1.2
----------------------

.. list-table:: ``make signoff`` of release 1.2
   :header-rows: 1

   * - Step
     - Result
   * - ``build_tr_tile``, ``build_maupin_tr``
     - pass: both levels built, the top's last ECO stage closed in two passes
       (+9.5 ps of setup at SS and +10.0 ps of hold at FF, extracted)
   * - ``signoff run signoff/tr_tile.toml``
     - SIGNOFF PASS, 27 checks passed: setup +19.2 ps at SS, hold +5.4 ps at
       FF, 29.86 mW, drop 0.24% and 0.26% (the same figures as release 1.1)
   * - ``signoff run signoff/maupin_tr.toml``
     - SIGNOFF OPEN, 28 checks passed, open: ir (2.65% and 3.77%); setup
       +9.5 ps at SS, hold +8.1 ps at FF, clock-pin slew 49.6 ps at TT, port
       skew 19.1 ps at SS on ``clk``, 516.9 mW, 46,393 placed cells; levels,
       power and record pass
   * - ``scan_shift`` of each level
     - pass: one chain of 3,870 in the tile, 18 chains at the top, longest
       4,617
   * - ``slvt_share`` of each level
     - pass: tile 5.49%, top 3.14%
   * - ``utilization`` of each level
     - pass: tile 62.38%, top 14.02%
   * - ``flat_timing``
     - pass: setup +9.5 ps at SS in ``func``, hold +4.1 ps at FF in both
       modes
   * - ``clock_skew``
     - pass: 88.6 ps at SS (tile 0 at 785.8 ps to
       ``u_loop_hub.imag_cosine[11]_reg`` at 874.4 ps); 55.2 ps at TT, 50.2
       ps at FF
   * - ``clock_slew``
     - pass: 54.0 ps at SS at a tile's tree root input
       (``g_tile[11].u_tile/clkbuf_0_clk/A``); 51.8 ps at TT, 51.6 ps at FF
   * - ``idle_power_ratio``
     - pass: 10.88 mW against 516.9 mW at TT, 2.11% (the top's own cells 9.07
       mW, the tiles 16 x 0.11 mW, the clock trees of both levels 8.21 mW)
   * - ``ir_drop``
     - fail: 2.89% on VDD and 4.03% on VSS, both levels summed
   * - ``xprop_reset``
     - pass

The record check of the top passed against release 1.1's figures in
``runs/signoff.csv``, that of the tile against the same figures that the
tile's record sign-off of this checkout had written over them. A sign-off of
both levels with ``--record`` in the same checkout wrote this layout's
figures (the tile SIGNOFF PASS, the top SIGNOFF OPEN on ir alone, with the same
figures as above), which the release
commit holds. The top's hand-off views, written by ``make handoff`` in the
same checkout (6 minutes), carry the clock port capacitance of the
``BUFx12`` entry buffer (``clk`` 1.29, 1.38 and 1.52 fF at SS, TT and FF,
against 2.38, 2.56 and 2.84 fF in release 1.1). Neither ``make signoff`` nor
sign-off was run again at the release commit itself: its inputs to both
differ from ``d741e68`` in ``runs/signoff.csv``, now this run's own figures,
and in the reasons of ``signoff/pending``.

Release 1.1
===========

Release 1.1 is commit ``29b59cd`` (tag ``v1.1``), the commit that brought this section. It holds the RTL of ``b3d999a``, the
tile's flow with the clock entry buffer of ``30b3b39`` and the top's flow with
the last ECO stage of ``401b6d9``; its build and sign-off inputs are those of
``ea6af73``: the commits after it change the hand-off's clock tree path arcs
(``7882097``, ``flow/handoff/``, which no stage of ``make signoff`` reads),
the README, the documents and the records in ``runs/``, among them
``runs/signoff.csv``, which takes this layout's figures. The block is not signed off: the tile passes, and the
top is open on the static drop alone.

The run of release 1.1
----------------------

A clean checkout of ``ea6af73`` in a folder of its own, with an empty build
folder and an empty ``HOME``, ran ``make signoff`` from 08:20 UTC with the
makefile's thread counts (8 for the tile's stages, 12 for the top's). It built
the tile from RTL to its views in 46 minutes and the top to the end of its
global route in 80 minutes more, and was then cut in the top's detailed
route by the end of a working session. The same checkout, brought to
``afecfa8``, ran ``make signoff`` again from 10:55 UTC: every finished stage
was up to date, detailed route started afresh (36 minutes), the two ECO rounds
and the last ECO stage took 35, 35 and 34 minutes, the final stage and the GDS
6 minutes, so the top's layout was done at 13:19 UTC, 3 hours 45 minutes of
building on this machine. Sign-off of the tile then took 8 minutes and the
top's 36, and the own checks ran after them. An uninterrupted ``make
signoff`` from an empty folder thus takes about 6 hours 15 minutes on this
machine: 46 minutes for the tile, 3 hours 45 minutes for the top, 8 and 39
minutes for the two sign-offs and 59 for the own checks, these last two
beside ``make handoff``, ``make top-port-arrivals`` and a sign-off run with
``--record`` in the same checkout. The rerun ended at 15:06 UTC with exit
status 2 from the three failed own checks: ``signoff: 13 passed, 3 failed``.

Results of release 1.1
----------------------

.. list-table:: ``make signoff`` of release 1.1
   :header-rows: 1

   * - Step
     - Result
   * - ``build_tr_tile``, ``build_maupin_tr``
     - pass: both levels built, the top's last ECO stage closed in one pass
   * - ``signoff run signoff/tr_tile.toml``
     - SIGNOFF PASS, 27 checks passed, record passing: setup +19.2 ps at SS,
       hold +5.4 ps at FF, 29.86 mW, drop 0.24% and 0.26%
   * - ``signoff run signoff/maupin_tr.toml``
     - SIGNOFF OPEN, 28 checks passed, open: ir (2.65% and 3.77%); setup
       +8.3 ps at SS, hold +7.4 ps at FF, clock-pin slew 49.2 ps at TT,
       516.8 mW; levels, power and record pass
   * - ``scan_shift`` of each level
     - pass: one chain of 3,870 in the tile, 18 chains at the top, longest
       4,617
   * - ``slvt_share`` of each level
     - pass: tile 5.49%, top 3.10%
   * - ``utilization`` of each level
     - pass: tile 62.38%, top 14.02%
   * - ``flat_timing``
     - pass: setup +8.3 ps at SS in ``func``, hold +3.8 ps at FF in both
       modes
   * - ``clock_skew``
     - fail: 103.3 ps at SS; 65.4 ps at TT and 56.4 ps at FF
   * - ``clock_slew``
     - fail: 78.1 ps at SS at a top clock buffer's input; 52.9 ps at TT,
       52.3 ps at FF
   * - ``idle_power_ratio``
     - pass: 10.84 mW against 516.8 mW at TT, 2.10%
   * - ``ir_drop``
     - fail: 2.89% on VDD and 4.03% on VSS, both levels summed
   * - ``xprop_reset``
     - pass

The record check of each level passed against the eighth run's figures in
``runs/signoff.csv``; a sign-off of both levels with ``--record`` in the same
checkout then wrote this layout's figures (the tile SIGNOFF PASS, the top
SIGNOFF OPEN on ir alone, as above), which the release commit holds. Neither
``make signoff`` nor sign-off was run again at the release commit itself: its
inputs to both differ from ``afecfa8`` in ``runs/signoff.csv``, now this
run's own figures, and in the reasons of ``signoff/pending``. The top's
timing views, written by ``make handoff`` in the same checkout (8 minutes),
carry the clock tree path arcs of ``7882097``.

The clean checkout's tile differs from the one built by hand before it from
the same commit's flow (``top_closure.rst``, section Ninth closure run): the
synthesized netlist and placement are the same, and the clock stage's
detailed placement ends 0.1 um of HPWL apart, so repeated builds at a fixed
thread count do not repeat bit for bit here, while the fifth run's did.

Release 1.0
===========

Release 1.0 is commit ``a4f37a3``. Its build inputs are those of
``b3d999a``, the RTL with the loop hub's rotation formed without a multiplier
and the flow of the fifth closure run (``top_closure.rst``), and it runs the
tile's sign-off before the top's in ``make signoff``. The block is not signed
off: the tile passes, and the top is open on the misses below.

The run of release 1.0
----------------------

A clean checkout of ``9a8435f`` in a folder of its own, with an empty build
folder and an empty ``HOME``, ran ``make signoff`` from 10:28 UTC with the
makefile's thread counts (eight for placement, clock tree, routing and ECO).
It built the tile to its views in 36 minutes and the top to GDS in 3 hours
10 minutes more. The tile's final DEF, the top's synthesized
netlist, its placed DEF, the global and detailed route summaries, the ECO's
summary, the top's final DEF and netlist were identical to those of the fifth
closure run in the project's build folder, and its GDS differed only in the
time stamps of its library and structure headers.

That commit still ran the two levels' sign-off side by side. The top's run
then found no finished run of the tile (``signoff help levels``: run the block
whole, then the top), and gave SIGNOFF FAIL::

    fail tr_tile: no run of its own has judged this GDS; see 'signoff help levels'
    fail pending/*: nothing fails under the pending row maupin_tr:ir: remove the row
    fail power_mw: 37.827, recorded as 510.73 (within 10.2)

The drop check passed and power counted the top's own cells alone (37.8 mW),
where both take the tiles from the tile's run, which was not yet there, and
the record check compared against the figures of the earlier layout. ``a4f37a3`` runs the tile's sign-off first and
records the figures of this layout. Its build inputs are unchanged, so in the
same folder, checked out at ``a4f37a3``, ``make signoff`` found every stage of
both levels up to date and ran sign-off and the project's own checks.

Results of release 1.0
----------------------

The rerun took 83 minutes (exit status 2 from the four failed own checks):
ten minutes for the tile's sign-off, 35 for the top's, and the own checks
after them. Building the layout had taken 3 hours 46 minutes, while the
fifth closure run shared the machine, so a
``make signoff`` of the release from an empty folder takes about 5 hours
10 minutes on this machine.

.. list-table:: ``make signoff`` of release 1.0
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/tr_tile.toml``
     - SIGNOFF PASS, 27 checks passed
   * - ``signoff run signoff/maupin_tr.toml``
     - SIGNOFF OPEN, 25 checks passed, open: ir (2.63% and 3.74%), slack
       (hold -3.1 ps at FF, one endpoint), clocks (62.7 ps at TT, one pin),
       electrical (342.3 ps at SS, one pin); levels, power and record pass
   * - ``scan_shift`` of each level
     - pass: one chain of 3,870 in the tile, 18 chains at the top, longest
       4,617
   * - ``slvt_share`` of each level
     - pass: tile 4.05%, top 3.74%
   * - ``utilization`` of each level
     - pass: tile 62.14%, top 13.31%
   * - ``flat_timing``
     - fail: setup -36.9 ps at SS in ``func``; hold down to -16.3 ps at FF in
       ``shift``
   * - ``clock_skew``
     - fail: 138.6 ps at SS; 92.0 ps at TT and 65.2 ps at FF
   * - ``clock_slew``
     - fail: 78.6 ps at SS inside tile 0
   * - ``idle_power_ratio``
     - pass: 10.86 mW against 511.2 mW at TT, 2.12%
   * - ``ir_drop``
     - fail: 2.83% on VDD and 3.94% on VSS, both levels summed
   * - ``xprop_reset``
     - pass

Every figure above equals that of the fifth closure run's sign-off and own
checks in the project's build folder (``top_closure.rst``), and the record
check of each level passed against ``runs/signoff.csv``.
