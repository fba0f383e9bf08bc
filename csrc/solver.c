// ============================================================================
// solver.c   Firmware least-squares solve of one element
// ============================================================================

#include "solver.h"

#define FACTOR_BITS   28
#define VECTOR_BITS   24
#define GAIN_BITS     16
#define SCALE_BITS    14
#define RATIO_BITS    22
#define SCALE_MAX     131071
#define SCALE_MIN     (-131072)
#define KNOT_MAX      33423360
#define KNOT_SPACING  4096

/* Signed right shifts rely on arithmetic shifting, as gcc gives on every
 * target, including the RV32IM firmware build. */

/* ----------------------------------------------------------------------------
 * Integer helpers
 * ------------------------------------------------------------------------- */

static int64_t shift_round(int64_t x, int shift)
{
    if (shift > 0)
        return (x + ((int64_t)1 << (shift - 1))) >> shift;
    return x * ((int64_t)1 << -shift);
}

static int64_t floor_div(int64_t numerator, int64_t denominator)
{
    int64_t quotient = numerator / denominator;
    if ((numerator % denominator) != 0 && ((numerator < 0) != (denominator < 0)))
        quotient--;
    return quotient;
}

static int64_t round_div(int64_t numerator, int64_t denominator)
{
    return floor_div(2 * numerator + denominator, 2 * denominator);
}

/* floor(a * c / 2^shift) for 0 < shift <= 32, exact while the result fits */
static int64_t mul_shift(int64_t a, int32_t c, int shift)
{
    int64_t high = a >> 32;
    int64_t low = (int64_t)(uint32_t)a;
    return high * c * ((int64_t)1 << (32 - shift)) + ((low * c) >> shift);
}

/* round(a * 2^28 / d) for d > 0 without a 92-bit intermediate */
static int64_t div_factor(int64_t a, int32_t d)
{
    int64_t quotient = floor_div(a, d);
    int64_t remainder = a - quotient * d;
    return quotient * ((int64_t)1 << FACTOR_BITS) + round_div(remainder << FACTOR_BITS, d);
}

