==========================
Maupin-TR specification
==========================

Maupin-TR is the timing recovery of a 100ZR coherent receiver. It sits between
chromatic-dispersion compensation and the adaptive equalizer, and takes one block
of 32 complex samples per polarization and cycle of the 1.0625 GHz compute clock.
The ADCs run at 1.1 to 1.2 samples per symbol, so the block resamples each
polarization to one value per symbol with a four-tap polyphase interpolator and
closes one timing loop for both polarizations, which share the transmitter's
symbol clock. Sixteen identical tiles (``tr_tile``) do the arithmetic, eight per
polarization. The top (``maupin_tr``) holds the input and output stages, the
broadcast and reduction spines, the loop hub, the register block with its
AHB-Lite slave and the clock-enable control.

The design is built as two levels on ASAP7. The tile is hardened once and placed
sixteen times. This document fixes the function cycle by cycle, every width and
rounding, the resets and the physical budgets. The reference model in
``model/`` follows it bit for bit.

Terms and formats
=================

Numbers are two's complement unless marked unsigned. ``x >>> k`` is an
arithmetic right shift (rounds towards minus infinity). ``x[a:b]`` is a bit
field. A phase is unsigned, in units of 2^-24 symbol, and wraps modulo one
symbol.

.. list-table:: Parameters and formats
   :header-rows: 1

   * - Name
     - Value or format
   * - ``PHASES``
     - coefficient phases per row bank, 16 to 64, set to 16 in ``tr_pkg``
       for the reason that the size record in ``runs/`` gives
   * - Sample
     - 6-bit signed I and 6-bit signed Q, I in the low bits
   * - Symbol
     - 8-bit signed I and 8-bit signed Q, I in the low bits, one fraction bit
       more than the sample
   * - Interpolator tap
     - 8-bit signed, Q1.6
   * - Band-edge tap
     - 8-bit signed real part in bits 7:0, 8-bit signed imaginary part in
       bits 15:8
   * - ``psi``, ``w``
     - 24-bit unsigned phase and phase step
   * - ``phs_scale``
     - 16-bit unsigned, U7.9, equal to ``PHASES`` times ``r = 1/W_NOM``,
       rounded to nearest

Sample stream and phase
=======================

A cycle with ``smp_valid`` high carries one block of 32 consecutive samples of
each polarization, sample 0 earliest. Sample ``n`` of polarization ``p`` is at
bits ``12*(32*p+n)`` upward of ``smp_data``. A cycle with ``smp_valid`` low
carries nothing, and all indexing below counts valid blocks.

The loop holds a symbol phase ``psi``, the phase at local sample -2 of the
current block, and a step ``w``, the phase advance per sample. ``w`` is the
symbol rate over the sample rate, between 0.833 and 0.909 in service, and
hardware keeps it in [0.75, 1). After every valid block ``psi`` advances by
``32*w`` modulo one.

Tile ``j`` (0 to 15) serves polarization ``p = j / 8`` as tile ``t = j mod 8``.
It owns four sample intervals ``i`` = 0 to 3, interval ``i`` starting at local
sample ``n_i = 4t - 2 + i``. The phase at the start of interval ``i`` is

   ``theta_i = (psi + (4t + i) * w) mod 2^24``

and the interval holds a symbol exactly when ``theta_i + w`` carries out of 24
bits. Because ``w`` is at least 0.75 and below 1, every interval holds at most
one symbol and every tile three or four. The 32 intervals of a block start at
sample -2, so a symbol near the end of a block belongs to the next block, and
every sample that a tile needs is in the current block or among the last three
samples of the previous valid block. The window of tile ``t`` is local samples
``4t-3`` to ``4t+3`` (window index ``m = n - (4t-3)``, 0 to 6). Window samples
at negative local indices come from the previous valid block of the same
polarization (sample ``32+n``). After a reset, and until the first valid block
has passed, they are zero.

Phase index
-----------

For an interval holding a symbol, the symbol lies a fraction
``mu = (1 - theta_i) / w`` of a sample after ``n_i``. The hardware replaces
``1/w`` by the programmed nominal ratio held in ``phs_scale``:

   ``d_i = (2^24 - theta_i) mod 2^24`` (24 bits)

   ``k_i = min(PHASES - 1, (d_i[23:12] * phs_scale) >> 21)``

``k_i`` is the coefficient row used for the symbol of interval ``i``. With
``w`` within a few hundred ppm of the nominal value, the error of ``mu`` stays
far below one row step.

Slot map
--------

The tile emits up to four symbols per cycle in slots ``s`` = 0 to 3. Let
``c_i`` be the carry of interval ``i``. If all four carry, slot ``s`` takes
interval ``s``. Otherwise exactly one interval ``z`` has no carry, slot ``s``
takes interval ``s`` for ``s < z`` and interval ``s + 1`` for ``s >= z``, and
slot 3 is not valid. So slots 0 to 2 are valid for every valid block, and
slot 3 only when all four intervals carry.

Interpolator
------------

Slot ``s`` with interval ``i`` and row ``k`` uses window samples ``x_m``,
``m = i`` to ``i + 3`` (local samples ``n_i - 1`` to ``n_i + 2``), and the four
taps ``h_0`` to ``h_3`` of active row ``k``, tap ``q`` in bits ``8q+7:8q`` of
the row. For each of I and Q separately:

   ``acc = sum over q of h_q * x_(i+q)`` (16-bit signed)

   ``y = sign(acc) * ((|acc| + 16) >> 5)``, then saturated to [-128, 127]

