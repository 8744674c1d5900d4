Loop lock study on the reference model
======================================

The timing loop was run on the bit-exact model of ``model/`` (the vectorized
top, which gives the same ``sym_*`` outputs as the composition of sixteen tile
models on every top vector case). The hub aligns the polarizations with
``sx' = sat12(sx >>> 4)`` and ``sy' = sat12(sy >>> 4)`` and judges lock from
the averaged real part of the rotated sum, ``lock_level``. The stimulus is the
synthetic DP-QPSK source of ``model/stream.py``: 28 GBd, independent QPSK
symbols on X and Y, root-raised-cosine pulses with a roll-off of 0.1, a fixed
carrier phase per polarization, complex Gaussian noise 22 dB below the signal,
and 6-bit I and Q with an rms of 11 LSB per part. The sampling clock is offset
by the ppm given in each row, so ``w`` must move away from ``W_NOM``.

The figures below come from three commands, run from the top of the
repository::

    python3 -m model.lock
    python3 -m model.lock --scurve
    python3 -m model.lock --levels

Configuration
-------------

The interpolator rows are a least-squares fit of the fractional delay
``mu = (k + 0.5) / PHASES`` over frequencies up to 0.45 cycles per sample,
quantized to Q1.6 with the tap sum held at 64. Cubic Lagrange rows were tried
first and gave an EVM of 16.3% instead of 10.6% at 1.15 samples per symbol on
noise-free 6-bit input. The band-edge taps are
``b_q = round(127 exp(-j pi W_NOM (q - 1)))``. Their phase is referred to
sample ``n_i``, which puts the derotated detector tone on the positive real
axis at the correct timing. With these taps ``e`` is positive when the symbol
grid runs late, which raises ``w``, and ``er`` is largest at the lock point.

.. list-table:: Register values
   :header-rows: 1

   * - Register
     - 1.1 samples per symbol
     - 1.15 samples per symbol
     - 1.2 samples per symbol
   * - ``W_NOM``
     - 0x00E8_BA2F
     - 0x00DE_9BD3
     - 0x00D5_5555
   * - ``W_MIN`` (-500 ppm)
     - 0x00E8_9C65
     - 0x00DE_7F55
     - 0x00D5_3A06
   * - ``W_MAX`` (+500 ppm)
     - 0x00E8_D7F9
     - 0x00DE_B851
     - 0x00D5_70A4
   * - ``PHS_SCALE``
     - 0x4666
     - 0x499A
     - 0x4CCD
   * - ``BE_TAP[0..3]``
     - 0x2486, 0x007F, 0xDC86, 0x456B
     - 0x338C, 0x007F, 0xCD8C, 0x5D57
     - 0x4092, 0x007F, 0xC092, 0x6E3F
   * - ``CTRL``
     - 0x0000_0601
     - 0x0000_0601
     - 0x0000_0601
   * - ``LOCK_THRESH``
     - 0x0002_0000
     - 0x0002_0000
     - 0x0002_0000

``KP`` = 6 and ``KI`` = 0, the reset values of ``CTRL``. The detector gain is
about 1.4e6 per symbol at every rate, so ``KP`` = 6 gives a proportional gain
of about 0.04 per block, which leaves a phase margin of about 65 degrees
against the ten-block loop delay. ``KI`` = 0 is the strongest integrator the
register allows. The loop is then overdamped, and the integrator follows a
frequency offset with a time constant of about 1,000 blocks.

Polarization alignment
----------------------

With the alignment shift at 4, ``|dd|`` averages about 14,000 in every locked
run, and ``g`` is 0 without skew and 8 with half a symbol of skew. The earlier
shift of 11 is kept in the model as ``Top.align_shift`` for comparison only.
The spine sums at lock stay within a few thousand, so with a shift of 11
``sx'`` and ``sy'`` are 0 or -1 most of the time. The truncating update of
``dd`` then holds it at a few LSB below zero, and ``g`` settles at 9 or 10
whatever the skew. With ``g`` at 10 and no skew the error picks up ``syR``, and
the loop locks 0.19 symbol late. Both pairs of runs below use the same stream
and seed, with every cycle valid. The late lock with the shift of 11 also
holds ``lock_level`` near 92,000, below ``LOCK_THRESH``.

