// ============================================================================
// solver.h   Firmware least-squares solve of one element
// ============================================================================

#ifndef DPD_SOLVER_H
#define DPD_SOLVER_H

#include <stdint.h>

#define DPD_TAPS        4
#define DPD_SPLINES     16
#define DPD_UNKNOWNS    (DPD_TAPS * DPD_SPLINES)
#define DPD_PACKED      (DPD_UNKNOWNS * (DPD_UNKNOWNS + 1) / 2)

/* Status bits */
#define DPD_NO_DATA      0x01
#define DPD_NOT_DEFINITE 0x02
#define DPD_COEF_CLAMPED 0x04
#define DPD_NO_GAIN      0x08

struct dpd_config {
    int32_t mu;            /* coefficient step, Q0.16 */
    int32_t nu;            /* scale step, Q0.16 */
    int32_t lambda_shift;  /* loading is the largest diagonal >> lambda_shift */
    int32_t hold_shift;    /* held below the largest diagonal >> hold_shift */
    int32_t drive_limit;   /* largest drive of a weak knot, DAC magnitude, 0 for none */
};

struct dpd_result {
    int32_t  gain[2];      /* small-signal gain of the full step, Q2.16 */
    int32_t  residual;     /* residual over reference energy, Q0.16 */
    uint32_t held[2];      /* held coefficients, bit u of word u / 32 */
    int32_t  fitted;
    int32_t  status;
};

/* Factor in 32-bit words, the vectors in 64-bit words */
struct dpd_workspace {
    int32_t factor[2 * DPD_PACKED];
    int64_t rhs[2 * DPD_UNKNOWNS];
    int64_t step[2 * DPD_UNKNOWNS];
    int32_t full[2 * DPD_UNKNOWNS];
    int8_t  exponent[DPD_UNKNOWNS];
    int8_t  index[DPD_UNKNOWNS];
};

int dpd_solve(const int64_t *gram, const int64_t *cross, int64_t ref_energy,
              const struct dpd_config *config, int32_t *coef,
              struct dpd_result *result, struct dpd_workspace *work);

int dpd_update_scale(int32_t *scale, const int32_t *gain, int32_t nu);

static inline int dpd_packed(int row, int column)
{
    return column * (column + 1) / 2 + row;
}

#endif
