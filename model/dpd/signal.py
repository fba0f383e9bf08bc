# ============================================================================
# signal.py   Three-carrier QPSK test signal
# ============================================================================

import numpy as np

SAMPLE_RATE = 60.0e6
SYMBOL_RATE = 3.84e6
ROLLOFF = 0.22
CARRIERS_HZ = (-5.0e6, 0.0, 5.0e6)
FILTER_HALF_SPAN = 12
KAISER_BETA = 6.0
FULL_SCALE = 32768.0

# Carrier powers in dB, in the order of CARRIERS_HZ
ARRANGEMENTS = {
    "equal":   (0.0, 0.0, 0.0),
    "unequal": (0.0, 0.0, -6.0),
}


def rrc(t, beta=ROLLOFF):
    t = np.asarray(t, dtype=np.float64)
    h = np.empty_like(t)

    # Removable singularities
    at_zero = np.abs(t) < 1e-12
    at_edge = np.abs(np.abs(t) - 1.0 / (4.0 * beta)) < 1e-9
    regular = ~(at_zero | at_edge)

    tr = t[regular]
    num = np.sin(np.pi * tr * (1.0 - beta)) + 4.0 * beta * tr * np.cos(np.pi * tr * (1.0 + beta))
    den = np.pi * tr * (1.0 - (4.0 * beta * tr) ** 2)
    h[regular] = num / den
    h[at_zero] = 1.0 - beta + 4.0 * beta / np.pi
    h[at_edge] = beta / np.sqrt(2.0) * ((1.0 + 2.0 / np.pi) * np.sin(np.pi / (4.0 * beta))
                                         + (1.0 - 2.0 / np.pi) * np.cos(np.pi / (4.0 * beta)))
    return h


def qpsk_carrier(n, rng):
    step = SYMBOL_RATE / SAMPLE_RATE
    symbol_count = int(np.ceil(n * step)) + 2 * FILTER_HALF_SPAN + 2
    bits = rng.integers(0, 2, size=(symbol_count, 2))
    symbols = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2.0)

    # Direct evaluation at the fractional symbol times, because 60 Msps is
    # 125/8 samples per symbol
    time = np.arange(n) * step + FILTER_HALF_SPAN + 1
    base = np.floor(time).astype(np.int64)
    out = np.zeros(n, dtype=np.complex128)
    for k in range(-FILTER_HALF_SPAN, FILTER_HALF_SPAN + 1):
        index = base + k
        out += symbols[index] * shaping_pulse(time - index)
    return out


def shaping_pulse(t):
    # Kaiser-windowed RRC, because the bare truncated pulse leaks about
    # -56 dB into the adjacent channel and would mask the ACPR after DPD
    edge = FILTER_HALF_SPAN + 1.0
    taper = np.sqrt(np.clip(1.0 - (np.asarray(t) / edge) ** 2, 0.0, 1.0))
    return rrc(t) * np.i0(KAISER_BETA * taper) / np.i0(KAISER_BETA)


def three_carrier_float(n, seed, arrangement="equal"):
    rng = np.random.default_rng(seed)
    sample = np.arange(n)
    total = np.zeros(n, dtype=np.complex128)
    for frequency, power_db in zip(CARRIERS_HZ, ARRANGEMENTS[arrangement]):
        phase = rng.uniform(0.0, 2.0 * np.pi)
        rotation = np.exp(1j * (2.0 * np.pi * frequency / SAMPLE_RATE * sample + phase))
        total += qpsk_carrier(n, rng) * rotation * 10.0 ** (power_db / 20.0)
    return total


def three_carrier(n, seed, rms_dbfs, arrangement="equal"):
    x = three_carrier_float(n, seed, arrangement)
    target = FULL_SCALE * 10.0 ** (rms_dbfs / 20.0)
    x *= target / np.sqrt(np.mean(np.abs(x) ** 2))
    i = np.clip(np.floor(x.real + 0.5), -32768, 32767).astype(np.int64)
    q = np.clip(np.floor(x.imag + 0.5), -32768, 32767).astype(np.int64)
    return i, q


def papr_db(i, q):
    p = np.asarray(i, dtype=np.float64) ** 2 + np.asarray(q, dtype=np.float64) ** 2
    return 10.0 * np.log10(p.max() / p.mean())
