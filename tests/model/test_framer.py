# ============================================================================
# test_framer.py   Trim, limiter, mute and power detector
# ============================================================================

import numpy as np
import pytest

from dpd import framer
from dpd.framer import frame

UNITY_TRIM = (65536, 0)
CEILING    = 20000
FULL       = 32767
WINDOW     = 65536


def run(y, trim=UNITY_TRIM, limit=FULL, mute=None, ceiling=FULL):
    yi = np.array([v[0] for v in y], dtype=np.int64)
    yq = np.array([v[1] for v in y], dtype=np.int64)
    out = frame(yi, yq, trim[0], trim[1], limit, mute, ceiling)
    return list(zip(out["oi"].tolist(), out["oq"].tolist())), out["lim"].tolist()


def test_build_constants():
    assert framer.LIMIT_CEILING == CEILING
    assert framer.WINDOW == WINDOW


# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

# 30 degrees is (round(65536 cos 30), 65536 sin 30)
TRIM_30 = (56756, 32768)


def test_trim_30_degrees():
    y = [(10000, 0), (0, 10000), (-20000, 12345), (0, 0)]
    assert run(y, TRIM_30)[0] == [(8660, 5000), (-5000, 8660), (-23493, 691), (0, 0)]


def test_trim_rounding_half_up():
    y = [(1, 0), (-1, 0), (3, 0), (-3, 0), (0, 1), (0, -3)]
    assert run(y, (32768, 0))[0] == [(1, 0), (0, 0), (2, 0), (-1, 0), (0, 1), (0, -1)]


def test_trim_saturates():
    # Clamped parts up to 32767 stay within the limit and reach the output
    y = [(0, -20000), (20000, 0), (32767, 0)]
    assert run(y, (0, 131071))[0] == [(32767, 0), (0, 32767), (0, 32767)]

    # Trim of 2 + 2j gives (-40000, 40000) and (40000, 40000) before clamping
    out = frame(np.array([0, 20000]), np.array([20000, 0]), 131071, 131071, 65535, ceiling=FULL)
    assert out["ti"].tolist() == [-32768, 32767]
    assert out["tq"].tolist() == [32767, 32767]


def test_default_trim_is_transparent():
    rng = np.random.default_rng(2)
    y = list(zip(rng.integers(-23000, 23000, 500).tolist(), rng.integers(-23000, 23000, 500).tolist()))
    out, flags = run(y)
    assert out == y and not any(flags)


# ----------------------------------------------------------------------------
# Limiter
# ----------------------------------------------------------------------------

def test_limit_1000_rounds_magnitude_up():
    # |y| = 1000.56. A floor square root would give 1000 and pass it.
    out, flags = run([(707, 708), (-707, 708)], limit=1000)
    assert out == [(706, 707), (-706, 707)]
    assert flags == [True, True]
    assert 706 ** 2 + 707 ** 2 <= 1000 ** 2


def test_limit_20000_rounds_toward_zero():
    # Floored negative products would give (-13222, -15009), |y| = 20002.3
    out, flags = run([(-13931, -15814), (13931, 15814)], limit=20000)
    assert out == [(-13220, -15007), (13220, 15007)]
    assert flags == [True, True]


def test_limit_exact_magnitude_passes():
    assert run([(3, 4), (-4, -3)], limit=5) == ([(3, 4), (-4, -3)], [False, False])
    assert run([(3, 4)], limit=4) == ([(2, 3)], [True])


def test_limit_zero():
    out, flags = run([(5, -7), (0, 0), (-32768, -32768), (0, 1)], limit=0)
    assert out == [(0, 0)] * 4
    assert flags == [True, False, True, True]


def test_limit_above_ceiling():
    # |(23170, 23170)| = 32767.3 is limited, |(23169, 23169)| = 32765.9 is not
    y = [(-32768, -32768), (-32768, 0), (32767, 0), (23170, 23170), (23169, 23169)]
    expected = [(-23169, -23169), (-32767, 0), (32767, 0), (23169, 23169), (23169, 23169)]
    for limit in (32767, 40000, 65535):
        assert run(y, limit=limit) == (expected, [True, True, False, True, False])


def test_product_ceiling_holds_every_limit():
    # |(14142, 14143)| = 20000.5 is limited, |(14142, 14142)| = 19999.8 is not
    y = [(-32768, -32768), (32767, 0), (0, -20001), (14142, 14143), (14142, 14142), (0, 20000)]
    expected = [(-14142, -14142), (19999, 0), (0, -19999), (14141, 14142), (14142, 14142), (0, 20000)]
    flags = [True, True, True, True, False, False]
    for limit in (20000, 20001, 32767, 65535):
        assert run(y, limit=limit, ceiling=CEILING) == (expected, flags)
        out = frame(np.array(y)[:, 0], np.array(y)[:, 1], 65536, 0, limit)
        assert (list(zip(out["oi"].tolist(), out["oq"].tolist())), out["lim"].tolist()) == (expected, flags)
    assert run(y, limit=19999, ceiling=CEILING)[0][1] == (19998, 0)


