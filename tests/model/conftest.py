# ============================================================================
# conftest.py   Scalar reference and fixtures for the model tests
# ============================================================================

import math
import pathlib
import sys

import numpy as np
import pytest

MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"
if str(MODEL) not in sys.path:
    sys.path.insert(0, str(MODEL))

BANKS        = 2
TAPS         = 4
SEGMENTS     = 16
COEFFICIENTS = 4
UNITY        = 65536
CEILING      = 20000
WINDOW       = 65536


# ----------------------------------------------------------------------------
# Scalar reference
# ----------------------------------------------------------------------------

def sat(value, bits):
    return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Plain integers, one sample at a time. Tables are nested lists indexed
# [bank][tap][segment][coefficient].
class Reference:

    @staticmethod
    def magnitude(xi, xq):
        r = math.isqrt(xi * xi + xq * xq)
        return r, r >> 12, r & 0xFFF

    @staticmethod
    def horner(c, t):
        h = c[3]
        for k in (2, 1, 0):
            assert fits(h * t, 30)
            h = sat(c[k] + ((h * t + 2048) >> 12), 18)
        return h

    def predistort(self, xi, xq, coef_i, coef_q, banks):
        out_i, out_q, flags = [], [], []
        for n in range(len(xi)):
            bank = banks[n]
            sum_i = sum_q = 0
            for m in range(TAPS):
                di, dq = (xi[n - m], xq[n - m]) if n >= m else (0, 0)
                _, seg, frac = self.magnitude(di, dq)
                gi = self.horner(coef_i[bank][m][seg], frac)
                gq = self.horner(coef_q[bank][m][seg], frac)
                pr = di * gi - dq * gq
                pi = di * gq + dq * gi
                assert fits(di * gi, 34) and fits(dq * gq, 34) and fits(pr, 35) and fits(pi, 35)
                sum_i += pr
                sum_q += pi
            assert fits(sum_i, 37) and fits(sum_q, 37)

            wide_i = (sum_i + 32768) >> 16
            wide_q = (sum_q + 32768) >> 16
            out_i.append(sat(wide_i, 16))
            out_q.append(sat(wide_q, 16))
            flags.append(out_i[-1] != wide_i or out_q[-1] != wide_q)
        return out_i, out_q, flags

    @staticmethod
    def limit(ti, tq, bound):
        p = ti * ti + tq * tq
        m = math.isqrt(p)
        if m * m != p:
            m += 1
        if m <= bound:
            return ti, tq, False
        k = (bound << 16) // m
        li = (abs(ti) * k) >> 16
        lq = (abs(tq) * k) >> 16
        return (-li if ti < 0 else li), (-lq if tq < 0 else lq), True

    def frame(self, yi, yq, trim_i, trim_q, limit, mute=None, ceiling=CEILING):
        bound = min(limit, ceiling)
        out_i, out_q, flags, windows = [], [], [], []
        power = clips = 0
        for n in range(len(yi)):
            ti = sat((yi[n] * trim_i - yq[n] * trim_q + 32768) >> 16, 16)
            tq = sat((yi[n] * trim_q + yq[n] * trim_i + 32768) >> 16, 16)
            li, lq, scaled = self.limit(ti, tq, bound)
            if mute is not None and mute[n]:
                li = lq = 0
            out_i.append(li)
            out_q.append(lq)
            flags.append(scaled)

            power += ti * ti + tq * tq
            clips += scaled
            if (n + 1) % WINDOW == 0:
                windows.append((power >> 16, clips))
                power = clips = 0
        return out_i, out_q, flags, windows

    # TBL_ADDR fields: element, tap, coefficient, bank, segment, set
    @staticmethod
    def tbl_fields(address):
        return (address & 3, (address >> 2) & 3, (address >> 4) & 3,
                (address >> 6) & 1, (address >> 7) & 15, (address >> 11) & 1)


# ----------------------------------------------------------------------------
# Fixtures
# ----------------------------------------------------------------------------

@pytest.fixture(scope="session")
def reference():
    return Reference()


def zero_tables():
    shape = (BANKS, TAPS, SEGMENTS, COEFFICIENTS)
    return np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)


def random_tables(rng, profile):
    coef_i, coef_q = zero_tables()
    if profile == "full":
        coef_i[...] = rng.integers(-(1 << 17), 1 << 17, coef_i.shape)
        coef_q[...] = rng.integers(-(1 << 17), 1 << 17, coef_q.shape)
        return coef_i, coef_q

    # Near unity on tap 0, small memory taps, so most outputs stay in range
    coef_i[...] = rng.integers(-3000, 3001, coef_i.shape)
    coef_q[...] = rng.integers(-3000, 3001, coef_q.shape)
    coef_i[:, 0, :, 0] += UNITY
    return coef_i, coef_q


def random_samples(rng, count, profile):
    if profile == "full":
        xi = rng.integers(-32768, 32768, count)
        xq = rng.integers(-32768, 32768, count)
    else:
        xi = np.clip(np.round(rng.normal(0.0, 6000.0, count)), -32768, 32767).astype(np.int64)
        xq = np.clip(np.round(rng.normal(0.0, 6000.0, count)), -32768, 32767).astype(np.int64)

    # Full-scale corners and zero at random places
    corners = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768), (0, 0)]
    places = rng.choice(count, len(corners), replace=False)
    for place, corner in zip(places, corners):
        xi[place], xq[place] = corner
    return xi, xq


@pytest.fixture
def make_tables():
    return random_tables


@pytest.fixture
def make_samples():
    return random_samples


@pytest.fixture
def empty_tables():
    return zero_tables
