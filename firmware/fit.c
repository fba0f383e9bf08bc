// ============================================================================
// fit.c   Solve, checks and scale update of one element
// ============================================================================

#include "fit.h"

static int32_t trial[2 * DPD_UNKNOWNS];

static int64_t floor_div(int64_t numerator, int64_t denominator)
{
    int64_t quotient = numerator / denominator;
    if ((numerator % denominator) != 0 && ((numerator < 0) != (denominator < 0)))
        quotient--;
    return quotient;
}

void fit_unity(struct element_state *state)
{
    for (int u = 0; u < 2 * DPD_UNKNOWNS; u++)
        state->coef[u] = 0;
    for (int u = 0; u < DPD_SPLINES; u++)
        state->coef[2 * u] = UNITY_SPLINE;
    state->scale[0] = UNITY_SCALE;
    state->scale[1] = 0;
    state->gain_prev[0] = UNITY_GAIN;
    state->gain_prev[1] = 0;
    state->delay = 0;
    state->phase = 0;
    state->known = 0;
}

// ============================================================================
// First scale
// ============================================================================

// The least-squares gain of the whole capture, s = R(l*) / Ea in Q4.14
void fit_first_scale(struct element_state *state, int32_t peak_re, int32_t peak_im, int32_t energy)
{
    int64_t divisor = energy > 1 ? energy : 1;
    state->scale[0] = (int32_t)floor_div(2 * (int64_t)UNITY_SCALE * peak_re + divisor, 2 * divisor);
    state->scale[1] = (int32_t)floor_div(2 * (int64_t)UNITY_SCALE * peak_im + divisor, 2 * divisor);
    state->known |= KNOWN_SCALE;
}

// ============================================================================
// Solve and checks
// ============================================================================

static int gain_in_range(const int32_t *gain, const int32_t *previous)
{
    int64_t change_re = (int64_t)gain[0] - previous[0];
    int64_t change_im = (int64_t)gain[1] - previous[1];

    // Either part alone beyond the range fails, and the squares cannot overflow
    if (change_re > LOOP_GAIN_RANGE || change_re < -LOOP_GAIN_RANGE ||
        change_im > LOOP_GAIN_RANGE || change_im < -LOOP_GAIN_RANGE)
        return 0;
    return change_re * change_re + change_im * change_im
           <= (int64_t)LOOP_GAIN_RANGE * LOOP_GAIN_RANGE;
}

int fit_solve(struct element_state *state, const int64_t *gram, const int64_t *cross,
              int64_t energy, int32_t drive_limit, struct dpd_workspace *work,
              struct fit_outcome *outcome)
{
    struct dpd_result *result = &outcome->result;
    struct dpd_config config = {0};

    config.mu = LOOP_MU;
    config.nu = LOOP_NU;
    config.lambda_shift = LOOP_LAMBDA_SHIFT;
    config.hold_shift = LOOP_HOLD_SHIFT;
    config.drive_limit = drive_limit;

    for (int u = 0; u < 2 * DPD_UNKNOWNS; u++)
        trial[u] = state->coef[u];
    dpd_solve(gram, cross, energy, &config, trial, result, work);

    outcome->accepted = result->status == 0 && gain_in_range(result->gain, state->gain_prev)
                        && result->residual <= LOOP_RESIDUAL_MAX;
    outcome->scale_clamped = 0;
    return outcome->accepted;
}

// Takes the coefficients of the last fit_solve into the element state
void fit_commit(struct element_state *state, struct fit_outcome *outcome)
{
    for (int u = 0; u < 2 * DPD_UNKNOWNS; u++)
        state->coef[u] = trial[u];
    outcome->scale_clamped = dpd_update_scale(state->scale, outcome->result.gain, LOOP_NU);
    state->gain_prev[0] = outcome->result.gain[0];
    state->gain_prev[1] = outcome->result.gain[1];
}

int fit_segments(const struct element_state *state, int tap, int32_t *segments)
{
    return dpd_spline_to_segments(&state->coef[2 * DPD_SPLINES * tap], segments);
}

// ============================================================================
// Alignment
// ============================================================================

// Loop delay in 1/64 sample is 64 D - f with f in 0..63
int fit_retune(struct element_state *state, int32_t lag, int32_t fraction)
{
    int32_t total = PHASES * state->delay - state->phase - (PHASES * lag + fraction);
    int32_t delay = -((-total) >> 6);

    state->delay = delay;
    state->phase = PHASES * delay - total;
    return delay >= 0 && delay <= DELAY_MAX;
}
