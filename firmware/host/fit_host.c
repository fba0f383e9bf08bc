// ============================================================================
// fit_host.c   Host build of the firmware fit
// ============================================================================

#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fit.h"

static struct element_state state;
static struct dpd_workspace workspace;
static int64_t gram[2 * DPD_PACKED];
static int64_t cross[2 * DPD_UNKNOWNS];
static int32_t segments[2 * 4 * DPD_FILLED_SEGMENTS];

static void fail(const char *message, const char *detail)
{
    fprintf(stderr, "fit_host: %s%s\n", message, detail);
    exit(2);
}

static void read_values(FILE *input, const char *key, int64_t *values, int count)
{
    char word[32];
    if (fscanf(input, "%31s", word) != 1 || strcmp(word, key) != 0)
        fail("expected the key ", key);
    for (int k = 0; k < count; k++)
        if (fscanf(input, "%" SCNd64, &values[k]) != 1)
            fail("short or unparsed values after ", key);
}

static int32_t narrow(int64_t value, const char *key)
{
    if (value < INT32_MIN || value > INT32_MAX)
        fail("value outside 32 bits in ", key);
    return (int32_t)value;
}

static void print_values(const char *key, const int32_t *values, int count)
{
    printf("%s", key);
    for (int k = 0; k < count; k++)
        printf(" %" PRId32, values[k]);
    printf("\n");
}

// Input: energy, drive_limit, scale, gain_prev, coef (128), cross (128),
// gram (4160), each a key followed by its values, real and imaginary parts
// interleaved
int main(int argc, char **argv)
{
    if (argc != 2)
        fail("usage: fit_host SUMS_FILE", "");
    FILE *input = fopen(argv[1], "r");
    if (input == NULL)
        fail("cannot open ", argv[1]);

    int64_t energy, drive_limit, pair[2], coef[2 * DPD_UNKNOWNS];
    read_values(input, "energy", &energy, 1);
    read_values(input, "drive_limit", &drive_limit, 1);
    read_values(input, "scale", pair, 2);
    state.scale[0] = narrow(pair[0], "scale");
    state.scale[1] = narrow(pair[1], "scale");
    read_values(input, "gain_prev", pair, 2);
    state.gain_prev[0] = narrow(pair[0], "gain_prev");
    state.gain_prev[1] = narrow(pair[1], "gain_prev");
    read_values(input, "coef", coef, 2 * DPD_UNKNOWNS);
    for (int u = 0; u < 2 * DPD_UNKNOWNS; u++)
        state.coef[u] = narrow(coef[u], "coef");
    read_values(input, "cross", cross, 2 * DPD_UNKNOWNS);
    read_values(input, "gram", gram, 2 * DPD_PACKED);
    char extra[8];
    if (fscanf(input, "%7s", extra) == 1)
        fail("unexpected text after the Gram values: ", extra);
    fclose(input);

    struct fit_outcome outcome;
    if (fit_solve(&state, gram, cross, energy, narrow(drive_limit, "drive_limit"), &workspace, &outcome))
        fit_commit(&state, &outcome);

    printf("status %" PRId32 "\n", outcome.result.status);
    printf("accepted %d\n", outcome.accepted);
    print_values("gain", outcome.result.gain, 2);
    printf("residual %" PRId32 "\n", outcome.result.residual);
    print_values("coef", state.coef, 2 * DPD_UNKNOWNS);
    print_values("scale", state.scale, 2);
    printf("scale_clamped %d\n", outcome.scale_clamped);
    for (int tap = 0; tap < DPD_TAPS; tap++) {
        char key[16];
        snprintf(key, sizeof key, "segments%d", tap);
        int clamped = fit_segments(&state, tap, segments);
        print_values(key, segments, 2 * 4 * DPD_FILLED_SEGMENTS);
        printf("clamped%d %d\n", tap, clamped);
    }
    return 0;
}