This is rounding half away from zero at bit 5. A slot that is not valid keeps
its last symbol on its data bits.

Band-edge timing-error detector
-------------------------------

For each interval ``i`` the detector filters the window samples ``x_i`` to
``x_(i+3)`` (complex, ``x = xI + j xQ``) with the four band-edge taps
``b_q = bR_q + j bI_q`` of the active tap bank and with their conjugates:

   ``u_i = sum over q of b_q * x_(i+q)``

   ``l_i = sum over q of conj(b_q) * x_(i+q)``

Each part of ``u_i`` and ``l_i`` fits 16 bits. They are reduced to 10 bits as
``u' = u >>> 6`` and ``l' = l >>> 6`` for each part. Then

   ``p_i = u'_i * conj(l'_i)`` (20-bit parts), ``p'_i = p_i >>> 8`` (12-bit parts)

and ``p'_i`` is derotated by the phase of its interval start. The table index is
``a_i = (theta_i[23:19] + theta_i[18]) mod 32`` (``theta_i`` rounded to 32
steps), with ``C_a = round(64 cos(2 pi a/32))`` and
``S_a = round(64 sin(2 pi a/32))``:

   ``qR_i = p'R_i * C_a + p'I_i * S_a``

   ``qI_i = p'I_i * C_a - p'R_i * S_a``

The tile's partial sum is ``ted_sum = (sum over i of q_i) >>> 1`` for each part,
20 bits, real part in bits 19:0 and imaginary part in bits 39:20. No saturation
is needed at any step of the detector.

.. list-table:: Derotation table (a = 0 to 7; later entries follow from symmetry)
   :header-rows: 1

   * - a
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``C_a``
     - 64
     - 63
     - 59
     - 53
     - 45
     - 36
     - 24
     - 12
   * - ``S_a``
     - 0
     - 12
     - 24
     - 36
     - 45
     - 53
     - 59
     - 63

``C_(a+8) = -S_a``, ``S_(a+8) = C_a`` for every ``a``, indices modulo 32.

Loop hub
========

Spine A adds the partial sums of tiles 0 to 7 to ``sx`` and spine B those of
tiles 8 to 15 to ``sy`` (23-bit parts). The two sums are not added directly.
Because nothing ahead of the block aligns the polarizations, their detector
tones can differ in phase, and at half a symbol of skew they cancel. The hub
therefore keeps a slow average ``dd`` of their phase difference and rotates
``sy`` onto ``sx`` by the nearest multiple of 22.5 degrees.

Polarization alignment
----------------------

   ``sx' = sat12(sx >>> 4)``, ``sy' = sat12(sy >>> 4)`` (12-bit parts,
   saturated to [-2048, 2047])

The shift is small because the spine sums of a QPSK stream at the ADC's working
level stay within a few thousand, and a larger shift leaves ``dd`` at a few
LSB, so that the sector no longer follows the skew.

   ``pp = sx' * conj(sy')`` (25-bit parts)

   ``dd <= dd + ((pp - dd) >>> 6)`` for each part (25-bit signed register,
   reset to zero)

The sector ``g`` (0 to 15) of ``dd`` is found with ``A = |ddR|`` and
``B = |ddI|``:

   ``h = (256 B > 51 A) + (256 B > 171 A) + (171 B > 256 A) + (51 B > 256 A)``

   ``g = h`` if ``ddR >= 0`` and ``ddI >= 0``, ``g = 8 - h`` if ``ddR < 0`` and
   ``ddI >= 0``, ``g = 8 + h`` if both are negative, ``g = (16 - h) mod 16`` if
   ``ddR >= 0`` and ``ddI < 0``.

The sector is found over three register stages that load in every cycle and
reset to zero: the first holds ``A``, ``B`` and the signs of ``ddR`` and
``ddI``, the second the four comparisons of ``h`` and the two signs, and the
third ``g`` with its rotation pair. So ``g`` in a cycle is the sector of
``dd`` as it stood three cycles before.

The rotation uses the derotation table at twice the index, ``C_(2g)`` and
``S_(2g)``. The timing error is

   ``e = 64 * sxI + syI * C_(2g) + syR * S_(2g)`` (32-bit signed)

The hub works on a block's spine sums over four register stages (cycles
``c+11`` to ``c+14`` of the pipeline table). Its input registers take ``sx``,
``sy`` and the aligned ``sx'``, ``sy'`` from the spines. Its product registers
take the four products ``syI * C_(2g)``, ``syR * S_(2g)``, ``syR * C_(2g)`` and
``syI * S_(2g)``, with ``g`` as it stands in the cycle that they load, the four
products of ``pp`` and ``sx`` itself. ``C_(2g)`` and ``S_(2g)`` take only the
values 0, 24, 45, 59 and 64 with a sign, so the rotation pair is held as a
sign and a factor each, and each of the four products is a selected sum of
shifts of the ``sy`` part (``64 = 2^6``, ``59 = 2^6 - 2^2 - 1``,
``45 = 2^5 + 2^3 + 2^2 + 1``, ``24 = 2^4 + 2^3``), negated where the factor is
negative. The products equal those of a multiplier bit for bit. The next
stage sums them to ``e`` and ``er`` and updates ``dd``. A hub update is the cycle in which a valid block's products
are in the product registers (cycle ``c+12``), with ``e``, ``er`` and ``dd``
loaded at its end. Every stage has its own valid bit, reset to zero, and its
data registers load only when their valid input is high.

Loop filter
-----------

