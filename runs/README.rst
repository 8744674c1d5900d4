====
Runs
====

Every run that decided something, in order. Timing is at SS (0.63 V, 100 C)
with 5% derates early and late, 28 ps of setup uncertainty and ideal clocks,
hold at FF, from the stage reports until a sign-off run gives its own
figures. TNS of the sign-off rows is the total of the missing endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
     - Record
   * - tile RVT first, 32 phases
     - ``tr_tile``
     - placement
     - -377.9
     - -376.9
     - 15.5
     - not run
     - not run
     - 9,073
     - 48006fa, flow uncommitted
     - ``tile_placement.rst``
   * - tile RVT first, 16 phases
     - ``tr_tile``
     - placement
     - -261.9
     - -126.9
     - 12.9
     - not run
     - not run
     - 8,301
     - e74aadf
     - ``tile_placement.rst``
   * - tile LVT first
     - ``tr_tile``
     - placement
     - -215.7
     - -77.8
     - 9.8
     - not run
     - not run
     - 8,241
     - e74aadf, ``TILE_VT='LVT RVT'``
     - ``tile_placement.rst``
   * - tile, phase adder as one sum
     - ``tr_tile``
     - placement
     - -208.5
     - -55.7
     - 9.8
     - not run
     - not run
     - 8,075
     - 1257033
     - ``tile_placement.rst``
   * - tile, deeper pipeline, abc without ``dc2``
     - ``tr_tile``
     - placement
     - +3.0
     - 0.0
     - 9.8
     - not run
     - not run
     - 7,822
     - b833d91
     - ``tile_placement.rst``
   * - tile, clock tree and repair
     - ``tr_tile``
     - clock tree
     - +8.0
     - 0.0
     - 7.2
     - not run
     - not run
     - 8,300
     - b833d91, stages of ea0a085
     - ``tile_backend.rst``
   * - tile, routed
     - ``tr_tile``
     - detailed route
     - +7.0
     - 0.0
     - 9.9
     - 0
     - 0
     - 8,363
     - b833d91, stages of ea0a085
     - ``tile_backend.rst``
   * - top, tile abstract with bus pins
     - ``maupin_tr``
     - placement
     - -1,053.7
     - -149.4
     - 10.2
     - not run
     - not run
     - 5,022 (own cells)
     - cd8371e
     - ``top_placement.rst``
   * - top, earlier RTL, placed without timing (RSZ-2008)
     - ``maupin_tr``
     - placement
     - -1,269.1
     - -225.5
     - 10.3
     - not run
     - not run
     - 4,445 (own cells)
     - 011eb77, scratch folder
     - ``top_placement.rst``
   * - top, pipelined hub, transport per tile
     - ``maupin_tr``
     - placement
     - +10.4
     - 0.0
     - 5.0
     - not run
     - not run
     - 4,974 (own cells)
     - b833d91 and the next commit's flow
     - ``top_placement.rst``
   * - tile, routed to GDS and views, signed off
     - ``tr_tile``
     - sign-off (PASS)
     - +22.3
     - 0.0
     - +3.1
     - 0
     - 0
     - 8,182
     - 4319473
     - ``tile_backend.rst``, ``signoff.rst``
   * - top, narrow spines, M8 every 8 um
     - ``maupin_tr``
     - global route, stopped
     - not read
     - not read
     - not read
     - about 11,700
     - not run
     - not read
     - 3e7310a and working-tree flow, folder of its own
     - ``top_backend.rst``
   * - top, clock tree, unbuffered bank enables
     - ``maupin_tr``
     - clock tree, stopped
     - -2,016.8
     - -26.5
     - not reached
     - not run
     - not run
     - not read
     - 4c8d5b4
     - ``top_backend.rst``
   * - top, 20 um spines, enable registers by their gates
     - ``maupin_tr``
     - clock tree
     - -128.5
     - -2.5
     - -64.0
     - not run
     - not run
     - 6,149
     - 4c8d5b4 and the next commit's repair
     - ``top_backend.rst``
   * - top, timing repair on global routes
     - ``maupin_tr``
     - global route, stopped (GRT-0228)
     - -211.6
     - -21.9
     - not read
     - 0
     - not run
     - not read
     - as above
     - ``top_backend.rst``
   * - top, routed to GDS, whole sign-off
     - ``maupin_tr``
     - sign-off (FAIL)
     - -156.1
     - -16.2
     - -109.6
     - 0
     - 0 routed; 104,734 deck markers
     - 6,228 (own cells)
     - 17f7531, final stage of e6187ca
     - ``top_backend.rst``, ``signoff.rst``
   * - top rebuilt, input registers beside their pins
     - ``maupin_tr``
     - clock tree
     - -27.7
     - -0.8
     - -71.3
     - not run
     - not run
     - 6,129
     - fbe169b
     - ``top_rebuild.rst``
   * - top rebuilt, routed
     - ``maupin_tr``
     - detailed route
     - -122.4 (global route estimate)
     - -8.7
     - -72.9
     - 0
     - 0
     - not read
     - fbe169b
     - ``top_rebuild.rst``
   * - ECO trial, incremental global route
     - ``maupin_tr``
     - ECO, stopped (DRT-0218)
     - -128.5 before
     - -9.4 before
     - -42.5 after repair
     - 0
     - not reached
     - not read
     - working tree after 00bb820, earlier layout
     - ``top_rebuild.rst``
   * - ECO trial, changed nets rerouted beside kept wires
     - ``maupin_tr``
     - ECO, stopped at 547,307 violations
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
     - as above
     - ``top_rebuild.rst``
   * - top, ECO with full reroute
     - ``maupin_tr``
     - sign-off (FAIL; patches lost)
     - -114.2
     - -7.2
     - -32.6
     - 0
     - 0 routed; 31,482 Min_Area markers at sign-off
     - 6,700
     - 0110e14
     - ``top_rebuild.rst``, ``own_checks.rst``
   * - global-route repair trial, nets over 100 um on M4 to M7
     - ``maupin_tr``
     - global route with repair
     - -55.6
     - not read
     - +10.0
     - 0
     - not run
     - not read
     - working tree after d2ea751, clock-tree database of 1f1ffab
     - ``top_closure.rst``
   * - ECO trial keeping the routes
     - ``maupin_tr``
     - ECO, stopped at the supply check
     - -70.7 after repair (estimate)
     - -1.84 after repair (estimate)
     - -19.6 after repair (estimate)
     - 0
     - 0
     - not read
     - working tree after d2ea751, routed database of 1f1ffab
     - ``top_closure.rst``
   * - top, long nets on M6/M7, ECO keeping the routes
     - ``maupin_tr``
     - sign-off (OPEN)
     - -38.8
     - -0.30
     - -11.4
     - 0
     - 0
     - 6,600
     - 89fc5cc
     - ``top_closure.rst``, ``own_checks.rst``, ``signoff.rst``
   * - top, trees to 60 ps, long nets from 60 um, ECO in two rounds
     - ``maupin_tr``
     - ECO round 2, stopped with 609 routing violations after a DRT-1231 restart
     - -56.0 at global route; -38.0 after round 2's repair (estimate)
     - -0.79 at global route
     - +9.4 at global route; +10.0 after round 2's repair (estimate)
     - 0
     - 0 at detailed route
     - not read
     - 27c4a37
     - ``top_closure.rst``
   * - top, third grid (M6/M7 feeders)
     - ``maupin_tr``
     - global route, stopped at the stage's time limit in hold repair
     - -92.5 after setup repair
     - -3.50 after setup repair
     - not read
     - 0
     - not run
     - not read
     - 6fdb05d with the grid of ``top_closure.rst``
     - ``top_closure.rst``
   * - top, router in its own session after DRT-1231
     - ``maupin_tr``
     - sign-off (OPEN)
     - -32.2
     - -0.24
     - -3.9
     - 0
     - 0
     - 6,601
     - fec5ce1
     - ``top_closure.rst``
   * - top, every pin held to 320 ps
     - ``maupin_tr``
     - global route, stopped by GRT-0116 in the incremental reroute after repair
     - -23.3 after setup repair
     - -16.10 after setup repair
     - +10.0 after hold repair
     - 131,045 (two M3 edges at 65,523)
     - not run
     - not read
     - 914426f
     - ``top_closure.rst``
   * - top, rotation without a multiplier, every pin held to 320 ps
     - ``maupin_tr``
     - sign-off (OPEN)
     - +11.1
     - 0.00
     - -3.1
     - 0
     - 0
     - 6,388
     - b3d999a
     - ``top_closure.rst``
   * - release 1.0, ``make signoff`` from a clean checkout
     - both
     - sign-off: tile PASS, top OPEN; own checks 12 of 16
     - +11.1 (top), +22.3 (tile)
     - 0.00
     - -3.1 (top)
     - 0
     - 0
     - 6,388 (top)
     - 9a8435f built, a4f37a3 signed off
     - ``release.rst``
   * - top, last ECO stage in two passes on the fifth run's routes
     - ``maupin_tr``
     - sign-off (OPEN on the drop only)
     - +10.9
     - 0.00
     - +7.1
     - 0
     - 0
     - 6,390
     - 7a594f5
     - ``top_closure.rst``
   * - top from synthesis, tile clock view as the top drives it
     - ``maupin_tr``
     - sign-off (OPEN on the drop only)
     - +10.5
     - 0.00
     - +3.0
     - 0
     - 0
     - 6,362
     - e34fe2d (signed off from f0c423a)
     - ``top_closure.rst``

   * - tile from its clock tree stage, clock gates balanced, views with setup
       checks at 150 ps
     - ``tr_tile``
     - sign-off (PASS)
     - +17.4
     - 0.00
     - +4.7
     - 0
     - 0
     - 8,211
     - 86af62f (signed off at 624c226)
     - ``top_closure.rst``
   * - top from its floorplan on that tile, tile gates and leaves balanced,
       useful skew bounded
     - ``maupin_tr``
     - sign-off (OPEN on the drop only); the last ECO stage converged in two
       passes once it moved clock buffers in its first pass only
     - +9.9
     - 0.00
     - +8.6
     - 0
     - 0
     - 6,764
     - efddfe2, 3d19162, 401b6d9 (signed off at 4baeb11)
     - ``top_closure.rst``
   * - tile from its clock tree stage with a clock entry buffer beside its pin
     - ``tr_tile``
     - sign-off (PASS, not recorded)
     - +12.1
     - 0.00
     - +5.9
     - 0
     - 0
     - 8,214
     - 30b3b39 (signed off at ea6af73)
     - ``top_closure.rst``
   * - tile from RTL in a clean checkout, the ninth run's (``make signoff``)
     - ``tr_tile``
     - sign-off (PASS, recorded)
     - +19.2
     - 0.00
     - +5.4
     - 0
     - 0
     - 8,215
     - ea6af73 (signed off at afecfa8)
     - ``top_closure.rst``, ``release.rst``
   * - top from synthesis on that tile, same checkout; the last ECO stage
       closed in one pass
     - ``maupin_tr``
     - sign-off (OPEN on the drop only)
     - +8.3
     - 0.00
     - +7.4
     - 0
     - 0
     - 6,729
     - ea6af73 (signed off at afecfa8)
     - ``top_closure.rst``, ``release.rst``
   * - tenth run: the ninth run's top from its first ECO round with the clock
       driver sizing and skew bound of ada6e6c, in the project's build folder
     - ``maupin_tr``
     - sign-off (OPEN on the drop only, not recorded)
     - +10.4
     - 0.00
     - +5.2
     - 0
     - 0
     - 6,712
     - ada6e6c (signed off at c4f4708)
     - ``top_closure.rst``
   * - tile from RTL in a clean checkout, the eleventh run's (``make signoff``)
     - ``tr_tile``
     - sign-off (PASS, recorded)
     - +19.2
     - 0.00
     - +5.4
     - 0
     - 0
     - 8,215
     - d741e68
     - ``top_closure.rst``, ``release.rst``
   * - top from synthesis on that tile, same checkout, with the ``BUFx12``
       clock entry buffers; the last ECO stage closed in two passes
     - ``maupin_tr``
     - sign-off (OPEN on the drop only, recorded)
     - +9.5
     - 0.00
     - +8.1
     - 0
     - 0
     - 6,726
     - d741e68
     - ``top_closure.rst``, ``release.rst``
   * - twelfth run, tile from RTL in a clean checkout (``make signoff``),
       RTL with the compute reset's capture register
     - ``tr_tile``
     - sign-off (PASS, recorded)
     - +12.1
     - 0.00
     - +5.9
     - 0
     - 0
     - 8,214
     - 8ec0e3f (signed off at 7c02aa3)
     - ``top_closure.rst``, ``release.rst``
   * - top from synthesis on that tile, same checkout; the last ECO stage
       closed in three passes, then the shift-mode hold stage of 7c02aa3
     - ``maupin_tr``
     - sign-off (OPEN on the drop only, recorded)
     - +10.6
     - 0.00
     - +10.0
     - 0
     - 0
     - 6,794
     - 7c02aa3
     - ``top_closure.rst``, ``release.rst``
   * - thirteenth run, top from release 1.3's routed stages, every ECO stage
       holding the clock tree to 60 ps; the first round took two tree repair
       passes, the last ECO stage one pass (``make signoff``)
     - ``maupin_tr``
     - sign-off (OPEN on the drop only)
     - +8.5
     - 0.00
     - +10.0
     - 0
     - 0
     - 6,807
     - 47fd105
     - ``top_closure.rst``, ``release.rst``
   * - fourteenth run, tile port ECO stage on the thirteenth run's shift-mode
       hold stage (``make signoff``)
     - ``maupin_tr``
     - sign-off (OPEN on the drop only, recorded)
     - +13.7
     - 0.00
     - +10.0
     - 0
     - 0
     - 6,811
     - 14195a1
     - ``top_closure.rst``, ``release.rst``

``first_synthesis.rst`` records the cells and flops per unit and the choice of
16 phases, and ``model_lock.rst`` the loop study of the reference model.