.. list-table:: Alignment shift 11 against 4 at 1.15 samples per symbol
   :header-rows: 1

   * - Quantity
     - No skew, shift 11
     - No skew, shift 4
     - Half a symbol of skew, shift 11
     - Half a symbol of skew, shift 4
   * - Run
     - ``sps115_shift11``
     - ``sps115_all``
     - ``sps115_skew_shift11``
     - ``sps115_skew``
   * - Offset
     - -150 ppm
     - -150 ppm
     - +150 ppm
     - +150 ppm
   * - ``dd`` at the end of the run
     - (-5, -5)
     - (13,135, -714)
     - (-14, -5)
     - (-14,147, -236)
   * - Mean ``|dd|`` at lock
     - 7
     - 14,145
     - 14
     - 14,221
   * - Sector ``g`` at the end
     - 10
     - 0
     - 9
     - 8
   * - Settled at cycle
     - 1,599
     - 270
     - 44
     - 266
   * - Timing error mean, rms (symbol)
     - -0.1858, 0.0217
     - -0.0006, 0.0082
     - +0.0308, 0.0087
     - +0.0000, 0.0085
   * - Decision errors X, Y
     - 244, 238
     - 0, 0
     - 0
     - 0
   * - EVM X, Y (%)
     - 34.5, 34.4
     - 13.1, 13.1
     - 14.1
     - 13.1
   * - Mean ``lock_level``
     - 91,949
     - 243,457
     - 238,244
     - 243,401
   * - ``LOCKED``
     - 0.000
     - 1.000
     - 1.000
     - 1.000

The open-loop detector curve was measured with the loop disabled, ``W_NOM``
equal to the stream's ratio and a fixed timing offset per point. The gain is
the slope of the mean ``e`` over offsets of -1/8 to +1/8 symbol, and the last
column is the mean ``er`` at zero offset, which sets the locked value of
``lock_level``.

.. list-table:: Open-loop detector gain (``--scurve``)
   :header-rows: 1

   * - Rate
     - Skew (symbol)
     - Sector
     - Shift
     - Gain (per symbol)
     - Mean ``e`` at zero offset
     - Mean ``er`` at zero offset
   * - 1.15
     - 0
     - from ``dd``
     - 4
     - -1.38e6
     - -1,458
     - 239,374
   * - 1.15
     - 0.5
     - from ``dd``
     - 4
     - -1.40e6
     - -2,670
     - 237,513
   * - 1.15
     - 0.5
     - forced to 0
     - 4
     - +1.91e4
     - -3,143
     - -3,705
   * - 1.15
     - 0
     - from ``dd``
     - 11
     - -4.17e5
     - -110,829
     - 71,909
   * - 1.15
     - 0.5
     - from ``dd``
     - 11
     - -1.41e6
     - +30,308
     - 231,119
   * - 1.1
     - 0
     - from ``dd``
     - 4
     - -1.37e6
     - -3,829
     - 214,270
   * - 1.2
     - 0
     - from ``dd``
     - 4
     - -1.40e6
     - +1,038
     - 245,295

With the sector forced to 0 the two polarizations cancel at half a symbol of
skew, the gain drops by a factor of about 70, and ``er`` falls to the noise.

Closed-loop runs
----------------