The filter is proportional-integral with power-of-two gains ``KP`` and ``KI``
(shift counts, 0 to 31). The integrator ``integ`` is 40 bits unsigned in units
of 2^-40. With the loop enabled, in the cycle after each hub update (``e``
valid, cycle ``c+13``)

   ``integ <= clamp(integ + (e >>> KI), W_MIN * 2^16, W_MAX * 2^16 + 65535)``

   ``prop <= e >>> KP``

and in every cycle

   ``w <= clamp((integ >> 16) + prop, W_MIN, W_MAX)``

so ``w`` follows a new ``integ`` and ``prop`` one cycle later (cycle ``c+15``).
With the loop enabled, ``integ`` and ``prop`` change only after hub updates,
and ``w`` is recomputed from them in every cycle, so a write to ``W_MIN`` or
``W_MAX`` applies at once.

where ``clamp(v, lo, hi) = min(max(v, lo), hi)`` computed without overflow, so
``hi`` wins when ``lo > hi``. With the loop disabled, ``integ = W_NOM * 2^16``,
``prop = 0`` and ``w = W_NOM`` in every cycle. The sign of ``e`` is such that a
symbol grid that runs late raises ``w``.

Lock indication
---------------

A single error value cannot tell lock from drift, because the error of a locked
loop is as noisy as that of a drifting one. Lock is judged from the real part of
the rotated sum, which is large and positive only while the detector tone is
held at the lock point. On each hub update, together with ``e`` and from the
same product registers,

   ``er = 64 * sxR + syR * C_(2g) - syI * S_(2g)`` (32-bit signed)

and one cycle later, together with ``integ``,

   ``lock_level <= lock_level + ((er - lock_level) >>> 8)`` (32-bit signed
   register, reset to zero)

``STATUS.LOCKED`` is ``lock_level > LOCK_THRESH``, compared as signed numbers.

Phase accumulator
-----------------

``psi`` (24 bits) and ``w`` are registers of the hub. A valid block in the input
stage takes the current ``psi`` and ``w`` into the broadcast registers, and
``psi <= (psi + 32*w) mod 2^24`` in the same cycle.

Pipeline
========

Cycle ``c`` is the cycle in which a block is on ``smp_*`` with ``smp_valid``
high. A register of stage ``k`` holds that block's data in cycle ``c + k``.

.. list-table:: Pipeline
   :header-rows: 1

   * - Cycle
     - Symbol path
     - Detector and loop path
     - Place
   * - c+1
     - input register, three-sample history
     - valid to the hub, ``psi`` and ``w`` read
     - west strip
   * - c+2
     - sample transport register, one window per tile
     - broadcast registers (``psi``, ``w``, write bus)
     - beside each tile, spines
   * - c+3
     - tile input registers (T1)
     - tile input registers (T1), band-edge taps read
     - tile
   * - c+4
     - ``theta_i``, carries, ``d_i``, ``a_i`` (T2)
     - half sums of the four real filter sums
       ``sum bR*xR``, ``sum bI*xI``, ``sum bR*xI``, ``sum bI*xR``, over taps 0
       and 1 and over taps 2 and 3 (T2)
     - tile
   * - c+5
     - slot map, row index per slot (T3)
     - ``u'``, ``l'`` (T3)
     - tile
   * - c+6
     - coefficient rows and sample operands (T4)
     - products ``u'R*l'R``, ``u'I*l'I``, ``u'I*l'R``, ``u'R*l'I`` (T4)
     - tile
   * - c+7
     - 32 products, summed in pairs, taps 0 and 1 and taps 2 and 3 (T5)
     - ``p'``, ``C_a``, ``S_a`` (T5)
     - tile
   * - c+8
     - sum, round, saturate, tile output (T6)
     - products ``p'R*C_a``, ``p'I*S_a``, ``p'I*C_a``, ``p'R*S_a`` (T6)
     - tile
   * - c+9
     - output register, ``sym_*`` ports
     - ``ted_valid``, ``ted_sum`` (T7)
     - east strip, tile
   * - c+10
     -
     - spine sums ``sx``, ``sy``
     - spines
   * - c+11
     -
     - hub input registers ``sx``, ``sy``, ``sx'``, ``sy'``
     - hub
   * - c+12
     -
     - hub product registers
     - hub
   * - c+13
     -
     - ``e``, ``er``, ``dd`` updated
     - hub
   * - c+14
     -
     - ``integ``, ``prop``, ``lock_level``
     - hub
   * - c+15
     -
     - ``w``
     - hub

A stage holds at most the sum of two 8 by 6 bit products, a single wider
product, or a sum without products, which keeps each stage within one cycle at
SS. The pairwise and half sums do not change any result, because every sum is
exact until the shift that follows it.

The row read of T4 is one cycle from the row index register of T3 to the
operand register. A block in the input stage in cycle ``c+15`` or later, so on
the port in cycle ``c+14`` or later, uses the ``w`` that block ``c`` produced.
The hub's product registers use ``g`` as it stands in cycle ``c+11``, the
sector of ``dd`` as it stood in cycle ``c+8``.

Latency
-------

Latency is counted with every cycle valid, from the cycle in which a symbol's
first base sample (the earliest of the four samples it is interpolated from) is
on ``smp_*`` to the cycle in which the symbol is on ``sym_*``. A symbol of a block on the port in cycle ``c`` leaves in cycle
``c + 9``. The first three intervals of tile 0 and tile 8 start with samples of
the previous block, so their symbols take 10 cycles. The limit is 15.

