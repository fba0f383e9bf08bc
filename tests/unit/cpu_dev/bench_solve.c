// ============================================================================
// bench_solve.c   Timed 64-unknown solve, target and host builds
// ============================================================================

#include <stdint.h>

#include "solver.h"

// ============================================================================
// Bus layout of the bench
// ============================================================================
// The Gram matrix sits in the bus model at word 0x4000 and the cross terms
// at 0x0800, both as 64-bit values with the low word first. Marks and
// results are written from word 0x0500.

#define GRAM_WORD    0x4000
#define CROSS_WORD   0x0800
#define MARK_WORD    0x0500
#define RESULT_WORD  0x0510

static struct dpd_workspace work;
static struct dpd_result result;
static int32_t coef[2 * DPD_UNKNOWNS];

static const struct dpd_config config = {32768, 32768, 10, 15};

#ifndef HOST

static volatile uint32_t *const bus = (volatile uint32_t *)0x80000000u;

static void emit(int index, uint32_t value)
{
    bus[RESULT_WORD + index] = value;
}

#else

#include <stdio.h>
#include <stdlib.h>

static int64_t gram_image[2 * DPD_PACKED];
static int64_t cross_image[2 * DPD_UNKNOWNS];

static void emit(int index, uint32_t value)
{
    printf("B W %04x %08x\n", RESULT_WORD + index, value);
}

static uint32_t lcg_state = 12345;

static int32_t draw(void)
{
    lcg_state = lcg_state * 1103515245u + 12345u;
    return (int32_t)(lcg_state >> 8) % 16384;
}

// Normal equations of random complex rows against a known fit plus noise
static int64_t make_problem(const char *path)
{
    enum { ROWS = 256 };
    static int32_t row_re[DPD_UNKNOWNS], row_im[DPD_UNKNOWNS];
    int64_t energy = 0;

    for (int r = 0; r < ROWS; r++) {
        for (int u = 0; u < DPD_UNKNOWNS; u++) {
            row_re[u] = draw();
            row_im[u] = draw();
        }
        int64_t y_re = draw() / 64, y_im = draw() / 64;
        for (int u = 0; u < DPD_UNKNOWNS; u++) {
            int32_t weight = u < 16 ? 1 : 0;
            y_re += weight * row_re[u] / 4;
            y_im += weight * row_im[u] / 4;
        }
        energy += y_re * y_re + y_im * y_im;
        for (int column = 0; column < DPD_UNKNOWNS; column++) {
            for (int row = 0; row <= column; row++) {
                int p = dpd_packed(row, column);
                gram_image[2 * p] += (int64_t)row_re[row] * row_re[column] + (int64_t)row_im[row] * row_im[column];
                gram_image[2 * p + 1] += (int64_t)row_re[row] * row_im[column] - (int64_t)row_im[row] * row_re[column];
            }
            cross_image[2 * column] += (int64_t)row_re[column] * y_re + (int64_t)row_im[column] * y_im;
            cross_image[2 * column + 1] += (int64_t)row_re[column] * y_im - (int64_t)row_im[column] * y_re;
        }
    }

    // One hex word a line from bus word 0, as $readmemh reads it
    static uint32_t image[0x10000];
    for (int i = 0; i < 2 * DPD_PACKED; i++) {
        image[GRAM_WORD + 2 * i] = (uint32_t)gram_image[i];
        image[GRAM_WORD + 2 * i + 1] = (uint32_t)((uint64_t)gram_image[i] >> 32);
    }
    for (int i = 0; i < 2 * DPD_UNKNOWNS; i++) {
        image[CROSS_WORD + 2 * i] = (uint32_t)cross_image[i];
        image[CROSS_WORD + 2 * i + 1] = (uint32_t)((uint64_t)cross_image[i] >> 32);
    }
    image[CROSS_WORD + 4 * DPD_UNKNOWNS] = (uint32_t)energy;
    image[CROSS_WORD + 4 * DPD_UNKNOWNS + 1] = (uint32_t)((uint64_t)energy >> 32);
    FILE *out = fopen(path, "w");
    if (!out)
        exit(1);
    for (int i = 0; i < 0x10000; i++)
        fprintf(out, "%08x\n", image[i]);
    fclose(out);
    return energy;
}

#endif

int main(int argc, char **argv)
{
#ifdef HOST
    if (argc != 2)
        return 1;
    make_problem(argv[1]);
    const int64_t *gram = gram_image;
    const int64_t *cross = cross_image;
#else
    (void)argc;
    (void)argv;
    const int64_t *gram = (const int64_t *)(bus + GRAM_WORD);
    const int64_t *cross = (const int64_t *)(bus + CROSS_WORD);
#endif
    int64_t energy = cross[2 * DPD_UNKNOWNS];

    for (int u = 0; u < 16; u++)
        coef[2 * u] = 1 << 24;

#ifndef HOST
    bus[MARK_WORD] = 0;
#endif
    int status = dpd_solve(gram, cross, energy, &config, coef, &result, &work);
#ifndef HOST
    bus[MARK_WORD] = 1;
#endif

    emit(0, (uint32_t)status);
    emit(1, (uint32_t)result.fitted);
    emit(2, (uint32_t)result.gain[0]);
    emit(3, (uint32_t)result.gain[1]);
    emit(4, (uint32_t)result.residual);
    for (int i = 0; i < 2 * DPD_UNKNOWNS; i++)
        emit(5 + i, (uint32_t)coef[i]);
    return 0;
}
