// ============================================================================
// fit.h   Element state and one fit of an element
// ============================================================================

#ifndef DPD_FIT_H
#define DPD_FIT_H

#include <stdint.h>

#include "solver.h"
#include "spline.h"

// ============================================================================
// Loop constants
// ============================================================================

#define LOOP_MU            32768
#define LOOP_NU            32768
#define LOOP_LAMBDA_SHIFT  10
#define LOOP_HOLD_SHIFT    15
#define LOOP_GAIN_RANGE    16384
#define LOOP_RESIDUAL_MAX  512
#define LOOP_REPEATS       3
#define LOOP_DRIVE_MAX     20000

#define UNITY_SPLINE       (1 << 24)
#define UNITY_SCALE        16384
#define UNITY_GAIN         65536
#define UNITY_TABLE        65536

#define ACQUIRE_FIRST      8
#define ACQUIRE_STEP       15
#define ACQUIRE_END        247
#define DELAY_MAX          255
#define PHASES             64

#define KNOWN_DELAY        0x1u
#define KNOWN_SCALE        0x2u

// ============================================================================
// Element state, kept across a CPU reset
// ============================================================================

struct element_state {
    int32_t  coef[2 * DPD_UNKNOWNS];
    int32_t  scale[2];
    int32_t  gain_prev[2];
    int32_t  delay;
    int32_t  phase;
    uint32_t known;

    uint32_t fits;
    uint32_t skips;
    uint32_t acquisitions;
    uint32_t unusable;
    uint32_t repeat_limits;
    uint32_t repeats;
    uint32_t refusals;
    uint32_t flags;
    int32_t  gain[2];
    int32_t  residual;
    int32_t  lag;
    uint32_t swap_time;
    uint32_t capture_start;
    uint32_t capture_end;
};

struct fit_outcome {
    struct dpd_result result;
    int               accepted;
    int               scale_clamped;
};

void fit_unity(struct element_state *state);
void fit_first_scale(struct element_state *state, int32_t peak_re, int32_t peak_im, int32_t energy);
int  fit_solve(struct element_state *state, const int64_t *gram, const int64_t *cross,
               int64_t energy, int32_t drive_limit, struct dpd_workspace *work,
               struct fit_outcome *outcome);
void fit_commit(struct element_state *state, struct fit_outcome *outcome);
int  fit_segments(const struct element_state *state, int tap, int32_t *segments);
int  fit_retune(struct element_state *state, int32_t lag, int32_t fraction);

#endif