Configuration path
==================

Coefficient rows and band-edge taps are written through the register block onto
one write bus (``cfg_wr_en``, ``cfg_wr_addr``, ``cfg_wr_data``, ``cfg_commit``)
that is broadcast to all sixteen tiles at the same depth as the samples. Address
0 to 63 is a coefficient row (rows from ``PHASES`` up are ignored), address 64
to 67 is band-edge tap 0 to 3, and addresses 68 to 127 are ignored. A commit is
a cycle with ``cfg_commit`` high and no write. The bus carries at most one write
or commit per cycle, and ``cfg_wr_en`` and ``cfg_commit`` are never high
together.

Each tile holds both banks twice, shadow and active. A write goes to the shadow
bank. A commit copies every shadow row and tap to the active bank. The commit
travels down the pipeline as its own token, whether or not a block follows, and
each bank switches when the token reaches the stage that reads it. Shadow
writes take the same path, so writes and commits always take effect in bus
order.

.. list-table:: Bank timing in the tile
   :header-rows: 1

   * - Event in T1 register in cycle ``k``
     - Band-edge taps
     - Coefficient rows
   * - write
     - shadow written at the end of ``k``
     - shadow written at the end of ``k + 2``
   * - commit
     - active bank copied at the end of ``k``
     - active bank copied at the end of ``k + 2``

So a block that reaches T1 in the same cycle as a commit uses the old taps and
the old rows, and a block that reaches T1 in a later cycle uses the new ones in
both banks. At the top, a commit issued in the input stage in cycle ``c`` applies
to the first valid block that is in the input stage after cycle ``c``, in every
tile. The top's clock-enable control keeps each tile's clock running until a
commit has reached the row bank.

A compute reset clears the write and commit tokens in every tile alike, and a
token that has not yet reached its bank is lost for that bank. Because the taps
take a token at the end of its T1 cycle and the rows two cycles later, a reset
in between leaves a tap write or the tap half of a commit done and a row write
or the row half of the commit undone. The new taps then stand with the old
rows. After a compute reset during configuration, software repeats the row
writes that were in flight and commits again.

Clocks and clock enables
========================

``clk`` (941 ps) clocks everything but the fabric side of the AHB-Lite slave,
which runs on ``hclk`` (2.5 ns), asynchronous to ``clk``. Each tile's clock
comes from a clock gate in the spine beside the tile's clock pin. Each gate's
enable comes from a register of its own, which the layout places beside the
gate, so that the enable reaches the gate within the cycle. The sixteen
registers are equal and are declared keep so that synthesis does not merge them
into one that would drive every gate across the die. Register banks of the top
are gated by their own load enables. Every clock gate takes ``scan_en`` on its
test enable. Inside the tile, the clock pin drives a single entry buffer beside
the pin, and that buffer drives the root of the tile's tree at its centre, so
that no tree pin sees the pin's own drive over the tile's wire: every pin of
both levels' clock trees is held to 60 ps of transition at every corner.

A register with a reset has its clock gate enable ORed with the reset. A
register without a reset (data, held handshake words, coefficient banks) has a
gate that opens only on its own load enable, so a reset never loads it.

Tile clock timing
-----------------

With ``scan_en`` low, a tile's clock runs in a cycle when its gate's enable is
high in that cycle, and the tile's registers then load at the rising edge that
ends the cycle. All sixteen enables are equal. Each event below holds them high
over a window of cycles counted from the cycle of the event, and they are low
in every cycle that no window covers. The tile clocks stop in the first cycle
that no window covers and restart in the first cycle that a window covers
again.

.. list-table:: Tile clock enable windows
   :header-rows: 1

   * - Event
     - Cycle
     - Enable high
     - Clocks stop in
     - Clocks restart in
   * - valid block on ``smp_*`` taken by the input stage
     - ``c``
     - ``c+2`` to ``c+9``
     - ``c+10``
     - ``c+2``
   * - write or commit in the input stage of the write bus
     - ``k``
     - ``k+1`` to ``k+4``
     - ``k+5``
     - ``k+1``
   * - ``rst_n`` falls
     - ``r``
     - ``r+3`` to ``s+4``
     -
     - ``r+3``
   * - ``rst_n`` rises
     - ``s``
     -
     - ``s+5``
     -

``rst_n`` falls or rises in cycle ``r`` or ``s`` when it changes between the
rising edges that open and close that cycle, at least a setup time before the
closing edge. A change closer to that edge can count in the next cycle.

A block's window ends with the cycle whose closing edge clears its
``ted_valid``, so a tile whose clock stops has cleared ``sym_valid`` and
``ted_valid``, and no valid flag is ever held high by a stopped clock. Around a
run of cycles without valid samples, with the last valid block in cycle ``c``
and the next in cycle ``c'``, the clocks stop in cycle ``c+10`` and restart in
cycle ``c'+2`` when ``c'`` is ``c+9`` or later. A shorter run leaves them
running. A write or commit keeps them running until it has reached the row bank
at the end of cycle ``k+4``, which for a commit is the switch of the active
rows.

The clocks run through every reset, so that each tile registers its own reset,
which is asserted in the tile from cycle ``r+3`` to cycle ``s+4``. They stop in
cycle ``s+5`` even when samples follow at once, because the first block that the
input stage takes is on ``smp_*`` in cycle ``s+4`` and restarts them in cycle
``s+6``.

Register block and AHB-Lite slave
=================================

