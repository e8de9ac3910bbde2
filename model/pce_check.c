/* Bluefin-PCE model self-check */
#include "pce_model.h"

#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define REPORT_LIMIT 8

typedef struct {
    pce_layer layer;
    uint64_t seed;
    int saturate;
} test_layer;

typedef struct {
    uint64_t high;
    uint64_t low;
    uint64_t recovered;
} clamp_count;

typedef struct {
    int8_t *act;
    int8_t *codebook;
    uint8_t *index;
    uint8_t *act_seen;
    uint8_t *codebook_seen;
    uint8_t *index_seen;
} decoded;

static unsigned long errors;

static void fail(const char *what, const char *format, ...)
    __attribute__((format(printf, 2, 3)));

static void fail(const char *what, const char *format, ...)
{
    va_list args;

    errors++;
    if (errors <= REPORT_LIMIT) {
        printf("  MISMATCH %s: ", what);
        va_start(args, format);
        vprintf(format, args);
        va_end(args);
        printf("\n");
    } else if (errors == REPORT_LIMIT + 1) {
        printf("  further mismatches not shown\n");
    }
}

/* Geometry written out again, apart from the model */

static unsigned groups_per_chunk(const pce_layer *layer)
{
    if (layer->chunk == 0 || layer->chunk >= layer->out_groups)
        return layer->out_groups;
    return layer->chunk;
}

static unsigned chunks_per_block(const pce_layer *layer)
{
    unsigned size = groups_per_chunk(layer);
    return (layer->out_groups + size - 1) / size;
}

static unsigned groups_of_chunk(const pce_layer *layer, unsigned chunk)
{
    unsigned size = groups_per_chunk(layer);
    unsigned left = layer->out_groups - chunk * size;
    return left < size ? left : size;
}

static uint64_t expected_dma_beats(const pce_layer *layer)
{
    uint64_t chunks = chunks_per_block(layer);
    uint64_t passes = layer->blocks * chunks * layer->in_groups;
    uint64_t index_beats = 0;

    for (unsigned k = 0; k < chunks; k++)
        index_beats += (groups_of_chunk(layer, k) + 3) / 4;
    return 3 * (passes + 2) + index_beats * layer->blocks * layer->in_groups;
}

/* Load stream decoding */

static int decoded_alloc(decoded *tensors, const pce_layer *layer)
{
    size_t acts = (size_t)layer->blocks * 8 * layer->in_groups * 4;
    size_t codebooks = (size_t)layer->in_groups * 4 * 16;
    size_t indices = (size_t)layer->out_groups * 4 * layer->in_groups * 4;

    tensors->act = calloc(acts, 1);
    tensors->codebook = calloc(codebooks, 1);
    tensors->index = calloc(indices, 1);
    tensors->act_seen = calloc(acts, 1);
    tensors->codebook_seen = calloc(codebooks, 1);
    tensors->index_seen = calloc(indices, 1);
    return tensors->act && tensors->codebook && tensors->index &&
                   tensors->act_seen && tensors->codebook_seen && tensors->index_seen
               ? 0
               : -1;
}

static void decoded_free(decoded *tensors)
{
    free(tensors->act);
    free(tensors->codebook);
    free(tensors->index);
    free(tensors->act_seen);
    free(tensors->codebook_seen);
    free(tensors->index_seen);
}

static void store(uint8_t *array, uint8_t *seen, size_t at, uint8_t value,
                  const char *what, size_t beat)
{
    if (seen[at] && array[at] != value)
        fail(what, "beat %zu element %zu resent as 0x%02x", beat, at, value);
    array[at] = value;
    seen[at] = 1;
}

static void expect_padding(const pce_beat *beat, unsigned from, unsigned to,
                           size_t number)
{
    for (unsigned i = from; i < to; i++)
        if (beat->data[i] != PCE_PAD_BYTE)
            fail("padding", "beat %zu byte %u is 0x%02x", number, i, beat->data[i]);
}

