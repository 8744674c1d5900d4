import math

import numpy as np

from .maupin_tr import PHASE_ONE, PHASES, REG_BE_TAP, REG_COEF, REG_COMMIT, REG_CTRL, REG_LOCK_THRESH
from .maupin_tr import REG_PHS_SCALE, REG_W_MAX, REG_W_MIN, REG_W_NOM

KP = 6
KI = 0
LOCK_THRESH = 0x00020000
BOUND_PPM = 500
BAND_EDGE_AMPLITUDE = 127.0
INTERPOLATOR_BAND = 0.45


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def fractional_delay_taps(mu, band=INTERPOLATOR_BAND, points=801):
    # least-squares fit of a delay of mu samples over |f| <= band cycles per sample, taps at n-1 .. n+2
    frequency = np.linspace(-band, band, points)
    response = np.exp(-2j * math.pi * np.outer(frequency, np.arange(-1, 3)))
    target = np.exp(-2j * math.pi * frequency * mu)
    matrix = np.vstack([response.real, response.imag])
    taps, *_ = np.linalg.lstsq(matrix, np.concatenate([target.real, target.imag]), rcond=None)
    return [float(tap) for tap in taps]


def quantize_row(taps):
    scaled = [64 * tap for tap in taps]
    row = [round_away(value) for value in scaled]

    # keep the dc gain at exactly 64 by moving the taps closest to a rounding boundary
    while sum(row) != 64:
        direction = 1 if sum(row) < 64 else -1
        q = max(range(4), key=lambda n: direction * (scaled[n] - row[n]))
        row[q] += direction
    return row


def interpolator_rows(phases=PHASES):
    return [quantize_row(fractional_delay_taps((k + 0.5) / phases)) for k in range(phases)]


def pack_row(row):
    word = 0
    for q, tap in enumerate(row):
        assert -128 <= tap <= 127
        word |= (tap & 0xFF) << (8 * q)
    return word


def band_edge_taps(ratio, amplitude=BAND_EDGE_AMPLITUDE):
    # the phase of every tap is referred to sample n_i (tap 1), which puts the detector
    # tone on the real axis at the correct timing after the interval derotation
    window = (1.0, 1.0, 1.0, 1.0)
    taps = []
    for q in range(4):
        value = amplitude * window[q] * np.exp(-1j * math.pi * ratio * (q - 1))
        taps.append((round_away(value.real), round_away(value.imag)))
    return taps


def pack_tap(tap):
    return (tap[0] & 0xFF) | ((tap[1] & 0xFF) << 8)


def phase_word(ratio):
    return min(PHASE_ONE - 1, round_away(ratio * PHASE_ONE))


def register_values(samples_per_symbol, phases=PHASES, kp=KP, ki=KI, lock_thresh=LOCK_THRESH,
                    bound_ppm=BOUND_PPM, loop_enable=True):
    w_nom = phase_word(1.0 / samples_per_symbol)
    w_min = phase_word(w_nom / PHASE_ONE * (1 - bound_ppm * 1e-6))
    w_max = phase_word(w_nom / PHASE_ONE * (1 + bound_ppm * 1e-6))
    return {
        "W_NOM": w_nom,
        "W_MIN": w_min,
        "W_MAX": w_max,
        "PHS_SCALE": round_away(phases * 512 * PHASE_ONE / w_nom),
        "KP": kp,
        "KI": ki,
        "LOCK_THRESH": lock_thresh,
        "LOOP_EN": int(loop_enable),
    }


def configuration_writes(samples_per_symbol, phases=PHASES, **options):
    values = register_values(samples_per_symbol, phases, **options)
    writes = []
    for r, row in enumerate(interpolator_rows(phases)):
        writes.append((REG_COEF + 4 * r, pack_row(row)))
    for q, tap in enumerate(band_edge_taps(values["W_NOM"] / PHASE_ONE)):
        writes.append((REG_BE_TAP + 4 * q, pack_tap(tap)))
    writes.append((REG_COMMIT, 1))
    writes.append((REG_W_NOM, values["W_NOM"]))
    writes.append((REG_W_MIN, values["W_MIN"]))
    writes.append((REG_W_MAX, values["W_MAX"]))
    writes.append((REG_PHS_SCALE, values["PHS_SCALE"]))
    writes.append((REG_LOCK_THRESH, values["LOCK_THRESH"]))
    writes.append((REG_CTRL, values["LOOP_EN"] | (values["KP"] << 8) | (values["KI"] << 16)))
    return writes