The slave is an AHB-Lite slave on ``hclk`` with a 12-bit byte address. The
registers live in the compute domain and are reached over a four-phase request
and acknowledge handshake. A transfer is held with ``HREADYOUT`` low until the
compute side has performed it, so transfers take effect in the order in which
they were issued, and a write that completes with OKAY has reached the input
stage of the write bus or the register.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``INFO``
     - RO
     - see fields
     - 6:0 ``PHASES``, 12:8 tile count (16)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0600
     - 0 ``LOOP_EN``, 12:8 ``KP``, 20:16 ``KI``
   * - 0x008
     - ``W_NOM``
     - RW
     - 0x00DE_9BD3
     - 23:0 nominal ``w`` (1/1.15); bits 23:22 are fixed at 1
   * - 0x00C
     - ``W_MIN``
     - RW
     - 0x00C0_0000
     - 23:0 lower bound of ``w``; bits 23:22 are fixed at 1
   * - 0x010
     - ``W_MAX``
     - RW
     - 0x00FF_FFFF
     - 23:0 upper bound of ``w``; bits 23:22 are fixed at 1
   * - 0x014
     - ``PHS_SCALE``
     - RW
     - ``PHASES`` x 1.15 x 512, rounded (0x0000_24CD at ``PHASES`` = 16)
     - 15:0 ``PHASES`` times ``1/W_NOM``, U7.9
   * - 0x018
     - ``COMMIT``
     - WO
     - 0
     - writing 1 to bit 0 issues a commit; reads return 0
   * - 0x01C
     - ``LOCK_THRESH``
     - RW
     - 0x0002_0000
     - 31:0 signed threshold on ``lock_level``, about half the locked
       ``lock_level`` at a sample rms of 11 LSB per part with the band-edge
       taps of the Maupin-TR integration notes, section Programming;
       ``lock_level`` scales with the square of the sample amplitude
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - 0 ``LOCKED``, 1 ``AT_MIN`` (``w`` equals ``W_MIN``), 2 ``AT_MAX``
       (``w`` equals ``W_MAX``), 19:16 sector ``g``
   * - 0x024
     - ``W_CUR``
     - RO
     - ``W_NOM``
     - 23:0 current ``w``
   * - 0x028
     - ``BLOCKS``
     - RO
     - 0
     - 31:0 valid blocks accepted, wrapping
   * - 0x02C
     - ``LOCK_LEVEL``
     - RO
     - 0
     - 31:0 ``lock_level``, signed
   * - 0x100 + 4r
     - ``COEF[r]``
     - WO
     -
     - row ``r`` (0 to 63), tap ``q`` in bits 8q+7:8q; reads return 0
   * - 0x200 + 4q
     - ``BE_TAP[q]``
     - WO
     -
     - band-edge tap ``q`` (0 to 3), 7:0 real, 15:8 imaginary; reads return 0

The register is selected by ``HADDR[11:2]``. Unmapped addresses read as zero
and ignore writes, with OKAY. Fields not listed read as zero and ignore writes.
Reads of any size up to a word return the whole word. A write narrower than a
word, at any address, gets an ERROR response and changes nothing, because the
coefficient write port takes whole rows. A transfer with ``HSIZE`` above a word
gets ERROR. A NONSEQ or SEQ transfer while the compute domain is in reset gets
ERROR. IDLE and BUSY transfers get a zero-wait OKAY in every state. ERROR is
answered on the fabric side without a request to the compute side and takes the
usual two cycles (``HREADYOUT`` low, then high, ``HRESP`` high in both). Every
other transfer goes over the handshake, and its data phase lasts at most 8
``hclk`` cycles (7 wait states) with both clocks at their periods. ``HRDATA`` changes only when a read
completes with OKAY and holds that data until the next one. A read of
``STATUS``, ``W_CUR``, ``BLOCKS`` or ``LOCK_LEVEL`` returns the value in one ``clk`` cycle
between the address phase and the completion. ``PHS_SCALE`` is written only
while the stream is idle, because a block in flight may use either value.

Resets
======

``rst_n`` resets the compute domain. It asserts asynchronously at a two-stage
synchronizer, which releases it synchronously, and a capture register behind
the synchronizer takes both edges on one ``clk`` edge. Every register of the
compute reset copies that capture register: the top's own, the input stage's,
the output stage's and one beside each tile, from which the tile's reset is
registered once more. All copies therefore assert and release in the same
cycle. The assertion reaches the copies at the second rising ``clk`` edge after
``rst_n`` falls, and ``sym_valid`` is zero from the third. A fall within a
setup time of the first edge can reach them one edge later.
``hresetn`` resets the fabric side. The fabric releases it on an ``hclk`` edge,
as AHB requires, so it is used directly as a synchronous reset.

.. list-table:: Reset lengths and release
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First accepted transfer after release
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles, whichever is longer, with both
       clocks running
     - the block on ``smp_*`` at the fifth rising ``clk`` edge after
       ``rst_n`` rises (``rst_n`` rising at least a setup time before the
       first); an AHB transfer whose address phase is sampled at the
       fifth or a later rising ``hclk`` edge after ``rst_n`` rises (one sampled
       at the first, second or third gets ERROR, at the fourth either)
   * - ``hresetn``
     - 4 ``hclk`` cycles and 4 ``clk`` cycles, whichever is longer, with both
       clocks running
     - an AHB transfer in the first cycle after ``hresetn`` rises

