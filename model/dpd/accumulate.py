# ============================================================================
# accumulate.py   Least-squares accumulator of the postdistorter fit
# ============================================================================

import numpy as np

from .fixed import as_int, check_range, isqrt, rshift_round, sat

TAPS       = 4
SPLINES    = 16
UNKNOWNS   = TAPS * SPLINES
PACKED     = UNKNOWNS * (UNKNOWNS + 1) // 2
SIXTH      = 43691
SCALE_BITS = 14


def packed_index(row, column):
    return column * (column + 1) // 2 + row


def normalize(ai, aq, scale_re, scale_im):
    check_range(scale_re, 18, "scale_re")
    check_range(scale_im, 18, "scale_im")
    yi = sat(rshift_round(as_int(ai) * scale_re - as_int(aq) * scale_im, SCALE_BITS), 16)
    yq = sat(rshift_round(as_int(ai) * scale_im + as_int(aq) * scale_re, SCALE_BITS), 16)
    return yi, yq


def basis(t):
    u = as_int(t)
    v = 4096 - u
    u3 = (u * u * u) >> 20
    v3 = (v * v * v) >> 20
    u2 = (u * u) >> 8

    # Six times the basis values in Q.16, then one multiply by 1/6
    six0 = v3
    six1 = 3 * u3 - 6 * u2 + 4 * 65536
    six3 = u3
    b0 = (six0 * SIXTH + (1 << 17)) >> 18
    b1 = (six1 * SIXTH + (1 << 17)) >> 18
    b3 = (six3 * SIXTH + (1 << 17)) >> 18
    b2 = 65536 - b0 - b1 - b3
    return np.stack([b0, b1, b2, b3])


def regressors(yi, yq):
    r = isqrt(yi * yi + yq * yq)
    segment, t = r >> 12, r & 0xFFF
    b = basis(t)
    phi_i = (yi[None, :] * b + (1 << 15)) >> 16
    phi_q = (yq[None, :] * b + (1 << 15)) >> 16
    column = segment[None, :] + np.arange(4)[:, None]
    return phi_i, phi_q, column


def delayed(v, m):
    out = np.zeros_like(v)
    out[m:] = v[:len(v) - m]
    return out


def accumulate(reference, observation, offset, scale_re, scale_im):
    zi, zq, zf = as_int(reference["i"]), as_int(reference["q"]), as_int(reference["flags"])
    ai, aq, af = as_int(observation["i"]), as_int(observation["q"]), as_int(observation["flags"])
    n = len(zi)

    # Row k pairs reference k + offset with observation k, k - 1, .. k - 3
    first = max(TAPS - 1, TAPS - 1 - offset)
    last = min(n, n - offset)
    if last <= first:
        raise ValueError("read offset leaves no rows")
    rows = np.arange(first, last)

    yi, yq = normalize(ai, aq, scale_re, scale_im)
    phi_i, phi_q, column = regressors(yi, yq)

    # Leave out rows that touch a flagged sample
    touched = np.zeros(len(rows), dtype=bool)
    for m in range(TAPS):
        touched |= zf[rows + offset - m] != 0
        touched |= af[rows - m] != 0
    rows = rows[~touched]

    # Sixteen regressors per row, tap m at columns 16 m + segment + k
    local_i = np.concatenate([phi_i[:, rows - m] for m in range(TAPS)])
    local_q = np.concatenate([phi_q[:, rows - m] for m in range(TAPS)])
    local_c = np.concatenate([column[:, rows - m] + SPLINES * m for m in range(TAPS)])
    target_i, target_q = zi[rows + offset], zq[rows + offset]

    gram_re = np.zeros(PACKED, dtype=np.int64)
    gram_im = np.zeros(PACKED, dtype=np.int64)
    cross_re = np.zeros(UNKNOWNS, dtype=np.int64)
    cross_im = np.zeros(UNKNOWNS, dtype=np.int64)
    for a in range(4 * TAPS):
        # Cross terms, conj(phi_a) z
        np.add.at(cross_re, local_c[a], local_i[a] * target_i + local_q[a] * target_q)
        np.add.at(cross_im, local_c[a], local_i[a] * target_q - local_q[a] * target_i)

        # Gram terms on the upper triangle, because local position a < b
        # always has the lower column
        for b in range(a, 4 * TAPS):
            entry = packed_index(local_c[a], local_c[b])
            np.add.at(gram_re, entry, local_i[a] * local_i[b] + local_q[a] * local_q[b])

            # Both regressors of one tap scale the same word, so the entry is real
            if a // 4 != b // 4:
                np.add.at(gram_im, entry, local_i[a] * local_q[b] - local_q[a] * local_i[b])

    ref_energy = int(np.sum(target_i * target_i + target_q * target_q))

    # Accumulator widths
    check_range(gram_re, 45, "Gram sum")
    check_range(gram_im, 45, "Gram sum")
    check_range(cross_re, 46, "cross sum")
    check_range(cross_im, 46, "cross sum")
    check_range(ref_energy, 46, "reference energy", signed=False)
    return {"gram_re": gram_re, "gram_im": gram_im, "cross_re": cross_re, "cross_im": cross_im,
            "ref_energy": ref_energy, "rows": len(rows), "excluded": int(touched.sum())}
