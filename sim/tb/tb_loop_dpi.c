// ============================================================================
// tb_loop_dpi.c   PA modules and observation receiver of the loop bench
// ============================================================================

#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <string.h>

#include "pa_model.h"

// Verilator builds every C source as C++
#ifdef __cplusplus
extern "C" {
#endif
int  tb_loop_setup(const char *path, int seed);
void tb_loop_dac(int word0, int word1, int word2, int word3);
int  tb_loop_observe(int module, int *sample);
#ifdef __cplusplus
}
#endif

#define ELEMENTS     4
#define KERNEL_TAPS  65
#define KERNEL_HALF  32
#define HISTORY      1024
#define ADC_MAX      2047
#define ADC_MIN      (-2048)
#define FULL_SCALE   32768.0

// ============================================================================
// State
// ============================================================================

struct channel {
    int    whole;
    double gain_re, gain_im;
    double noise_rms;
    double source_rms;
    double kernel[KERNEL_TAPS];
};

static struct channel   channels[ELEMENTS];
static struct pa_state  amplifiers[ELEMENTS];
static double           output_re[ELEMENTS][HISTORY];
static double           output_im[ELEMENTS][HISTORY];
static double           drive;
static long             lookahead;
static long             words;
static uint64_t         noise_seed;
static int              ready;

// ============================================================================
// Noise
// ============================================================================

// splitmix64 of the seed, module and sample, so every observation sample
// has its own draw whatever the switch did before it
static uint64_t mix(uint64_t z)
{
    z += 0x9E3779B97F4A7C15ull;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static double uniform(uint64_t key)
{
    return ((double)(mix(key) >> 11) + 0.5) * (1.0 / 9007199254740992.0);
}

static void gaussian_pair(int module, long sample, double *first, double *second)
{
    uint64_t key = mix(noise_seed ^ mix(((uint64_t)module << 56) ^ (uint64_t)sample));
    double radius = sqrt(-2.0 * log(uniform(key)));
    double angle = 6.283185307179586 * uniform(key + 1);
    *first = radius * cos(angle);
    *second = radius * sin(angle);
}

// ============================================================================
// Set-up
// ============================================================================

// The file is written by tb_loop_vectors.py with every double in hex, so the
// checker and this side use the same bits
int tb_loop_setup(const char *path, int seed)
{
    FILE *file = fopen(path, "r");
    char  name[32];
    int   module, count = 0;

    ready = 0;
    if (file == NULL)
        return -1;
    if (fscanf(file, "%31s %la", name, &drive) != 2 || strcmp(name, "drive") != 0)
        goto bad;
    if (fscanf(file, "%31s %ld", name, &lookahead) != 2 || strcmp(name, "lookahead") != 0)
        goto bad;
    for (int m = 0; m < ELEMENTS; m++) {
        struct channel *channel;
        if (fscanf(file, "%31s %d", name, &module) != 2 || strcmp(name, "module") != 0
            || module < 0 || module >= ELEMENTS)
            goto bad;
        channel = &channels[module];
        if (fscanf(file, "%d %la %la %la", &channel->whole, &channel->gain_re, &channel->gain_im,
                   &channel->noise_rms) != 4)
            goto bad;
        for (int t = 0; t < KERNEL_TAPS; t++)
            if (fscanf(file, "%la", &channel->kernel[t]) != 1)
                goto bad;
        if (channel->whole < 0 || lookahead + channel->whole < KERNEL_HALF
            || lookahead + channel->whole + KERNEL_HALF >= HISTORY)
            goto bad;
        channel->source_rms = 0.0;
        count++;
    }

    // A failed module puts out noise in place of its amplified signal
    while (fscanf(file, "%31s", name) == 1) {
        double rms;
        if (strcmp(name, "source") != 0 || fscanf(file, "%d %la", &module, &rms) != 2
            || module < 0 || module >= ELEMENTS || !(rms > 0.0))
            goto bad;
        channels[module].source_rms = rms;
    }
    fclose(file);

    for (int e = 0; e < ELEMENTS; e++) {
        pa_model_reset(&amplifiers[e]);
        memset(output_re[e], 0, sizeof output_re[e]);
        memset(output_im[e], 0, sizeof output_im[e]);
    }
    noise_seed = mix((uint64_t)(uint32_t)seed);
    words = 0;
    ready = count == ELEMENTS;
    return ready ? 0 : -1;

bad:
    fclose(file);
    return -2;
}

// ============================================================================
// DAC words through the PA modules
// ============================================================================

// Element e drives module e. A word holds I in bits 31:16 and Q in 15:0.
void tb_loop_dac(int word0, int word1, int word2, int word3)
{
    const int word[ELEMENTS] = {word0, word1, word2, word3};

    if (!ready)
        return;
    for (int e = 0; e < ELEMENTS; e++) {
        double in_re = (double)(int16_t)((uint32_t)word[e] >> 16) / FULL_SCALE;
        double in_im = (double)(int16_t)((uint32_t)word[e] & 0xFFFFu) / FULL_SCALE;
        double out_re, out_im;
        pa_model_run(e, drive, &in_re, &in_im, &out_re, &out_im, 1, &amplifiers[e]);
        output_re[e][words % HISTORY] = out_re * FULL_SCALE;
        output_im[e][words % HISTORY] = out_im * FULL_SCALE;
        if (channels[e].source_rms > 0.0) {
            gaussian_pair(e + ELEMENTS, words, &out_re, &out_im);
            output_re[e][words % HISTORY] = out_re * channels[e].source_rms;
            output_im[e][words % HISTORY] = out_im * channels[e].source_rms;
        }
    }
    words++;
}

// ============================================================================
// Observation receiver
// ============================================================================

// Sample n of module m is the module output delayed by its loop delay,
// times the receiver gain, plus noise, rounded half up and clipped to 12
// bits. The windowed sinc reaches KERNEL_HALF samples ahead, so sample
// n = words - 1 - lookahead is the newest one that can be formed.
int tb_loop_observe(int module, int *sample)
{
    const struct channel *channel;
    long   n = words - 1 - lookahead;
    double sum_re = 0.0, sum_im = 0.0;
    double value_re, value_im, noise_re, noise_im;
    double code_re, code_im;

    *sample = (int)n;
    if (!ready || module < 0 || module >= ELEMENTS || n < 0)
        return 0;
    channel = &channels[module];
    if (n >= channel->whole) {
        for (int t = 0; t < KERNEL_TAPS; t++) {
            long k = n - channel->whole + KERNEL_HALF - t;
            if (k < 0)
                continue;
            sum_re = sum_re + channel->kernel[t] * output_re[module][k % HISTORY];
            sum_im = sum_im + channel->kernel[t] * output_im[module][k % HISTORY];
        }
    }
    value_re = sum_re * channel->gain_re - sum_im * channel->gain_im;
    value_im = sum_re * channel->gain_im + sum_im * channel->gain_re;
    gaussian_pair(module, n, &noise_re, &noise_im);
    noise_re = noise_re * channel->noise_rms;
    noise_im = noise_im * channel->noise_rms;

    code_re = floor(value_re + noise_re + 0.5);
    code_im = floor(value_im + noise_im + 0.5);
    code_re = code_re > ADC_MAX ? ADC_MAX : code_re < ADC_MIN ? ADC_MIN : code_re;
    code_im = code_im > ADC_MAX ? ADC_MAX : code_im < ADC_MIN ? ADC_MIN : code_im;
    return (((int)code_re & 0xFFF) << 12) | ((int)code_im & 0xFFF);
}