The edge counts after ``rst_n`` rises hold at the nominal periods. At other
periods a transfer sampled at the first or second rising ``hclk`` edge after the
rise, or within 3 ``clk`` cycles and 1 ``hclk`` cycle of it, gets ERROR, and one
sampled later than 4 ``clk`` cycles and 3 ``hclk`` cycles after it is performed.

What ``rst_n`` clears: every valid, the write bus and commit tokens, the
handshake's acknowledge and its compute-side request synchronizer (held at zero
through its input while the reset is asserted), ``psi``
(to 0), ``w``, ``integ``, ``prop``, ``dd``, ``g``, ``lock_level``, ``BLOCKS``,
the sample history (to zero) and every RW register (to its reset value).
Coefficient rows and band-edge taps, shadow and active, keep their contents.
Samples presented while the compute domain is in reset are dropped.

What ``hresetn`` clears: the slave's state, the request flop and the fabric-side
acknowledge synchronizer (held at zero through its input). ``HREADYOUT`` is high and ``HRESP`` OKAY from the
first rising ``hclk`` edge that samples ``hresetn`` low. The held address, write data and read data are never reset.

.. list-table:: Outcome of a reset during a transfer
   :header-rows: 1

   * - Phase of the transfer when the reset asserts
     - ``hresetn`` alone
     - ``rst_n`` alone
   * - address phase accepted, request not yet raised
     - transfer abandoned, nothing written
     - ERROR, nothing written
   * - request raised, not yet seen by the compute side
     - the compute side may still see it and perform the access with the held
       address and data, or not at all; never another address or value
     - ERROR, nothing written
   * - access performed, acknowledge not yet seen by the fabric
     - the write has taken effect; the fabric never sees its completion
     - ERROR; a coefficient or tap write or a commit has reached the shadow
       or active banks of all tiles or of none, a register write is cleared
       by the reset
   * - acknowledge seen
     - the transfer has completed
     - the transfer completes with OKAY and the held read data

The rows of the table are the phase of the transfer when the compute side's
reset takes effect. The fabric sees it up to three ``hclk`` cycles later, so a
transfer whose acknowledge the fabric sees in that time completes with OKAY.
With both resets together the transfer is abandoned and every register of the
map returns to its reset value. ``HRDATA`` keeps the last read data, and a row
or tap write that the compute side had already performed has reached its shadow
bank in all tiles or in none, the taps two cycles ahead of the rows (section
Configuration path). An AHB transfer while the
compute domain is in reset gets ERROR. The compute side sees ``rst_n`` within
two ``clk`` cycles and the fabric within two ``clk`` cycles and three ``hclk``
cycles, which the minimum lengths cover.

Scan and test
=============

Every flip-flop is a scan flip-flop with a synchronous reset or none, because
ASAP7 has no scan flip-flop with an asynchronous one. The two flops of the
``rst_n`` synchronizer are the exception, and in ``scan_mode`` the synchronizer
is bypassed so that ``rst_n`` drives the compute reset directly. ``scan_en``
holds every clock gate open. The top has 18 chains: chain ``j`` (0 to 15)
through tile ``j``'s own chain, chain 16 through the top's ``clk`` registers and
chain 17 through its ``hclk`` registers. No chain ends on a synchronizer's first
stage. In ``shift`` mode both clocks run at 10 ns.

Floorplan and budgets
=====================

The tile is square at 58% starting utilization and routes on M1 to M5. The
window enters on the west edge (M4) in sample order, symbols leave on the east
edge (M4) in slot order, and ``phs_*``, ``cfg_*``, ``ted_*``, ``tile_index``,
``clk``, ``rst_n`` and scan pins are on the north edge (M5), with ``clk`` at
the middle. The coefficient banks sit between the phase adder under the north
edge and the multipliers towards the east.

The size follows from the synthesized cell area. At 16 phases the tile maps to
7,335 um2, or 7,622 um2 with its scan flops. At 58% that needs about 13,150 um2
of core, and the floorplan makes it a square of 114.75 um with the tap cells and
whole rows, inside a die of 116.9 um. Each edge has room for far more pins than it takes (85 on the west,
68 on the east and 154 on the north edge, at pitches of 1.3, 1.6 and 0.7 um).

The top is square. Sixteen tiles form four rows of four, tile ``j`` in row
``j / 4`` and column ``j mod 4`` counted from the south-west. Rows 1 and 3 are
mirrored about the x axis, so rows 0 and 1 face spine A with their north edges
and rows 2 and 3 face spine B. Plain channels between tiles are 10 um wide,
within the limit of 12 um, and hold only wires, repeaters and clock buffers. A
west strip holds the input stage, an east strip the output stage, and a south
strip the register block, the AHB-Lite slave and the clock and reset entry.
Signals route to M7, and M8 and M9 carry power only.

Four tiles of 116.9 um and three channels of 10 um take 497.6 um in each
direction. The strips are sized for the top's own cells at 30% use and are at
least 10 um wide. The spines are sized by their wires: the sample buses to the
per-tile transport registers, the broadcast, the write bus and the partial sums
put 650 to 790 nets across spine A's band and 500 to 590 across spine B's at
the busiest column, and M2, M4 and M6 give about 37 usable horizontal tracks a
um, so each spine is at least 20 um deep. The strips and spines add about
36 um, so the die is 533.5 um a side.

Size
----

The requirements estimate about 25,000 cells a tile and about 412,000 placed
cells for the block. The block as built is about 2.5 times as large. The
tables give the cells and flops of each unit at ``PHASES`` = 16, from the
synthesis of the twelfth closure run (RTL of ``8ec0e3f``), counted before the
netlist is flattened.

