# ============================================================================
# framer.py   Trim, limiter, mute and power detector
# ============================================================================

import numpy as np

from .fixed import as_int, check_range, isqrt_ceil, rshift_round, sat

# Drive limit of the PA modules, the same as DRIVE_MAX of the loop
LIMIT_CEILING = 20000
WINDOW        = 65536


def per_sample(v, n):
    return np.broadcast_to(as_int(v), (n,))


def frame(yi, yq, trim_i, trim_q, limit, mute=None, ceiling=LIMIT_CEILING):
    yi = check_range(yi, 16, "yi")
    yq = check_range(yq, 16, "yq")
    n = len(yi)
    trim_i = per_sample(check_range(trim_i, 18, "trim_i"), n)
    trim_q = per_sample(check_range(trim_q, 18, "trim_q"), n)
    limit = per_sample(check_range(limit, 16, "limit", signed=False), n)
    check_range(ceiling, 15, "ceiling", signed=False)

    # Trim
    ti = sat(rshift_round(yi * trim_i - yq * trim_q, 16), 16)
    tq = sat(rshift_round(yi * trim_q + yq * trim_i, 16), 16)

    # Limiter
    bound = np.minimum(limit, ceiling)
    p = ti * ti + tq * tq
    m = isqrt_ceil(p)
    lim = m > bound
    k = (bound << 16) // np.maximum(m, 1)
    li = np.sign(ti) * ((np.abs(ti) * k) >> 16)
    lq = np.sign(tq) * ((np.abs(tq) * k) >> 16)
    oi = np.where(lim, li, ti)
    oq = np.where(lim, lq, tq)

    # Mute
    if mute is not None:
        muted = per_sample(mute, n).astype(bool)
        oi = np.where(muted, 0, oi)
        oq = np.where(muted, 0, oq)

    # Power detector
    full = n // WINDOW
    power = p[:full * WINDOW].reshape(full, WINDOW).sum(axis=1) >> 16
    clips = lim[:full * WINDOW].reshape(full, WINDOW).sum(axis=1)
    windows = [(int(a), int(b)) for a, b in zip(power, clips)]

    return {"oi": oi, "oq": oq, "lim": lim, "p": p, "windows": windows,
            "ti": ti, "tq": tq, "m": m}
