=============
Release 1.0
=============

Release 1.0 is commit ``a4f37a3``. Its build inputs are those of
``b3d999a``, the RTL with the loop hub's rotation formed without a multiplier
and the flow of the fifth closure run (``top_closure.rst``), and it runs the
tile's sign-off before the top's in ``make signoff``. The block is not signed
off: the tile passes, and the top is open on the misses below.

The run
=======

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

Results
=======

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