.. list-table:: ``tr_tile`` per unit, synthesized
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - band-edge detector (``u_band_edge_ted``)
     - 33,049
     - 1,649
   * - coefficient register file (``u_coef_bank``)
     - 5,390
     - 1,152
   * - four interpolators (``g_slot[s].u_interpolator``)
     - 9,061
     - 312
   * - slot map and row index (``u_slot_map``)
     - 4,010
     - 21
   * - phase adder (``u_phase_adder``)
     - 2,240
     - 76
   * - sample window and select (``u_sample_select``)
     - 1,035
     - 360
   * - tile logic outside the units
     - 614
     - 300

.. list-table:: ``maupin_tr`` own logic per unit, synthesized
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - loop hub (``u_loop_hub``)
     - 11,106
     - 769
   * - input stage with its sixteen transport units
     - 4,725
     - 2,234
   * - output stage (``u_output_stage``)
     - 2,312
     - 1,089
   * - spines A and B
     - 2,780
     - 304
   * - register block and AHB-Lite slave with their synchronizers
     - 1,290
     - 287
   * - clock enables and ``rst_n`` synchronizer with its capture register
     - 62
     - 23
   * - top logic outside the units
     - 26
     - 1

The band-edge detector is 60% of the tile and alone exceeds the estimate for
the whole tile. Its 96 real products (64 of 8 by 6 bits, 16 of 10 by 10 and 16
of 12 by 8) cost about 330 cells each on ASAP7 with their adder trees, about
32,000 cells a tile (``runs/first_synthesis.rst``). The rest of the tile,
22,350 cells, is within the estimate. ``PHASES`` is already at the lowest value
allowed.

The flat netlists, with their tie cells and buffers, have 55,478 cells in the
tile and 22,333 in the top's own logic. The final netlists have 61,402 cells
in the tile and 47,048 standard cells in the top; counted by instance name,
the top's final netlist holds 8,692 hold buffers, 14,720 repeaters and repair
buffers and 2,021 clock buffers that the layout added
(``scripts/added_cells.py``). The measured figures below, from the twelfth
closure run's sign-off (release 1.3), replace the estimate.

.. list-table:: Size in cells
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Synthesized
     - Final netlist
   * - ``tr_tile``
     - about 25,000
     - 55,478
     - 61,402
   * - ``maupin_tr`` own logic
     -
     - 22,333
     - 47,048
   * - block, 16 tiles and the top's own logic
     - about 412,000 placed
     - 909,981
     - 1,029,480

Both levels are within the specification's cell limits, which allow 1.5 times
the planned 50,000 cells of the tile and 24,000 of the top's own logic in
synthesis. The design is not changed to meet the estimate.

Long top nets
-------------

