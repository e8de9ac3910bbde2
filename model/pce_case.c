/* Bluefin-PCE test case writer */
#include "pce_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

static void usage(void)
{
    fprintf(stderr,
            "usage: pce_case --blocks B --in-groups N --out-groups G --chunk C\n"
            "                --seed S [--saturate] --out PREFIX\n"
            "writes PREFIX.cfg, PREFIX.dma and PREFIX.drn\n");
}

static int parse_number(const char *text, unsigned long long *value)
{
    char *end;

    if (!text || !*text)
        return -1;
    *value = strtoull(text, &end, 0);
    return *end ? -1 : 0;
}

static int write_stream(const char *path, const pce_stream *stream)
{
    FILE *file = fopen(path, "w");
    char text[PCE_HEX_CHARS + 1];

    if (!file) {
        perror(path);
        return -1;
    }
    for (size_t i = 0; i < stream->count; i++) {
        pce_beat_hex(&stream->beats[i], text);
        fprintf(file, "%s\n", text);
    }
    if (fclose(file) != 0) {
        perror(path);
        return -1;
    }
    return 0;
}

static int write_config(const char *path, const pce_layer *layer,
                        const pce_stream *load, const pce_stream *drain,
                        const pce_stats *stats)
{
    FILE *file = fopen(path, "w");

    if (!file) {
        perror(path);
        return -1;
    }
    fprintf(file, "%x\n%x\n%x\n%x\n", layer->blocks, layer->in_groups,
            layer->out_groups, layer->chunk);
    fprintf(file, "%zx\n%zx\n%llx\n%x\n", load->count, drain->count,
            (unsigned long long)stats->compute_ops, PCE_LANES);
    if (fclose(file) != 0) {
        perror(path);
        return -1;
    }
    return 0;
}

int main(int argc, char **argv)
{
    pce_layer layer = {0, 0, 0, 0};
    unsigned long long seed = 0;
    int saturate = 0;
    int have[5] = {0, 0, 0, 0, 0};
    const char *prefix = NULL;
    const char *error;
    pce_tensors tensors;
    pce_stream load, drain;
    pce_stats stats;
    char *path;
    size_t length;
    int status = 0;

    /* parse options */
    for (int i = 1; i < argc; i++) {
        static const char *const names[] = {"--blocks", "--in-groups",
                                            "--out-groups", "--chunk", "--seed"};
        unsigned long long value;
        int known = 0;

        if (strcmp(argv[i], "--saturate") == 0) {
            saturate = 1;
            continue;
        }
        if (strcmp(argv[i], "--out") == 0 && i + 1 < argc) {
            prefix = argv[++i];
            continue;
        }
        for (int n = 0; n < 5; n++) {
            if (strcmp(argv[i], names[n]) != 0)
                continue;
            if (i + 1 >= argc || parse_number(argv[i + 1], &value) != 0 ||
                (n < 4 && value > 65535)) {
                fprintf(stderr, "pce_case: bad value for %s\n", argv[i]);
                return 2;
            }
            i++;
            have[n] = 1;
            known = 1;
            switch (n) {
            case 0: layer.blocks = (unsigned)value; break;
            case 1: layer.in_groups = (unsigned)value; break;
            case 2: layer.out_groups = (unsigned)value; break;
            case 3: layer.chunk = (unsigned)value; break;
            default: seed = value; break;
            }
        }
        if (!known) {
            fprintf(stderr, "pce_case: unknown option %s\n", argv[i]);
            usage();
            return 2;
        }
    }
    for (int n = 0; n < 5; n++) {
        if (!have[n]) {
            usage();
            return 2;
        }
    }
    if (!prefix) {
        usage();
        return 2;
    }
    error = pce_layer_error(&layer);
    if (error) {
        fprintf(stderr, "pce_case: %s\n", error);
        return 2;
    }

    /* draw tensors and run the model */
    printf("pce_case: B=%u N=%u G=%u C=%u seed=%llu%s\n", layer.blocks,
           layer.in_groups, layer.out_groups, layer.chunk, seed,
           saturate ? " saturate" : "");
    if (pce_tensors_alloc(&tensors, &layer) != 0) {
        fprintf(stderr, "pce_case: out of memory\n");
        return 1;
    }
    pce_draw(&layer, seed, saturate, &tensors);
    if (pce_load_stream(&layer, &tensors, &load) != 0 ||
        pce_drain_stream(&layer, &tensors, &drain, &stats) != 0) {
        fprintf(stderr, "pce_case: model failed\n");
        return 1;
    }
    printf("pce_case: %u chunks of up to %u groups, %llu passes\n",
           pce_chunk_count(&layer), pce_chunk_size(&layer),
           (unsigned long long)pce_pass_count(&layer));
    printf("pce_case: %llu compute operations, %llu sums clamped high, %llu low\n",
           (unsigned long long)stats.compute_ops,
           (unsigned long long)stats.clamped_high,
           (unsigned long long)stats.clamped_low);

    /* write the three files */
    length = strlen(prefix) + 5;
    path = malloc(length);
    if (!path)
        return 1;

    snprintf(path, length, "%s.dma", prefix);
    if (write_stream(path, &load) != 0)
        status = 1;
    else
        printf("pce_case: wrote %s (%zu beats)\n", path, load.count);

    snprintf(path, length, "%s.drn", prefix);
    if (write_stream(path, &drain) != 0)
        status = 1;
    else
        printf("pce_case: wrote %s (%zu beats)\n", path, drain.count);

    snprintf(path, length, "%s.cfg", prefix);
    if (write_config(path, &layer, &load, &drain, &stats) != 0)
        status = 1;
    else
        printf("pce_case: wrote %s\n", path);

    free(path);
    pce_stream_free(&load);
    pce_stream_free(&drain);
    pce_tensors_free(&tensors);
    return status;
}