static void decode_load(const pce_layer *layer, const pce_beat *beats,
                        size_t count, decoded *tensors)
{
    unsigned size = groups_per_chunk(layer);
    unsigned chunks = chunks_per_block(layer);
    unsigned in_groups = layer->in_groups;
    size_t channels = (size_t)in_groups * 4;
    int64_t passes = (int64_t)layer->blocks * chunks * in_groups;
    size_t at = 0;

    for (int64_t q = -2; q < passes && at <= count; q++) {
        for (unsigned part = 0; part < 3; part++) {
            int64_t pass = part == 0 ? q + 2 : q + 1;
            const pce_beat *beat = &beats[at];

            if (at >= count)
                break;
            if (beat->kind != 1)
                fail("load", "beat %zu has kind %u in pass %lld", at, beat->kind,
                     (long long)q);
            if (pass < 0 || pass >= passes) {
                expect_padding(beat, 0, 32, at);
                at++;
                continue;
            }

            unsigned unit = (unsigned)(pass / in_groups);
            unsigned n = (unsigned)(pass % in_groups);
            unsigned b = unit / chunks;

            for (unsigned x = 0; x < 8; x++) {
                for (unsigned l = 0; l < 4; l++) {
                    size_t ic = 4 * n + l;
                    uint8_t value = beat->data[4 * x + l];

                    if (part == 0)
                        store((uint8_t *)tensors->act, tensors->act_seen,
                              ((size_t)b * 8 + x) * channels + ic, value,
                              "activation", at);
                    else
                        store((uint8_t *)tensors->codebook, tensors->codebook_seen,
                              ic * 16 + 8 * (part - 1) + x, value, "codebook", at);
                }
            }
            at++;
        }
        if (q < 0)
            continue;

        unsigned unit = (unsigned)(q / in_groups);
        unsigned n = (unsigned)(q % in_groups);
        unsigned k = unit % chunks;
        unsigned groups = groups_of_chunk(layer, k);

        for (unsigned w = 0; w < (groups + 3) / 4 * 4; w++) {
            const pce_beat *beat = &beats[at];
            unsigned slot = w % 4;

            if (at >= count)
                break;
            if (slot == 0 && beat->kind != 0)
                fail("load", "beat %zu has kind %u in pass %lld", at, beat->kind,
                     (long long)q);
            if (w >= groups) {
                expect_padding(beat, 8 * slot, 8 * slot + 8, at);
            } else {
                for (unsigned j = 0; j < 16; j++) {
                    uint8_t byte = beat->data[8 * slot + j / 2];
                    uint8_t value = j % 2 ? byte >> 4 : byte & 15;
                    size_t oc = 4 * ((size_t)k * size + w) + j / 4;

                    store(tensors->index, tensors->index_seen,
                          oc * channels + 4 * n + j % 4, value, "index", at);
                }
            }
            if (slot == 3)
                at++;
        }
    }
    if (at != count)
        fail("load length", "decoded %zu of %zu beats", at, count);
}

static void expect_all_seen(const uint8_t *seen, size_t count, const char *what)
{
    for (size_t i = 0; i < count; i++)
        if (!seen[i])
            fail(what, "element %zu never sent", i);
}

static void compare_tensor(const void *got, const void *want, size_t count,
                           const char *what)
{
    const uint8_t *a = got;
    const uint8_t *b = want;

    for (size_t i = 0; i < count; i++)
        if (a[i] != b[i])
            fail(what, "element %zu decoded 0x%02x, drawn 0x%02x", i, a[i], b[i]);
}

/* Direct computation: plain loops with the saturating order */

static int32_t *direct_outputs(const pce_layer *layer, const int8_t *act,
                               const int8_t *codebook, const uint8_t *index,
                               clamp_count *clamps)
{
    unsigned out_channels = 4 * layer->out_groups;
    size_t channels = (size_t)layer->in_groups * 4;
    int32_t *outputs = malloc((size_t)layer->blocks * 8 * out_channels * sizeof *outputs);

    memset(clamps, 0, sizeof *clamps);
    if (!outputs)
        return NULL;

    for (unsigned b = 0; b < layer->blocks; b++) {
        for (unsigned t = 0; t < 8; t++) {
            const int8_t *pixel = act + ((size_t)b * 8 + t) * channels;

            for (unsigned oc = 0; oc < out_channels; oc++) {
                const uint8_t *weights = index + oc * channels;
                int64_t acc = 0;
                int clamped = 0;

                for (unsigned n = 0; n < layer->in_groups; n++) {
                    int64_t psum = 0;

                    for (unsigned l = 0; l < 4; l++) {
                        size_t ic = 4 * n + l;
                        psum += pixel[ic] * codebook[ic * 16 + weights[ic]];
                    }
                    if (n == 0) {
                        acc = psum;
                        continue;
                    }
                    acc += psum;
                    if (acc > 8388607) {
                        acc = 8388607;
                        clamps->high++;
                        clamped = 1;
                    } else if (acc < -8388608) {
                        acc = -8388608;
                        clamps->low++;
                        clamped = 1;
                    }
                }
                if (clamped && acc != 8388607 && acc != -8388608)
                    clamps->recovered++;
                outputs[((size_t)b * 8 + t) * out_channels + oc] = (int32_t)acc;
            }
        }
    }
    return outputs;
}