static uint64_t isqrt64(uint64_t v)
{
    uint64_t root = 0;
    uint64_t bit = (uint64_t)1 << 62;
    while (bit > v)
        bit >>= 2;
    while (bit != 0) {
        if (v >= root + bit) {
            v -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }
    return root;
}

static int32_t clamp32(int64_t v, int32_t *status)
{
    if (v > INT32_MAX) {
        *status |= DPD_COEF_CLAMPED;
        return INT32_MAX;
    }
    if (v < INT32_MIN) {
        *status |= DPD_COEF_CLAMPED;
        return INT32_MIN;
    }
    return (int32_t)v;
}

/* Gram entry (row, column) of the packed upper triangle */
static void gram_entry(const int64_t *gram, int row, int column, int64_t *re, int64_t *im)
{
    if (row <= column) {
        *re = gram[2 * dpd_packed(row, column)];
        *im = gram[2 * dpd_packed(row, column) + 1];
    } else {
        *re = gram[2 * dpd_packed(column, row)];
        *im = -gram[2 * dpd_packed(column, row) + 1];
    }
}

/* Smallest e with the loaded diagonal below 2^(28 + 2e), so every scaled
 * entry stays below 2^28 */
static int column_exponent(int64_t diagonal)
{
    int e = -14;
    while (e < 17 && diagonal >= ((int64_t)1 << (FACTOR_BITS + 2 * e)))
        e++;
    return e;
}

/* y = A c over all unknowns, in LSB squared */
static void gram_times(const int64_t *gram, const int32_t *c, int row, int64_t *re, int64_t *im)
{
    int64_t sum_re = 0, sum_im = 0;
    for (int v = 0; v < DPD_UNKNOWNS; v++) {
        int64_t ar, ai;
        gram_entry(gram, row, v, &ar, &ai);
        sum_re += mul_shift(ar, c[2 * v], VECTOR_BITS) - mul_shift(ai, c[2 * v + 1], VECTOR_BITS);
        sum_im += mul_shift(ar, c[2 * v + 1], VECTOR_BITS) + mul_shift(ai, c[2 * v], VECTOR_BITS);
    }
    *re = sum_re;
    *im = sum_im;
}

static int64_t magnitude(int64_t re, int64_t im)
{
    return (int64_t)isqrt64((uint64_t)(re * re) + (uint64_t)(im * im));
}

static void scale_to(int32_t *value, int64_t size, int64_t bound)
{
    value[0] = (int32_t)(value[0] * bound / size);
    value[1] = (int32_t)(value[1] * bound / size);
}

/* Knot j is centred on magnitude 4096 (j - 1). A weak knot is fitted but
 * excited less than the loading, so it only extrapolates the top of the
 * traffic, where its least-squares value lies outside the table range. Tap 0
 * is bounded by the gain that takes the knot centre to the drive limit, and
 * the weak knots of all taps together by the gain at 4096 (j - 2), in tap
 * order, because the memory taps see nearly the same samples at the peaks. */
static void bound_knots(const int64_t *gram, int64_t lambda, const uint32_t *held,
                        int32_t drive_limit, int32_t *coef)
{
    for (int u = 0; u < DPD_UNKNOWNS; u++) {
        int64_t size = magnitude(coef[2 * u], coef[2 * u + 1]);
        if (size > KNOT_MAX)
            scale_to(&coef[2 * u], size, KNOT_MAX);
    }
    if (drive_limit <= 0)
        return;

    for (int j = 2; j < DPD_SPLINES; j++) {
        int64_t drive = (int64_t)drive_limit << VECTOR_BITS;
        int64_t centre = drive / (KNOT_SPACING * (j - 1));
        int64_t budget = j > 2 ? drive / (KNOT_SPACING * (j - 2)) : KNOT_MAX;
        for (int m = 0; m < DPD_TAPS; m++) {
            int u = m * DPD_SPLINES + j;
            int held_bit = (held[u / 32] >> (u % 32)) & 1;
            if (held_bit || gram[2 * dpd_packed(u, u)] >= lambda)
                continue;
            int64_t bound = (m == 0 && centre < budget) ? centre : budget;
            int64_t size = magnitude(coef[2 * u], coef[2 * u + 1]);
            if (size > bound) {
                scale_to(&coef[2 * u], size, bound);
                size = bound;
            }
            budget -= size;
        }
    }
}

/* ----------------------------------------------------------------------------
 * Solve
 * ------------------------------------------------------------------------- */

int dpd_solve(const int64_t *gram, const int64_t *cross, int64_t ref_energy,
              const struct dpd_config *config, int32_t *coef,
              struct dpd_result *result, struct dpd_workspace *work)
{
    int32_t *factor = work->factor;
    int64_t *rhs = work->rhs;
    int64_t *step = work->step;
    int32_t *full = work->full;
    int8_t *exponent = work->exponent;
    int8_t *index = work->index;

    result->gain[0] = 0;
    result->gain[1] = 0;
    result->residual = 0;
    result->held[0] = 0;
    result->held[1] = 0;
    result->fitted = 0;
    result->status = 0;

    /* Thresholds from the largest diagonal */
    int64_t largest = 0;
    for (int u = 0; u < DPD_UNKNOWNS; u++) {
        int64_t d = gram[2 * dpd_packed(u, u)];
        if (d > largest)
            largest = d;
    }
    if (largest <= 0) {
        result->status = DPD_NO_DATA;
        return result->status;
    }
    int64_t hold = largest >> config->hold_shift;
    int64_t lambda = largest >> config->lambda_shift;

    /* Fitted set and column exponents */
    int n = 0;
    for (int u = 0; u < DPD_UNKNOWNS; u++) {
        int64_t d = gram[2 * dpd_packed(u, u)];
        if (d <= 0 || d < hold) {
            result->held[u / 32] |= (uint32_t)1 << (u % 32);
            continue;
        }
        exponent[u] = (int8_t)column_exponent(d + lambda);
        index[n++] = (int8_t)u;
    }
    result->fitted = n;

    /* Residual b - A c of the current coefficients, scaled per row */
    for (int p = 0; p < n; p++) {
        int u = index[p];
        int64_t re, im;
        gram_times(gram, coef, u, &re, &im);
        rhs[2 * p] = shift_round(cross[2 * u] - re, 4 + exponent[u]);
        rhs[2 * p + 1] = shift_round(cross[2 * u + 1] - im, 4 + exponent[u]);
    }

    /* Scaled and loaded matrix */
    for (int q = 0; q < n; q++) {
        for (int p = 0; p <= q; p++) {
            int64_t ar, ai;
            int shift = exponent[index[p]] + exponent[index[q]];
            gram_entry(gram, index[p], index[q], &ar, &ai);
            ar = shift_round(ar, shift);
            ai = shift_round(ai, shift);
            if (p == q) {
                ar += shift_round(lambda, 2 * exponent[index[q]]);
                ai = 0;
            }
            factor[2 * dpd_packed(p, q)] = (int32_t)ar;
            factor[2 * dpd_packed(p, q) + 1] = (int32_t)ai;
        }
    }

    /* Cholesky in place, M = U^H U with U upper and Q4.28 entries */
    for (int j = 0; j < n; j++) {
        int64_t diagonal = (int64_t)factor[2 * dpd_packed(j, j)] << FACTOR_BITS;
        for (int k = 0; k < j; k++) {
            int64_t ur = factor[2 * dpd_packed(k, j)];
            int64_t ui = factor[2 * dpd_packed(k, j) + 1];
            diagonal -= ur * ur + ui * ui;
        }
        if (diagonal <= 0) {
            result->status |= DPD_NOT_DEFINITE;
            return result->status;
        }
        int32_t pivot = (int32_t)isqrt64((uint64_t)diagonal);
        if (pivot <= 0) {
            result->status |= DPD_NOT_DEFINITE;
            return result->status;
        }
        factor[2 * dpd_packed(j, j)] = pivot;
        factor[2 * dpd_packed(j, j) + 1] = 0;

        for (int i = j + 1; i < n; i++) {
            int64_t sr = (int64_t)factor[2 * dpd_packed(j, i)] * ((int64_t)1 << FACTOR_BITS);
            int64_t si = (int64_t)factor[2 * dpd_packed(j, i) + 1] * ((int64_t)1 << FACTOR_BITS);
            for (int k = 0; k < j; k++) {
                int64_t ar = factor[2 * dpd_packed(k, j)];
                int64_t ai = factor[2 * dpd_packed(k, j) + 1];
                int64_t br = factor[2 * dpd_packed(k, i)];
                int64_t bi = factor[2 * dpd_packed(k, i) + 1];
                sr -= ar * br + ai * bi;
                si -= ar * bi - ai * br;
            }
            factor[2 * dpd_packed(j, i)] = (int32_t)round_div(sr, pivot);
            factor[2 * dpd_packed(j, i) + 1] = (int32_t)round_div(si, pivot);
        }
    }

    /* Forward substitution, U^H w = r */
    for (int j = 0; j < n; j++) {
        int64_t sr = rhs[2 * j], si = rhs[2 * j + 1];
        for (int k = 0; k < j; k++) {
            int32_t ar = factor[2 * dpd_packed(k, j)];
            int32_t ai = factor[2 * dpd_packed(k, j) + 1];
            sr -= mul_shift(rhs[2 * k], ar, FACTOR_BITS) + mul_shift(rhs[2 * k + 1], ai, FACTOR_BITS);
            si -= mul_shift(rhs[2 * k + 1], ar, FACTOR_BITS) - mul_shift(rhs[2 * k], ai, FACTOR_BITS);
        }
        int32_t pivot = factor[2 * dpd_packed(j, j)];
        rhs[2 * j] = div_factor(sr, pivot);
        rhs[2 * j + 1] = div_factor(si, pivot);
    }

    /* Back substitution, U d = w */
    for (int j = n - 1; j >= 0; j--) {
        int64_t sr = rhs[2 * j], si = rhs[2 * j + 1];
        for (int i = j + 1; i < n; i++) {
            int32_t ar = factor[2 * dpd_packed(j, i)];
            int32_t ai = factor[2 * dpd_packed(j, i) + 1];
            sr -= mul_shift(step[2 * i], ar, FACTOR_BITS) - mul_shift(step[2 * i + 1], ai, FACTOR_BITS);
            si -= mul_shift(step[2 * i + 1], ar, FACTOR_BITS) + mul_shift(step[2 * i], ai, FACTOR_BITS);
        }
        int32_t pivot = factor[2 * dpd_packed(j, j)];
        step[2 * j] = div_factor(sr, pivot);
        step[2 * j + 1] = div_factor(si, pivot);
    }

    /* Full step for the gain and residual, damped step for the table */
    int32_t status = 0;
    for (int u = 0; u < 2 * DPD_UNKNOWNS; u++)
        full[u] = coef[u];
    for (int p = 0; p < n; p++) {
        int u = index[p];
        int e = exponent[u];
        for (int part = 0; part < 2; part++) {
            int64_t d = step[2 * p + part];
            full[2 * u + part] = clamp32(coef[2 * u + part] + shift_round(d, e), &status);
            coef[2 * u + part] = clamp32(coef[2 * u + part]
                                         + shift_round(d * config->mu, GAIN_BITS + e), &status);
        }
    }
    result->status |= status;

    /* Bound on the new coefficients */
    bound_knots(gram, lambda, result->held, config->drive_limit, coef);

    /* Small-signal gain, weighted by the lowest B-spline of tap 0 */
    int64_t num_re, num_im, den_re = 0, den_im = 0;
    gram_times(gram, full, 0, &num_re, &num_im);
    for (int v = 0; v < 4; v++) {
        den_re += gram[2 * dpd_packed(0, v)];
        den_im += gram[2 * dpd_packed(0, v) + 1];
    }
    int shift = 0;
    int64_t limit = (int64_t)1 << RATIO_BITS;
    while (shift < 62 && ((num_re >> shift) >= limit || (num_re >> shift) < -limit
                          || (num_im >> shift) >= limit || (num_im >> shift) < -limit
                          || (den_re >> shift) >= limit || (den_re >> shift) < -limit
                          || (den_im >> shift) >= limit || (den_im >> shift) < -limit))
        shift++;
    num_re = shift_round(num_re, shift);
    num_im = shift_round(num_im, shift);
    den_re = shift_round(den_re, shift);
    den_im = shift_round(den_im, shift);
    int64_t den_power = den_re * den_re + den_im * den_im;
    if (den_power <= 0) {
        result->status |= DPD_NO_GAIN;
    } else {
        result->gain[0] = (int32_t)round_div((num_re * den_re + num_im * den_im) * ((int64_t)1 << GAIN_BITS), den_power);
        result->gain[1] = (int32_t)round_div((num_im * den_re - num_re * den_im) * ((int64_t)1 << GAIN_BITS), den_power);
    }

    /* Residual energy of the full step over the reference energy */
    int64_t cross_term = 0, quadratic = 0;
    for (int u = 0; u < DPD_UNKNOWNS; u++) {
        int64_t qr, qi;
        gram_times(gram, full, u, &qr, &qi);
        cross_term += mul_shift(cross[2 * u], full[2 * u], VECTOR_BITS)
                    + mul_shift(cross[2 * u + 1], full[2 * u + 1], VECTOR_BITS);
        quadratic += mul_shift(qr, full[2 * u], VECTOR_BITS)
                   + mul_shift(qi, full[2 * u + 1], VECTOR_BITS);
    }
    int64_t energy = ref_energy - 2 * cross_term + quadratic;
    if (energy < 0)
        energy = 0;
    if (ref_energy > 0) {
        int64_t ratio = floor_div(energy << GAIN_BITS, ref_energy);
        result->residual = (int32_t)(ratio > INT32_MAX ? INT32_MAX : ratio);
    } else {
        result->status |= DPD_NO_DATA;
    }

    return result->status;
}

/* ----------------------------------------------------------------------------
 * Scale of the normalized observation
 * ------------------------------------------------------------------------- */

/* s = s (1 + nu (g - 1)), s in Q4.14, g in Q2.16 */
int dpd_update_scale(int32_t *scale, const int32_t *gain, int32_t nu)
{
    int64_t tr = shift_round((int64_t)nu * (gain[0] - (1 << GAIN_BITS)), GAIN_BITS);
    int64_t ti = shift_round((int64_t)nu * gain[1], GAIN_BITS);
    int64_t sr = scale[0], si = scale[1];
    int64_t nr = sr + shift_round(sr * tr - si * ti, GAIN_BITS);
    int64_t ni = si + shift_round(sr * ti + si * tr, GAIN_BITS);
    int clamped = 0;
    if (nr > SCALE_MAX) { nr = SCALE_MAX; clamped = 1; }
    if (nr < SCALE_MIN) { nr = SCALE_MIN; clamped = 1; }
    if (ni > SCALE_MAX) { ni = SCALE_MAX; clamped = 1; }
    if (ni < SCALE_MIN) { ni = SCALE_MIN; clamped = 1; }
    scale[0] = (int32_t)nr;
    scale[1] = (int32_t)ni;
    return clamped;
}