Each run has 40,000 cycles and starts unlocked with ``psi`` = 0. The
measurement window starts at block 6,000 or at the last block whose timing
error differs from its final value by more than 0.1 symbol, whichever is later.
For a run that never settles, the window is the second half of the run. The
timing error is that of ``psi`` against the transmitter's symbol clock. Every
output symbol is mapped to the transmitted symbol nearest to its interpolation
instant. A slip is a step other than one between consecutive symbols, and the
decision errors and EVM are taken against the transmitted symbols after a
least-squares complex gain. The EVM includes the intersymbol interference of
the unmatched root-raised-cosine pulse, 8.8% at the ideal sampling instant.
The gap patterns are ``single`` (2% of the cycles empty at random) and
``long`` (the same, plus a gap of 20 to 150 cycles every 300 to 900 cycles).
The Y figures are left out where Y is half a symbol late, because the grid
then samples Y between its symbols. ``LOCKED`` is the fraction of hub updates
in the window with ``lock_level`` above ``LOCK_THRESH`` = 0x0002_0000.

.. list-table:: Closed-loop results
   :header-rows: 1

   * - Run
     - Rate, offset
     - Valid
     - Skew
     - Settled at cycle
     - Timing error mean, rms (symbol)
     - Symbols out / in (X)
     - Slips X, Y
     - Errors X, Y
     - EVM X, Y (%)
     - ``LOCKED``
   * - ``sps110_all``
     - 1.1, +150 ppm
     - all
     - 0
     - 316
     - +0.0000, 0.0149
     - 989,239 / 989,239
     - 0, 0
     - 0, 0
     - 15.8, 15.8
     - 1.000
   * - ``sps115_all``
     - 1.15, -150 ppm
     - all
     - 0
     - 270
     - -0.0006, 0.0082
     - 945,946 / 945,946
     - 0, 0
     - 0, 0
     - 13.1, 13.1
     - 1.000
   * - ``sps120_all``
     - 1.2, +200 ppm
     - all
     - 0
     - 366
     - +0.0002, 0.0051
     - 906,848 / 906,848
     - 0, 0
     - 0, 0
     - 11.5, 11.5
     - 1.000
   * - ``sps110_long``
     - 1.1, -200 ppm
     - long
     - 0
     - 691
     - -0.0010, 0.0164
     - 822,992 / 822,992
     - 0, 0
     - 0, 0
     - 15.9, 15.8
     - 1.000
   * - ``sps115_single``
     - 1.15, +150 ppm
     - single
     - 0
     - 271
     - -0.0004, 0.0084
     - 923,825 / 923,825
     - 0, 0
     - 0, 0
     - 13.1, 13.1
     - 1.000
   * - ``sps120_long``
     - 1.2, -150 ppm
     - long
     - 0
     - 350
     - +0.0000, 0.0056
     - 754,447 / 754,447
     - 0, 0
     - 0, 0
     - 11.4, 11.5
     - 1.000
   * - ``sps110_skew``
     - 1.1, +150 ppm
     - all
     - 0.5
     - 561
     - +0.0002, 0.0156
     - 989,239 / 989,239
     - 0
     - 0
     - 15.9
     - 1.000
   * - ``sps115_skew``
     - 1.15, +150 ppm
     - all
     - 0.5
     - 266
     - +0.0000, 0.0085
     - 946,228 / 946,228
     - 0
     - 0
     - 13.1
     - 1.000
   * - ``sps115_skew_long``
     - 1.15, -150 ppm
     - long
     - 0.5
     - 307
     - -0.0003, 0.0091
     - 787,249 / 787,249
     - 0
     - 0
     - 13.1
     - 1.000
   * - ``sps115_skew_g0``
     - 1.15, +150 ppm
     - all
     - 0.5, sector forced to 0
     - never
     - drifts, 173 slips
     -
     -
     -
     -
     - 0.000

The mean of ``w`` in the window is within 0.1 ppm of the true ratio in every
settled run. At 1.2 samples per symbol with every cycle valid and a +200 ppm
offset, the model delivers 26,672 symbols of one polarization and 32,000
samples per 1,000 cycles (``sps120_all``), which meets the goal of 26,353
symbols.

Lock indication
---------------