/* Drain stream decoding */

static void check_drain(const pce_layer *layer, const int32_t *outputs,
                        const pce_beat *beats, size_t count)
{
    unsigned out_channels = 4 * layer->out_groups;
    size_t expected = (size_t)3 * layer->blocks * layer->out_groups;
    size_t at = 0;

    if (count != expected) {
        fail("drain length", "%zu beats, expected %zu", count, expected);
        return;
    }

    for (unsigned b = 0; b < layer->blocks; b++) {
        for (unsigned g = 0; g < layer->out_groups; g++) {
            uint8_t word[96];

            for (unsigned j = 0; j < 3; j++) {
                unsigned last = g == layer->out_groups - 1 && j == 2;

                if (beats[at].kind != last)
                    fail("drain", "beat %zu has drn_last %u, expected %u", at,
                         beats[at].kind, last);
                memcpy(word + 32 * j, beats[at].data, 32);
                at++;
            }
            for (unsigned t = 0; t < 8; t++) {
                for (unsigned o = 0; o < 4; o++) {
                    unsigned bit = 192 * (t % 4) + 24 * (4 * (t / 4) + o);
                    uint32_t field = word[bit / 8] | (uint32_t)word[bit / 8 + 1] << 8 |
                                     (uint32_t)word[bit / 8 + 2] << 16;
                    int32_t value = (int32_t)(field ^ 0x800000) - 0x800000;
                    int32_t want = outputs[((size_t)b * 8 + t) * out_channels + 4 * g + o];

                    if (value != want)
                        fail("drain value", "block %u group %u pixel %u channel %u is %d, expected %d",
                             b, g, t, 4 * g + o, value, want);
                }
            }
        }
    }
}

/* Random layers */

static int check_random_layer(const test_layer *test, unsigned number, unsigned total)
{
    const pce_layer *layer = &test->layer;
    unsigned long before = errors;
    pce_tensors tensors;
    pce_stream load, drain;
    pce_stats stats;
    decoded back;
    clamp_count clamps;
    int32_t *outputs;

    printf("layer %u/%u: B=%u N=%u G=%u C=%u seed=%llu%s\n", number, total,
           layer->blocks, layer->in_groups, layer->out_groups, layer->chunk,
           (unsigned long long)test->seed, test->saturate ? " saturate" : "");
    if (pce_tensors_alloc(&tensors, layer) != 0 || decoded_alloc(&back, layer) != 0) {
        printf("  out of memory\n");
        return -1;
    }
    pce_draw(layer, test->seed, test->saturate, &tensors);
    if (pce_load_stream(layer, &tensors, &load) != 0 ||
        pce_drain_stream(layer, &tensors, &drain, &stats) != 0) {
        printf("  model failed\n");
        return -1;
    }

    /* load stream against the drawn tensors */
    if (load.count != expected_dma_beats(layer))
        fail("load length", "%zu beats, expected %llu", load.count,
             (unsigned long long)expected_dma_beats(layer));
    decode_load(layer, load.beats, load.count, &back);
    compare_tensor(back.act, tensors.act, pce_act_count(layer), "activation");
    compare_tensor(back.codebook, tensors.codebook, pce_codebook_count(layer), "codebook");
    compare_tensor(back.index, tensors.index, pce_index_count(layer), "index");
    expect_all_seen(back.act_seen, pce_act_count(layer), "activation");
    expect_all_seen(back.codebook_seen, pce_codebook_count(layer), "codebook");
    expect_all_seen(back.index_seen, pce_index_count(layer), "index");
    printf("  load stream: %zu beats decoded\n", load.count);

    /* drain stream against the direct computation */
    outputs = direct_outputs(layer, tensors.act, tensors.codebook, tensors.index, &clamps);
    if (!outputs) {
        printf("  out of memory\n");
        return -1;
    }
    check_drain(layer, outputs, drain.beats, drain.count);
    printf("  drain stream: %zu beats, %llu clamped high, %llu low, %llu recovered\n",
           drain.count, (unsigned long long)clamps.high,
           (unsigned long long)clamps.low, (unsigned long long)clamps.recovered);

    /* operation and clamp counts */
    if (stats.compute_ops != (uint64_t)layer->blocks * layer->in_groups * layer->out_groups)
        fail("compute ops", "%llu operations, expected %llu",
             (unsigned long long)stats.compute_ops,
             (unsigned long long)layer->blocks * layer->in_groups * layer->out_groups);
    if (stats.clamped_high != clamps.high || stats.clamped_low != clamps.low)
        fail("clamps", "model %llu high %llu low, direct %llu high %llu low",
             (unsigned long long)stats.clamped_high, (unsigned long long)stats.clamped_low,
             (unsigned long long)clamps.high, (unsigned long long)clamps.low);
    if (test->saturate && layer->in_groups >= 160 &&
        (!clamps.high || !clamps.low || !clamps.recovered))
        fail("saturation coverage", "high %llu low %llu recovered %llu",
             (unsigned long long)clamps.high, (unsigned long long)clamps.low,
             (unsigned long long)clamps.recovered);

    free(outputs);
    decoded_free(&back);
    pce_stream_free(&load);
    pce_stream_free(&drain);
    pce_tensors_free(&tensors);
    printf("  %s\n", errors == before ? "ok" : "FAILED");
    return errors == before ? 0 : -1;
}