def test_limit_bound_random():
    # li^2 + lq^2 <= L^2 over trim outputs near and above the limit
    rng = np.random.default_rng(4)
    count = 200000
    yi = rng.integers(-32768, 32768, count)
    yq = rng.integers(-32768, 32768, count)
    limit = rng.integers(0, 65536, count)
    limit[: count // 2] = rng.integers(0, 64, count // 2)
    out = frame(yi, yq, 65536, 0, limit)
    bound = np.minimum(limit, CEILING)
    assert np.all(out["oi"] ** 2 + out["oq"] ** 2 <= bound ** 2)

    out = frame(yi, yq, 65536, 0, limit, ceiling=FULL)
    bound = np.minimum(limit, FULL)
    assert np.all(out["oi"] ** 2 + out["oq"] ** 2 <= bound ** 2)

    passed = ~out["lim"]
    assert np.array_equal(out["oi"][passed], yi[passed]) and np.array_equal(out["oq"][passed], yq[passed])
    assert np.all(np.abs(out["oi"]) <= np.abs(yi)) and np.all(np.abs(out["oq"]) <= np.abs(yq))


# ----------------------------------------------------------------------------
# Mute and power detector
# ----------------------------------------------------------------------------

def test_mute_zeroes_output_only():
    y = [(3000, 4000), (100, 0), (-32768, 0)]
    mute = np.array([True, True, False])
    out, flags = run(y, limit=4000, mute=mute)
    assert out == [(0, 0), (0, 0), (-4000, 0)]
    assert flags == [True, False, True]


def window_stream():
    # Window 1 alternates p = 1 and 2, window 2 alternates p = 25e6 and 0
    # with L = 4000, and a partial third window follows
    half = WINDOW // 2
    yi = np.concatenate([np.tile([1, 1], half), np.tile([3000, 0], half), np.full(1000, 100)])
    yq = np.concatenate([np.tile([0, 1], half), np.tile([4000, 0], half), np.zeros(1000, dtype=np.int64)])
    return yi, yq


def test_power_windows():
    yi, yq = window_stream()
    out = frame(yi, yq, 65536, 0, 4000)
    assert out["windows"] == [(1, 0), (12500000, 32768)]

    muted = frame(yi, yq, 65536, 0, 4000, np.ones(len(yi), dtype=bool))
    assert muted["windows"] == out["windows"]
    assert not muted["oi"].any() and not muted["oq"].any()


def test_power_uses_trimmed_sample():
    yi = np.full(WINDOW, 100)
    yq = np.zeros(WINDOW, dtype=np.int64)
    assert frame(yi, yq, 32768, 0, 32767)["windows"] == [(2500, 0)]
    assert frame(yi, yq, 0, 65536, 32767)["windows"] == [(10000, 0)]


def test_power_full_scale_fits_32_bits():
    yi = np.full(WINDOW, -32768)
    out = frame(yi, yi.copy(), 65536, 0, 32767, ceiling=FULL)
    assert out["windows"] == [(1 << 31, WINDOW)]


# ----------------------------------------------------------------------------
# Random data against the scalar reference
# ----------------------------------------------------------------------------

SETTINGS = [
    (31, (65536, 0),        32767),
    (32, TRIM_30,           20000),
    (33, (131071, -131072), 65535),
    (34, (-40000, 90000),   1000),
    (35, (73533, 0),        1),
    (36, (0, -65536),       5),
]


@pytest.mark.parametrize("seed, trim, limit", SETTINGS)
def test_random_against_reference(reference, seed, trim, limit):
    rng = np.random.default_rng(seed)
    yi = rng.integers(-32768, 32768, 300)
    yq = rng.integers(-32768, 32768, 300)
    yi[:100] //= 16
    mute = rng.random(300) < 0.2

    out = frame(yi, yq, trim[0], trim[1], limit, mute)
    ref_i, ref_q, ref_flags, _ = reference.frame(yi.tolist(), yq.tolist(), trim[0], trim[1],
                                                 limit, mute.tolist())
    assert out["oi"].tolist() == ref_i
    assert out["oq"].tolist() == ref_q
    assert out["lim"].tolist() == ref_flags


def test_random_windows_against_reference(reference):
    rng = np.random.default_rng(8)
    count = 2 * WINDOW + 500
    yi = rng.integers(-32768, 32768, count)
    yq = rng.integers(-32768, 32768, count)
    mute = rng.random(count) < 0.5
    out = frame(yi, yq, TRIM_30[0], TRIM_30[1], 25000, mute)
    _, _, _, windows = reference.frame(yi.tolist(), yq.tolist(), TRIM_30[0], TRIM_30[1], 25000, mute.tolist())
    assert len(windows) == 2
    assert out["windows"] == windows