The rms of ``e`` at lock is 125,000 at 1.1, 81,000 at 1.15 and 61,000 at 1.2
samples per symbol, while the mean of ``e`` reaches only about 170,000 at 1/8
symbol of timing error, so ``e`` alone cannot tell lock from drift. ``lock_level`` can. In every
locked run it stays between 215,000 and 271,000, and it averages about 243,000
at all three rates, with and without gaps or skew. The drift runs have the
loop disabled and ``W_NOM`` offset from the stream's ratio, so the grid slips
through the detector tone and ``er`` averages out.

.. list-table:: ``lock_level`` in the measurement window
   :header-rows: 1

   * - Run
     - Condition
     - Mean
     - Minimum, maximum
     - ``LOCKED`` from cycle
     - ``LOCKED``
   * - ``sps110_all``
     - locked, 1.1
     - 241,809
     - 220,325, 270,397
     - 369
     - 1.000
   * - ``sps115_all``
     - locked, 1.15
     - 243,457
     - 224,159, 264,674
     - 327
     - 1.000
   * - ``sps120_all``
     - locked, 1.2
     - 244,266
     - 228,907, 264,269
     - 377
     - 1.000
   * - ``sps110_long``
     - locked, 1.1, long gaps
     - 242,070
     - 225,741, 262,263
     - 424
     - 1.000
   * - ``sps120_long``
     - locked, 1.2, long gaps
     - 244,591
     - 229,132, 264,506
     - 448
     - 1.000
   * - ``sps110_skew``
     - locked, 1.1, half a symbol of skew
     - 242,859
     - 215,391, 269,172
     - 363
     - 1.000
   * - ``sps115_skew_g0``
     - loop enabled, skew, sector forced to 0
     - -171
     - -16,004, 11,899
     - never
     - 0.000
   * - ``sps110_drift``
     - loop disabled, ``W_NOM`` +300 ppm
     - 455
     - -38,267, 30,319
     - never
     - 0.000
   * - ``sps115_drift``
     - loop disabled, ``W_NOM`` -300 ppm
     - -13
     - -29,927, 28,166
     - never
     - 0.000
   * - ``sps120_drift``
     - loop disabled, ``W_NOM`` +300 ppm
     - 96
     - -31,709, 29,962
     - never
     - 0.000
   * - ``sps115_drift50``
     - loop disabled, ``W_NOM`` +50 ppm
     - -491
     - -109,002, 109,797
     - never
     - 0.000

``LOCK_THRESH`` = 0x0002_0000 (131,072) is about half of the locked level at
the working signal level. It lies 84,000 below the lowest locked value and
93,000 above the largest value of the 300 ppm drift runs. The margin to drift
shrinks as the drift slows, because a slowly slipping grid holds the tone near
one phase for longer than the 256-update average. At 50 ppm the level reaches
109,797, which is 16% below the threshold.

Because ``p`` is the product of two filter outputs, ``er`` grows with the
square of the sample amplitude. The threshold must therefore be lowered when
the samples arrive well below the working level.

.. list-table:: Locked ``lock_level`` against signal rms at 1.15, +150 ppm (``--levels``)
   :header-rows: 1

   * - Sample rms (LSB per part)
     - Mean
     - Minimum, maximum
     - ``LOCKED``
   * - 5.5
     - 50,828
     - -12,052, 64,284
     - 0.000
   * - 7.8
     - 122,670
     - 117,393, 130,157
     - 0.000
   * - 9.0
     - 163,178
     - 155,590, 173,932
     - 1.000
   * - 11.0
     - 244,042
     - 232,808, 258,150
     - 1.000
   * - 14.0
     - 398,990
     - 381,541, 422,307
     - 1.000

The window of this sweep is updates 4,000 to 10,000. With the reset threshold,
``STATUS.LOCKED`` is set at an rms of 9.0 LSB (1.7 dB below the working level)
and not at 7.8 LSB (3 dB below).