static int run_random_layers(void)
{
    static const test_layer fixed[] = {
        {{1, 1, 1, 0}, 11, 0},     {{1, 2, 3, 0}, 12, 0},
        {{3, 6, 5, 0}, 13, 0},     {{2, 5, 17, 0}, 14, 0},
        {{2, 16, 64, 22}, 15, 0},  {{2, 4, 62, 31}, 16, 0},
        {{2, 7, 33, 16}, 17, 0},   {{1, 3, 10, 40}, 18, 0},
        {{1, 2, 64, 64}, 19, 0},   {{2, 9, 64, 1}, 20, 0},
        {{1, 160, 4, 0}, 21, 1},   {{2, 200, 9, 4}, 22, 1},
        {{1, 170, 20, 7}, 23, 1},  {{2, 40, 4, 0}, 24, 1},
    };
    enum { FIXED = sizeof fixed / sizeof fixed[0], DRAWN = 10 };
    uint64_t state = pce_random_seed(2024);
    int failed = 0;

    for (unsigned i = 0; i < FIXED; i++)
        failed |= check_random_layer(&fixed[i], i + 1, FIXED + DRAWN) != 0;

    for (unsigned i = 0; i < DRAWN; i++) {
        test_layer test;

        test.layer.blocks = 1 + (unsigned)(pce_random(&state) % 3);
        test.layer.in_groups = 1 + (unsigned)(pce_random(&state) % 24);
        test.layer.out_groups = 1 + (unsigned)(pce_random(&state) % 64);
        test.layer.chunk = (unsigned)(pce_random(&state) % 65);
        test.seed = 100 + i;
        test.saturate = (int)(pce_random(&state) % 4 == 0);
        failed |= check_random_layer(&test, FIXED + 1 + i, FIXED + DRAWN) != 0;
    }
    return failed ? -1 : 0;
}

/* Case files */

static pce_beat *read_beats(const char *path, size_t *count)
{
    FILE *file = fopen(path, "r");
    char line[128];
    size_t capacity = 1024;
    pce_beat *beats;

    *count = 0;
    if (!file) {
        printf("  cannot open %s\n", path);
        return NULL;
    }
    beats = malloc(capacity * sizeof *beats);
    while (beats && fgets(line, sizeof line, file)) {
        if (*count == capacity) {
            pce_beat *grown = realloc(beats, 2 * capacity * sizeof *beats);

            if (!grown) {
                free(beats);
                beats = NULL;
                break;
            }
            beats = grown;
            capacity *= 2;
        }
        if (strlen(line) != PCE_HEX_CHARS + 1 || pce_beat_parse(line, &beats[*count]) != 0) {
            printf("  %s line %zu is not a beat\n", path, *count + 1);
            free(beats);
            beats = NULL;
            break;
        }
        (*count)++;
    }
    fclose(file);
    return beats;
}