The tiles block M1 to M5, so a top net that crosses a tile can only use M6
and M7, while a net in a channel, spine or strip can take any layer from M2.
The kit's wires differ by a factor of four in resistance, and the slew that a
wire adds grows with the square of its length. The table gives each layer's
resistance and capacitance (the kit's values that the flow estimates with) and
the unrepeated length at which the wire alone adds an Elmore delay of 45 ps,
which is about 100 ps of slew at SS.

.. list-table:: Routing layers for long top nets
   :header-rows: 1

   * - Layer
     - Ohm/um
     - fF/um
     - Length for 45 ps (um)
   * - M2
     - 46.2
     - 0.185
     - 103
   * - M3
     - 36.3
     - 0.154
     - 127
   * - M4
     - 20.3
     - 0.189
     - 153
   * - M5
     - 19.3
     - 0.172
     - 165
   * - M6
     - 11.9
     - 0.176
     - 207
   * - M7
     - 12.5
     - 0.147
     - 221

The classes of long top nets and their plan:

.. list-table:: Long top nets
   :header-rows: 1

   * - Class
     - Path
     - Longest run (um)
     - Plan
   * - samples
     - input bank in the west strip to the transport registers beside each tile
     - 480
     - M6 and M7, repeaters in the channels
   * - broadcast
     - loop hub to the spine registers, spine registers to each tile's ``phs_*``
     - 300
     - M6 and M7 along the spines
   * - write bus
     - register block to the spine registers, spine registers to each tile's ``cfg_*``
     - 400
     - M6 and M7 along the spines
   * - partial sums
     - each tile's ``ted_*`` to its spine adder, spine sums to the loop hub
     - 250
     - M6 and M7 along the spines
   * - symbols
     - each tile's ``sym_*`` to the output stage in the east strip
     - 480
     - M6 and M7, repeaters in the channels

Every net whose pins span more than 60 um is routed on M6 and M7 with the clock
trees, both at the first global route and wherever timing and slew repair cut
a net into repeated pieces. The limit follows from the M2 and M3 lengths above
(103 and 127 um) and from the router's detours, which made a net up to 1.6
times as long as its pins' span. Repeaters should stand at most 150 um apart,
the M4 length above, so that a shorter net that the router puts on M4 or M5
also stays within the slew limit. The layout inserts repeaters by slew repair
on the global route's parasitics, which does not hold that spacing by itself.
The routed length of each class by layer is recorded with each layout run.

Tile port budgets
-----------------

Every tile input lands in a T1 register except ``rst_n`` and ``scan_en``, and
every tile output leaves a register. The top's transport and broadcast registers
sit beside the tiles and its spine and output registers take the rest of the
cycle, so the budgets below are set against the mean clock arrival at the
tile's registers.

.. list-table:: Tile port budgets (ps, ``clk`` = 941)
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
     - Reason
   * - ``win_*``, ``phs_*``, ``tile_index``, ``cfg_*``
     - 450
     -
     - top transport and broadcast registers within one channel of the pin
   * - ``rst_n``
     - 300
     -
     - sync reset fans out to the tile's control registers
   * - ``sym_*``
     -
     - 500
     - repeated wire to the east strip, up to 300 um
   * - ``ted_*``
     -
     - 500
     - eight-input adder in the spine

Every minimum delay is 0 ps: a tile input may change at the tile's mean clock
arrival, and a tile output is taken no earlier.

The top's figures against these budgets come from the released layout, the
fourteenth closure run (release 1.5), with ``make top-port-arrivals``
(``flow/top/port_arrivals.tcl``, one corner a session, on the routed and
extracted top): the reference of each tile is its clock pin's arrival,
midway between early and late, plus the tile's mean register arrival from
its abstract; inputs give the latest arrival and the earliest, outputs the
part of the cycle that the top takes after the pin and how long after the
reference the top needs the output held, each the worst over the sixteen
tiles. ``make signoff`` compares them at SS and FF with the tile's
constraints (``scripts/tile_ports.py``, own check ``tile_ports``).

.. list-table:: Tile inputs against the top, fourteenth closure run (ps)
   :header-rows: 1

   * - Ports
     - Pins
     - Latest arrival, SS
     - Earliest arrival, FF
     - Budget (max)
   * - ``cfg_wr_data``
     - 512
     - 685.1
     - -4.1
     - 450
   * - ``cfg_wr_addr``, ``cfg_wr_en``, ``cfg_commit``
     - 144
     - 670.9
     - 3.4
     - 450
   * - ``phs_base``, ``phs_step``, ``phs_scale``
     - 1,024
     - 671.7
     - 2.3
     - 450
   * - ``win_data``, ``win_valid``
     - 1,360
     - 685.1
     - -9.7
     - 450
   * - ``scan_in``
     - 16
     - 552.7
     - 8.8
     - 450
   * - ``rst_n``
     - 16
     - 216.7
     - -6.7
     - 300

.. list-table:: Tile outputs against the top, fourteenth closure run (ps)
   :header-rows: 1

   * - Ports
     - Pins
     - Taken by the top, SS
     - Held after the reference, worst of SS and FF
     - Budget (max)
   * - ``sym_data``
     - 1,024
     - 561.4
     - 60.6
     - 500
   * - ``sym_valid``
     - 64
     - 661.3
     - 14.0
     - 500
   * - ``ted_sum``
     - 640
     - 777.1 (502.6 at FF)
     - -3.4
     - 500
   * - ``ted_valid``
     - 16
     - 639.5
     - -50.3
     - 500
   * - ``scan_out``
     - 16
     - 602.6
     - -105.8
     - 500

``tile_index`` is tied per tile and ``scan_en`` held by the constraints, so
neither is timed.

The top delivers ``rst_n`` within its budget (216.7 ps against 300) and the
broadcast inputs up to 235 ps after theirs, takes up to 277 ps more than the
budget after the detector sums (and 2.6 ps more at FF), and needs
``sym_data`` and ``sym_valid`` held up to 60.6 ps after the reference
against the 0 ps minimum; the earliest inputs arrive up to 9.7 ps before the
0 ps minimum at FF (``win_data``). These misses stay within the figures
stated for them before: at most 710 ps for the broadcast inputs, at most
786 ps after the tile outputs and no input earlier than -15 ps at FF. The
tile's own paths from and to those pins are short: its registers take every
input in the first stage and drive every output from a register. Flat timing
of both levels of the released layout, on the final netlists and extracted
parasitics in both modes at SS, TT and FF, meets every path across the tile
boundary (worst setup +12.1 ps at SS, worst hold +3.2 ps at SS),
so the budgets were not derived again: they are the tile's own constraints,
which the top does not hold where the tables above exceed them, and flat
timing is the check of the combined paths.

Tile timing views
-----------------

``write_timing_model`` gives each tile data pin's setup and hold checks as
scalars, taken at the transition on the pin in the session that writes them.
A slow transition delays the data inside the tile, so a setup check taken at an
ideal edge is optimistic for a pin that the top drives slowly: the seventh
closure run's view gave ``cfg_wr_data[10]`` a setup check of -113.7 ps at SS,
the top drove the pin at 178 ps, and flat timing found that path 64 ps worse
than the top's own timing did. Each Liberty view is therefore written twice
from the routed tile, one corner a session: with every data input at 150 ps for
the setup checks and at an ideal edge for the hold checks, and the two are
joined with a ``max_transition`` of 150 ps on every data pin, so that the top
keeps its drive within the range where the setup checks hold (the seventh run
drove 851 of its 3,136 tile data pins above 150 ps at SS, the slowest at
287 ps). The block's own integration views are written the same way, at the
same transition.

Power
=====

The static drop limit of 2% of the supply is shared as 0.5% inside the tile
and 1.5% in the top. The tile grid has followpin rails on M1 and M2 and straps
on M4 and M5, with its supply pins on the M5 straps. The top has a mesh of 1.6 um
straps on M8 and M9, every 4 um alternating the two supplies, that reaches the tiles' M5 straps through via stacks of at most four cuts a layer and the top's own
rows through straps on M4 and M5. Each supply has its own flip-chip bump array
at 50 um pitch, the two arrays offset by 25 um in both directions, and each
bump feeds the M9 straps at points spread over its 16 um pad.
