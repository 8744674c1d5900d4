=============
Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. A second review of the plan added cases 13
to 15, and the model study, the first synthesis and the first placements found
cases 16 to 19 in the design as built, the routed top case 20, and an analysis of the released RTL case 21. Each row gives the failing case as found, its severity, the fix that the
specification now contains, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four registers on the phase path against two on the sample path paired
       block b with the phase of block b-1. After one empty cycle at 1.15
       samples per symbol a block got psi 0.926 instead of 0.100 and emitted 28
       symbols instead of 27.
     - serious
     - The samples are delayed in the top so that a block's window and its own
       psi and w load into the tile in the same cycle, from the same valid, at
       the same depth for all tiles.
     - Top testbench runs ``gaps`` and ``vectors`` (case ``gaps_sps115``),
       bit-exact; model loop study across gaps (no symbol slip).
   * - 2
     - A two-stage synchronizer on hresetn cleared a NONSEQ write in the first
       cycle after release while HREADYOUT read 1, so the master saw OKAY for a
       lost write.
     - serious
     - hresetn is the fabric domain's synchronous reset with an input delay.
     - Top testbench run ``fabric_reset``: transfers in the first cycle after
       hresetn ends, at the minimum length.
   * - 3
     - Banks behind their own clock gates saw no edge during reset, so psi and
       every sym_valid were unknown after power-up with no traffic.
     - serious
     - Every clock gate of a register with a reset ORs the reset into its
       enable.
     - Four-state reset simulation with no traffic during reset; testbench
       resets from a random state while idle.
   * - 4
     - A reset of one domain alone changed the handshake's held words while the
       other side used them (address 0 written with 0, or 0 read with OKAY).
     - serious
     - Only the request and acknowledge flops are reset. The held address,
       write data and read data are not, and the specification states the
       outcome of each reset in each phase of a transfer.
     - Top testbench runs ``compute_reset``, ``fabric_reset`` and ``resets``:
       each reset alone in mid-traffic and while idle, both together, and each
       swept over every cycle of a register write, a row write and a read.
   * - 5
     - With both rails on one interleaved 50 um bump array each rail had a bump
       every 71 um, and the top's static drop exceeded its 1.5% share.
     - serious
     - Each rail has its own 50 um array, the two offset by 25 um, fed at points
       spread over each 16 um pad on the M9 straps.
     - Feed points generated in the power grid stage (968 on VDD, 800 on
       VSS); sign-off's ir check at the top with them as sources: 4.53% on VDD
       and 4.54% on VSS against 1.5% with M8 every 16 um, then 2.63% and
       3.74% with M8 every 8 um and via stacks of four cuts a layer, worst
       inside tiles 9 and 12, a miss (``runs/signoff.rst``), again on the
       layout of ``89fc5cc``. The drop lies mostly in M9 and M8 (6.8 and
       7.0 mV), the stacks (8.4 and 6.0 mV) and, for VSS, 3 to 5 um of tile
       M5 between the nearest strap and the pins' middle (13.2 mV); a grid
       with M8 matched to the tile rows and M6/M7 feeders reads 1.37% and
       1.45% in a reproduction of the analysis but breaks a via rule of the
       deck, so it is not built (``runs/top_closure.rst``). A version that
       passes the deck reads 1.33% and 1.38% there, but takes 27% of the M6
       and 18% of the M7 tracks over the tiles, and global route with it left
       setup at -92.5 ps against -52.2 ps, so the miss stays open after three
       grids. The layouts of ``fec5ce1`` and ``b3d999a`` and the sixth closure
       run's (flow of ``7a594f5``) read the same 2.63% and 3.74%; the eighth
       closure run's, with the tile's current at its new 29.86 mW, 2.65% and
       3.77% (sign-off at ``4baeb11``), and the ninth's, release 1.1, the same
       (sign-off at ``afecfa8``), as do the eleventh's, release 1.2
       (``make signoff`` in a clean checkout of ``d741e68``), and the
       twelfth's, release 1.3 (``make signoff`` at ``7c02aa3``).
   * - 6
     - A clock trunk from the south edge put 86 to 106 ps between the spine A
       and spine B tile roots.
     - serious
     - The clock runs to the die centre, and a scripted H-tree reaches all
       sixteen tile clock gates over equal lengths, with the top's registers
       taken from it at matched delay.
     - Skew across both levels after the top's clock tree, from the skew
       script on flat timing of both final netlists (``runs/own_checks.rst``).
       Matched to the tile's latency from its Liberty view: 197.7 ps at SS,
       the tile's registers up to 134 ps later than the stage aimed. Matched
       to the tile's register arrival measured behind its clock driver: the
       stage reads 88.7 ps at SS, the script 156.4 ps at SS and 123.7 ps at
       FF, a miss, between two of the top's own registers (the output
       stage at 696.7 ps, the loop hub at 853.1 ps). With the tree on M6 and
       M7 and the taps balanced again in the ECO stage on the extracted wires
       (``runs/top_closure.rst``, flow of ``89fc5cc``): 115.5 ps at SS, a
       miss, 87.9 ps at FF and 91.1 ps at TT; port skew at the top's port
       registers passes sign-off. On the layout of ``fec5ce1``: 160.9 ps at SS (a tile 11 detector
       register at 727.0 ps, a spine A sum register at 887.9 ps) and
       116.5 ps at TT, misses, and 90.2 ps at FF. On the layout of
       ``b3d999a``: 138.6 ps at SS, a miss (722.2 ps at a tile 11 detector
       register, 860.7 ps at a spine A sum register), 92.0 ps at TT and
       65.2 ps at FF; after the last ECO stage (sixth closure run) 138.4 ps
       at SS. The top's registers come about 50 ps after the tiles' there,
       because the tile's register arrival was measured behind the sign-off's
       ``BUFx2`` on its clock port, which the top does not have; measured with
       the transition the top delivers at the pin and no driver, it is
       42.4 ps earlier at SS. The flow measures it so from ``e34fe2d``; the
       top built on it (seventh closure run) reads 125.7 ps at SS, a miss
       (an input-stage register at 719.8 ps, alone on a clock-gate copy, and
       a spine A sum register at 845.5 ps behind unbounded useful skew), with
       the tile's own registers over 62.4 ps; 86.6 ps at TT and 69.2 ps at FF.
       The eighth closure run balances the tile's clock gates (41.1 ps),
       delays the top's early tile gates, leaves and gate copies, and bounds
       the useful skew to 90 ps over both levels: 90.8 ps at SS (a tile 11
       interpolator register at 774.0 ps, a spine B sum register at
       864.8 ps), 58.7 ps at TT and 51.8 ps at FF, all within 100 ps
       (``make signoff``'s own checks on that layout, sign-off at
       ``4baeb11``). The ninth closure run (release 1.1, the tile with its
       clock entry buffer, ``make signoff`` in a clean checkout) reads
       103.3 ps at SS, a miss (tile 0's interpolator register at 774.3 ps,
       a spine A sum register at 877.6 ps, delayed by three delay buffers for
       setup to an estimate within the 90 ps bound that routing overran by
       15 ps), 65.4 ps at TT and 56.4 ps at FF. With the bound held again on
       the extracted wires and a 20 ps margin (``ada6e6c``), the tenth run
       (the ninth's layout from its first ECO round) reads 83.8 ps at SS, and
       the eleventh closure run (release 1.2, ``make signoff`` in a clean
       checkout of ``d741e68``) 88.6 ps at SS (tile 0's interpolator register
       at 785.8 ps, a loop hub register at 874.4 ps), 55.2 ps at TT and
       50.2 ps at FF, all within 100 ps; the twelfth (release 1.3, ``make
       signoff`` at ``7c02aa3``) 95.6 ps at SS, 63.8 ps at TT and 52.7 ps at
       FF.
   * - 7
     - The window was overwritten one cycle after it loaded, three cycles before
       the coefficients were ready.
     - minor
     - The window is carried beside the phase path to the operand registers.
     - Tile and top testbenches with every sample different from block to
       block, bit-exact.
   * - 8
     - Latency was counted from the last base sample, and with all spare stages
       used it came to 16 cycles from the first.
     - minor
     - Latency is counted from the first base sample with every cycle valid.
       It is 10 cycles, against the limit of 15.
     - Top testbench measures every symbol's latency and fails above 15.
   * - 9
     - The band-edge taps are read two cycles before the rows, so a commit
       between the two reads gave one block old taps and new rows.
     - minor
     - A commit applies to one block, and each bank switches when that block
       reaches it.
     - Tile testbench commits in every cycle position relative to a block,
       bit-exact on symbols and partial sums.
   * - 10
     - A dropped-sample counter under the compute reset would always read zero.
     - minor
     - The counter was removed. Samples during the compute reset are dropped.
     - Top testbench run ``compute_reset``: samples presented throughout the
       reset give no symbol.
   * - 11
     - A byte write to a coefficient row filled the row's other taps with
       undefined data, because the shadow bank has no read path.
     - minor
     - A write narrower than a word gets ERROR and changes nothing.
     - Top testbench run ``registers``: narrow writes at any address expect
       ERROR, and the rows are checked unchanged after the next commit.
   * - 12
     - The tile's flip-flop count was 4,300 in the plan, against about 4,900
       with the detector stages and the carried window.
     - minor
     - The tile is planned at about 79 um, the die at about 370 um.
     - First synthesis, cells and flops per unit in ``runs/``.
   * - 13
     - A register without a reset behind a clock gate that ORs in the reset
       loads its D input in every reset cycle. A write held on the ``hclk``
       side while the compute side samples it was overwritten by whatever was
       on HADDR and HWDATA when hresetn fell.
     - serious
     - A register without a reset has a gate that opens only on its own load
       enable, and load enables never contain a reset term. The held address,
       write data and read data are loaded only when a transfer is taken or
       performed.
     - Top testbench run ``resets`` (each reset swept over every cycle of a
       register write, a row write and a read, checking that a write lands with
       exactly its own address and data or not at all). The sweep does not
       cover tap writes or commits yet.
   * - 14
     - A commit while the stream was idle waited for the next block, so rows
       written after it but before samples resumed were copied with it.
     - serious
     - The commit travels down the tile pipeline as its own token and switches
       each bank at a fixed delay whether or not a block follows. Shadow writes
       take the same path, and the tile clock runs until the row bank has
       switched.
     - Tile testbench run ``config`` (writes right after a commit while idle);
       top testbench run ``coefficients`` (a commit while idle, then the next
       set written before samples resume).
   * - 15
     - The X and Y detector sums were added directly. At half a symbol of skew
       between the polarizations (17.9 ps at 28 GBd) the two tones cancel and
       the loop loses its error signal.
     - serious
     - The hub averages the phase difference between the two sums and rotates
       the Y sum onto the X sum by the nearest multiple of 22.5 degrees before
       taking the error.
     - Model loop study with half a symbol of skew, with and without the
       rotation (``runs/model_lock.rst``); top testbench run ``vectors`` on the
       model's ``skew_sps110`` case.
   * - 16
     - The alignment inputs were ``sx >>> 11``. At the working signal level the
       spine sums stay within a few thousand, so ``dd`` sat at a few LSB, the
       sector stuck at 10 to 12 and the loop locked 0.19 symbol late with
       34.5% EVM at 1.15 samples per symbol.
     - serious
     - The inputs are ``sat12(sx >>> 4)``. The loop then locks within 0.001
       symbol at 13.3% EVM.
     - Model loop study, runs ``sps115_shift11`` against ``sps115_all``
       (``runs/model_lock.rst``); top testbench run ``vectors``.
   * - 17
     - LOCKED counted updates with ``|e|`` under a threshold. A drifting loop
       read LOCKED in 96% of updates and a locked one in 94%, because the error
       of a locked loop is as noisy.
     - minor
     - LOCKED compares a leaky average of the rotated sum's real part with
       ``LOCK_THRESH``, readable as ``LOCK_LEVEL``.
     - Model loop study drift runs; ``test_lock_level_separates_lock_from_drift``
       in the model tests.
   * - 18
     - The tile synthesized to 60,302 cells at 32 phases against the plan's
       25,000. The band-edge detector alone is 32,300 cells.
     - minor
     - ``PHASES`` is 16, the lowest value allowed, which saves 5,800 cells and
       moves EVM by 0.2 points. The specification (section Floorplan and
       budgets, Size) replaces the estimate with the measured size, 61,065
       cells a tile, 48,878 in the top's own logic and 1,025,918 in the block
       against the requirements' 412,000, and names its cause, the detector's
       96 products. The design is not changed to meet the estimate.
     - ``runs/first_synthesis.rst``, the per-unit synthesis reports of both
       levels, and sign-off's size figures of the tile at ``4319473`` and of
       the top at ``1f1ffab``.
   * - 19
     - In the hub, the spine B sum to ``dd`` and ``dd`` through the sector
       search to the rotation table are single cycles. Placed at SS they miss
       941 ps by more than 1 ns.
     - serious
     - The hub registers its inputs, its products, ``e`` with ``dd``, the
       filter and ``w`` in turn, and finds the sector over three stages, so
       ``w`` follows block ``c`` in cycle ``c+15``. The loop still locks in
       every case of the model study.
     - Top placement after the change, +10.4 ps at SS
       (``runs/top_placement.rst``); top testbench runs ``tones``,
       ``workload`` and ``gaps`` against the new hub timing.
   * - 20
     - The hub's product stage multiplied the 23-bit ``sy`` parts by 8-bit
       rotation registers. In the routed top it missed setup by 32.2 ps at SS
       from ``rotate_sin[2]_reg`` to ``real_sine[30]_reg``, 848.7 ps of data
       path behind a launch clock 128.8 ps later than the capture clock.
     - serious
     - The rotation pair takes only 0, 24, 45, 59 and 64 with a sign, so it
       is registered as a sign and a factor code each, and each product is a
       selected sum of shifts, negated where the factor is negative (RTL
       change after the freeze, with the sign-off miss as its reason). The
       products are unchanged bit for bit, so the model and its loop study
       stand. A review of the change asked for the factor codes to be
       registered, as in the form that was timed, rather than decoded from
       the sector register, which also drives the register block; that is
       how it was built. It also noted that with ``sector`` unknown the
       products now read zero rather than unknown in four-state simulation.
     - The old and new hub side by side over 2,000,000 random cycles with
       resets; every sector and every 23-bit value of the product function
       against the specification's table; sign-off's bench, mutants and
       coverage at the top; 707.5 ps against 786.3 ps in isolation at SS
       (``runs/top_closure.rst``). The layout of this RTL (``b3d999a``,
       fifth closure run) meets setup at every corner at sign-off, +11.1 ps
       at SS, where the layout before it missed by 32.2 ps; after the last
       ECO stage (sixth closure run) +10.9 ps, with hold met as well.
   * - 21
     - The compute reset's synchronizer cleared its output asynchronously,
       and nineteen registers (the top's, the input and output stages' and
       one beside each tile) took that edge as data. Copies whose wires put
       the edge on either side of a ``clk`` edge asserted one cycle apart,
       so a commit or row write in flight could reach the banks of some
       tiles and not others, and ``sym_valid`` could clear one edge late.
       Zero-delay simulation always took the edge on the same cycle.
     - serious
     - A capture register behind the synchronizer takes both edges on one
       ``clk`` edge, and every copy samples it (RTL change after the freeze,
       with the failing test as its reason). Assertion and release reach the
       copies one cycle later, and the specification's reset counts and
       clock-enable windows give the new cycles.
     - The compute reset capture test (``tests/reset_capture``, in ``make
       ci``): each copy's input has its own delay within the cycle and
       ``rst_n`` falls at 48 offsets with a token at six depths; it fails on
       the old synchronizer (793 of 864 events apart) and passes on the new.
       The top bench and the clock-enable test with the new counts.