static int check_case(const char *prefix)
{
    unsigned long before = errors;
    size_t length = strlen(prefix) + 5;
    char *path = malloc(length);
    unsigned long long config[8];
    pce_layer layer;
    pce_beat *load = NULL, *drain = NULL;
    size_t load_count = 0, drain_count = 0;
    decoded back;
    clamp_count clamps;
    int32_t *outputs;
    FILE *file;
    int values = 0;

    printf("case %s\n", prefix);
    if (!path)
        return -1;

    /* read the configuration */
    snprintf(path, length, "%s.cfg", prefix);
    file = fopen(path, "r");
    if (!file) {
        printf("  cannot open %s\n  FAILED\n", path);
        free(path);
        return -1;
    }
    while (values < 8 && fscanf(file, "%llx", &config[values]) == 1)
        values++;
    fclose(file);
    if (values != 8 || config[7] != PCE_LANES) {
        printf("  %s is not a configuration\n  FAILED\n", path);
        free(path);
        return -1;
    }
    layer.blocks = (unsigned)config[0];
    layer.in_groups = (unsigned)config[1];
    layer.out_groups = (unsigned)config[2];
    layer.chunk = (unsigned)config[3];
    if (pce_layer_error(&layer)) {
        printf("  %s\n  FAILED\n", pce_layer_error(&layer));
        free(path);
        return -1;
    }
    printf("  B=%u N=%u G=%u C=%u\n", layer.blocks, layer.in_groups,
           layer.out_groups, layer.chunk);

    /* read both streams */
    snprintf(path, length, "%s.dma", prefix);
    load = read_beats(path, &load_count);
    snprintf(path, length, "%s.drn", prefix);
    drain = read_beats(path, &drain_count);
    free(path);
    if (!load || !drain || decoded_alloc(&back, &layer) != 0) {
        free(load);
        free(drain);
        printf("  FAILED\n");
        return -1;
    }

    /* counts in the configuration */
    if (config[4] != load_count || load_count != expected_dma_beats(&layer))
        fail("dma beats", "file %zu, cfg %llu, expected %llu", load_count, config[4],
             (unsigned long long)expected_dma_beats(&layer));
    if (config[5] != drain_count)
        fail("drain beats", "file %zu, cfg %llu", drain_count, config[5]);
    if (config[6] != (unsigned long long)layer.blocks * layer.in_groups * layer.out_groups)
        fail("compute ops", "cfg %llu, expected %llu", config[6],
             (unsigned long long)layer.blocks * layer.in_groups * layer.out_groups);

    /* decode, compute and compare */
    decode_load(&layer, load, load_count, &back);
    expect_all_seen(back.act_seen, pce_act_count(&layer), "activation");
    expect_all_seen(back.codebook_seen, pce_codebook_count(&layer), "codebook");
    expect_all_seen(back.index_seen, pce_index_count(&layer), "index");
    printf("  load stream: %zu beats decoded\n", load_count);
    outputs = direct_outputs(&layer, back.act, back.codebook, back.index, &clamps);
    if (outputs) {
        check_drain(&layer, outputs, drain, drain_count);
        printf("  drain stream: %zu beats, %llu clamped high, %llu low, %llu recovered\n",
               drain_count, (unsigned long long)clamps.high,
               (unsigned long long)clamps.low, (unsigned long long)clamps.recovered);
    } else {
        errors++;
    }

    free(outputs);
    free(load);
    free(drain);
    decoded_free(&back);
    printf("  %s\n", errors == before ? "ok" : "FAILED");
    return errors == before ? 0 : -1;
}

static int run_manifest(const char *manifest)
{
    FILE *file = fopen(manifest, "r");
    const char *slash = strrchr(manifest, '/');
    size_t folder = slash ? (size_t)(slash - manifest + 1) : 0;
    char line[256];
    int cases = 0;
    int failed = 0;

    if (!file) {
        printf("cannot open %s\n", manifest);
        return -1;
    }
    while (fgets(line, sizeof line, file)) {
        char name[128];
        char prefix[512];

        if (sscanf(line, "%127s", name) != 1)
            continue;
        snprintf(prefix, sizeof prefix, "%.*s%s", (int)folder, manifest, name);
        failed |= check_case(prefix) != 0;
        cases++;
    }
    fclose(file);
    if (cases == 0) {
        printf("no cases in %s\n", manifest);
        return -1;
    }
    return failed ? -1 : 0;
}

int main(int argc, char **argv)
{
    int failed = 0;

    /* select the mode */
    if (argc == 1) {
        failed = run_random_layers() != 0;
    } else if (argc == 3 && strcmp(argv[1], "--manifest") == 0) {
        failed = run_manifest(argv[2]) != 0;
    } else if (argv[1][0] != '-') {
        for (int i = 1; i < argc; i++)
            failed |= check_case(argv[i]) != 0;
    } else {
        fprintf(stderr, "usage: pce_check [--manifest FILE | PREFIX...]\n");
        return 2;
    }

    printf("pce_check: %s (%lu mismatches)\n", failed ? "FAILED" : "passed", errors);
    return failed ? 1 : 0;
}
