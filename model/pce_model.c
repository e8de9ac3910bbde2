/* Bluefin-PCE reference model */
#include "pce_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

typedef struct {
    unsigned block;
    unsigned chunk;
    unsigned in_group;
    unsigned groups;
} pass_info;

/* Layer geometry */

const char *pce_layer_error(const pce_layer *layer)
{
    if (layer->blocks < 1 || layer->blocks > 65535)
        return "B must be 1 to 65535";
    if (layer->in_groups < 1 || layer->in_groups > 4095)
        return "N must be 1 to 4095";
    if (layer->out_groups < 1 || layer->out_groups > 64)
        return "G must be 1 to 64";
    if (layer->chunk > 64)
        return "C must be 0 to 64";
    return NULL;
}

unsigned pce_chunk_size(const pce_layer *layer)
{
    if (layer->chunk == 0 || layer->chunk > layer->out_groups)
        return layer->out_groups;
    return layer->chunk;
}

unsigned pce_chunk_count(const pce_layer *layer)
{
    unsigned size = pce_chunk_size(layer);
    return (layer->out_groups + size - 1) / size;
}

unsigned pce_chunk_groups(const pce_layer *layer, unsigned chunk)
{
    unsigned size = pce_chunk_size(layer);
    unsigned first = chunk * size;
    unsigned end = first + size;

    if (end > layer->out_groups)
        end = layer->out_groups;
    return end - first;
}

uint64_t pce_pass_count(const pce_layer *layer)
{
    return (uint64_t)layer->blocks * pce_chunk_count(layer) * layer->in_groups;
}

uint64_t pce_dma_beat_count(const pce_layer *layer)
{
    uint64_t index_beats = 0;
    unsigned chunks = pce_chunk_count(layer);

    for (unsigned k = 0; k < chunks; k++)
        index_beats += (pce_chunk_groups(layer, k) + 3) / 4;
    index_beats *= (uint64_t)layer->blocks * layer->in_groups;
    return 3 * (pce_pass_count(layer) + 2) + index_beats;
}

uint64_t pce_drain_beat_count(const pce_layer *layer)
{
    return (uint64_t)PCE_WORD_BEATS * layer->blocks * layer->out_groups;
}

uint64_t pce_compute_op_count(const pce_layer *layer)
{
    uint64_t ops = 0;
    unsigned chunks = pce_chunk_count(layer);

    for (unsigned k = 0; k < chunks; k++)
        ops += pce_chunk_groups(layer, k);
    return ops * layer->blocks * layer->in_groups;
}

static pass_info pass_at(const pce_layer *layer, uint64_t pass)
{
    pass_info info;
    unsigned chunks = pce_chunk_count(layer);
    uint64_t unit = pass / layer->in_groups;

    info.in_group = (unsigned)(pass % layer->in_groups);
    info.block = (unsigned)(unit / chunks);
    info.chunk = (unsigned)(unit % chunks);
    info.groups = pce_chunk_groups(layer, info.chunk);
    return info;
}

/* Tensors */

size_t pce_act_count(const pce_layer *layer)
{
    return (size_t)layer->blocks * PCE_TILES * layer->in_groups * PCE_LANES;
}

size_t pce_codebook_count(const pce_layer *layer)
{
    return (size_t)layer->in_groups * PCE_LANES * PCE_ENTRIES;
}

size_t pce_index_count(const pce_layer *layer)
{
    return (size_t)PCE_GROUP_CHANNELS * layer->out_groups * layer->in_groups *
           PCE_LANES;
}

int pce_tensors_alloc(pce_tensors *tensors, const pce_layer *layer)
{
    tensors->act = malloc(pce_act_count(layer));
    tensors->codebook = malloc(pce_codebook_count(layer));
    tensors->index = malloc(pce_index_count(layer));
    if (!tensors->act || !tensors->codebook || !tensors->index) {
        pce_tensors_free(tensors);
        return -1;
    }
    return 0;
}

void pce_tensors_free(pce_tensors *tensors)
{
    free(tensors->act);
    free(tensors->codebook);
    free(tensors->index);
    tensors->act = NULL;
    tensors->codebook = NULL;
    tensors->index = NULL;
}

/* Random tensors */

uint64_t pce_random_seed(uint64_t seed)
{
    uint64_t state = seed * 0x9E3779B97F4A7C15u ^ 0xD1B54A32D192ED03u;

    if (state == 0)
        state = 0xD1B54A32D192ED03u;
    for (int i = 0; i < 8; i++)
        pce_random(&state);
    return state;
}

uint64_t pce_random(uint64_t *state)
{
    uint64_t x = *state;

    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    *state = x;
    return x;
}

static int8_t random_byte(uint64_t *state)
{
    return (int8_t)(uint8_t)(pce_random(state) >> 56);
}

static uint8_t random_nibble(uint64_t *state)
{
    return (uint8_t)(pce_random(state) >> 60);
}

static void draw_uniform(const pce_layer *layer, uint64_t *state,
                         pce_tensors *tensors)
{
    size_t count;

    count = pce_act_count(layer);
    for (size_t i = 0; i < count; i++)
        tensors->act[i] = random_byte(state);

    count = pce_codebook_count(layer);
    for (size_t i = 0; i < count; i++)
        tensors->codebook[i] = random_byte(state);

    count = pce_index_count(layer);
    for (size_t i = 0; i < count; i++)
        tensors->index[i] = random_nibble(state);
}

/* Every pixel has one sign and every codebook has -128 in entries 0 to 7
 * and 127 in entries 8 to 15, so the index half sets the sign of each
 * product.  Output channel oc mod 4 picks the pattern: 0 random, 1 low
 * half, 2 high half, 3 high half up to seven eighths of N and low half
 * after, which clamps and then moves back inside the range. */
static void draw_saturating(const pce_layer *layer, uint64_t *state,
                            pce_tensors *tensors)
{
    unsigned channels = layer->in_groups * PCE_LANES;
    unsigned turn = layer->in_groups - layer->in_groups / 8;
    unsigned out_channels = PCE_GROUP_CHANNELS * layer->out_groups;

    /* draw pixel signs, first two pixels of a block fixed */
    for (unsigned b = 0; b < layer->blocks; b++) {
        for (unsigned t = 0; t < PCE_TILES; t++) {
            int positive = t == 0 ? 1 : t == 1 ? 0 : (int)(pce_random(state) >> 63);
            int8_t value = positive ? 127 : -128;
            int8_t *pixel = tensors->act + ((size_t)b * PCE_TILES + t) * channels;

            memset(pixel, (uint8_t)value, channels);
        }
    }

    /* fill codebooks */
    for (unsigned ic = 0; ic < channels; ic++)
        for (unsigned e = 0; e < PCE_ENTRIES; e++)
            tensors->codebook[(size_t)ic * PCE_ENTRIES + e] = e < 8 ? -128 : 127;

    /* draw indices per output channel pattern */
    for (unsigned oc = 0; oc < out_channels; oc++) {
        for (unsigned ic = 0; ic < channels; ic++) {
            uint8_t value = random_nibble(state);
            unsigned n = ic / PCE_LANES;

            switch (oc % 4) {
            case 1:
                value &= 7;
                break;
            case 2:
                value |= 8;
                break;
            case 3:
                value = n < turn ? (value | 8) : (value & 7);
                break;
            default:
                break;
            }
            tensors->index[(size_t)oc * channels + ic] = value;
        }
    }
}

void pce_draw(const pce_layer *layer, uint64_t seed, int saturate,
              pce_tensors *tensors)
{
    uint64_t state = pce_random_seed(seed);

    if (saturate)
        draw_saturating(layer, &state, tensors);
    else
        draw_uniform(layer, &state, tensors);
}

/* Streams */

uint64_t pce_index_word(const pce_layer *layer, const pce_tensors *tensors,
                        unsigned chunk, unsigned group, unsigned in_group)
{
    size_t channels = (size_t)layer->in_groups * PCE_LANES;
    unsigned first_oc = PCE_GROUP_CHANNELS * (chunk * pce_chunk_size(layer) + group);
    uint64_t word = 0;

    for (unsigned o = 0; o < PCE_GROUP_CHANNELS; o++) {
        for (unsigned l = 0; l < PCE_LANES; l++) {
            size_t at = (first_oc + o) * channels + PCE_LANES * in_group + l;
            uint64_t value = tensors->index[at] & 15;

            word |= value << (4 * (PCE_LANES * o + l));
        }
    }
    return word;
}

static void pad_beat(pce_beat *beat, unsigned kind)
{
    beat->kind = kind;
    memset(beat->data, PCE_PAD_BYTE, sizeof beat->data);
}

static void act_beat(pce_beat *beat, const pce_layer *layer,
                     const pce_tensors *tensors, uint64_t pass)
{
    pass_info info = pass_at(layer, pass);
    size_t channels = (size_t)layer->in_groups * PCE_LANES;

    pad_beat(beat, 1);
    for (unsigned x = 0; x < PCE_TILES; x++) {
        const int8_t *pixel =
            tensors->act + ((size_t)info.block * PCE_TILES + x) * channels;

        for (unsigned l = 0; l < PCE_LANES; l++)
            beat->data[4 * x + l] = (uint8_t)pixel[PCE_LANES * info.in_group + l];
    }
}

static void codebook_beat(pce_beat *beat, const pce_layer *layer,
                          const pce_tensors *tensors, uint64_t pass,
                          unsigned half)
{
    pass_info info = pass_at(layer, pass);

    pad_beat(beat, 1);
    for (unsigned x = 0; x < 8; x++) {
        unsigned entry = 8 * half + x;

        for (unsigned l = 0; l < PCE_LANES; l++) {
            size_t ic = (size_t)PCE_LANES * info.in_group + l;

            beat->data[4 * x + l] =
                (uint8_t)tensors->codebook[ic * PCE_ENTRIES + entry];
        }
    }
}

static void index_beat(pce_beat *beat, const pce_layer *layer,
                       const pce_tensors *tensors, uint64_t pass,
                       unsigned number)
{
    pass_info info = pass_at(layer, pass);

    pad_beat(beat, 0);
    for (unsigned slot = 0; slot < 4; slot++) {
        unsigned group = 4 * number + slot;
        uint64_t word;

        if (group >= info.groups)
            continue;
        word = pce_index_word(layer, tensors, info.chunk, group, info.in_group);
        for (unsigned i = 0; i < 8; i++)
            beat->data[8 * slot + i] = (uint8_t)(word >> (8 * i));
    }
}

int pce_load_stream(const pce_layer *layer, const pce_tensors *tensors,
                    pce_stream *stream)
{
    int64_t passes = (int64_t)pce_pass_count(layer);
    uint64_t count = pce_dma_beat_count(layer);
    pce_beat *beat;

    stream->count = 0;
    stream->beats = malloc((size_t)count * sizeof *stream->beats);
    if (!stream->beats)
        return -1;
    beat = stream->beats;

    for (int64_t q = -2; q < passes; q++) {
        /* slot: activations of q+2, codebook of q+1 */
        if (q + 2 < passes)
            act_beat(beat++, layer, tensors, (uint64_t)(q + 2));
        else
            pad_beat(beat++, 1);
        for (unsigned half = 0; half < 2; half++) {
            if (q + 1 >= 0 && q + 1 < passes)
                codebook_beat(beat++, layer, tensors, (uint64_t)(q + 1), half);
            else
                pad_beat(beat++, 1);
        }

        /* index words of compute pass q */
        if (q >= 0) {
            pass_info info = pass_at(layer, (uint64_t)q);
            unsigned beats = (info.groups + 3) / 4;

            for (unsigned i = 0; i < beats; i++)
                index_beat(beat++, layer, tensors, (uint64_t)q, i);
        }
    }

    stream->count = (size_t)(beat - stream->beats);
    if (stream->count != count) {
        fprintf(stderr, "pce_model: load stream has %zu beats, expected %llu\n",
                stream->count, (unsigned long long)count);
        return -1;
    }
    return 0;
}

static int32_t saturate24(int64_t value, pce_stats *stats)
{
    if (value > PCE_SAT_MAX) {
        stats->clamped_high++;
        return PCE_SAT_MAX;
    }
    if (value < PCE_SAT_MIN) {
        stats->clamped_low++;
        return PCE_SAT_MIN;
    }
    return (int32_t)value;
}

static void pack_word(uint8_t word[PCE_WORD_BYTES], const int32_t *sums)
{
    for (unsigned t = 0; t < PCE_TILES; t++) {
        for (unsigned o = 0; o < PCE_GROUP_CHANNELS; o++) {
            uint32_t value = (uint32_t)sums[t * PCE_GROUP_CHANNELS + o] & 0xFFFFFF;
            unsigned at = 24 * (t % 4) + 3 * (4 * (t / 4) + o);

            word[at] = (uint8_t)value;
            word[at + 1] = (uint8_t)(value >> 8);
            word[at + 2] = (uint8_t)(value >> 16);
        }
    }
}

/* The drain is computed as the engine does it: a product table per tile
 * and lane for every pass, one index word per operation, 18-bit partial
 * sums and a saturating accumulator word per group. */
int pce_drain_stream(const pce_layer *layer, const pce_tensors *tensors,
                     pce_stream *stream, pce_stats *stats)
{
    unsigned chunks = pce_chunk_count(layer);
    unsigned size = pce_chunk_size(layer);
    size_t channels = (size_t)layer->in_groups * PCE_LANES;
    uint64_t count = pce_drain_beat_count(layer);
    size_t word_sums = PCE_TILES * PCE_GROUP_CHANNELS;
    int32_t product[PCE_TILES][PCE_LANES][PCE_ENTRIES];
    int32_t *acc;
    pce_beat *beat;
    int status = 0;

    memset(stats, 0, sizeof *stats);
    stream->count = 0;
    stream->beats = malloc((size_t)count * sizeof *stream->beats);
    acc = malloc(size * word_sums * sizeof *acc);
    if (!stream->beats || !acc) {
        free(acc);
        return -1;
    }
    beat = stream->beats;

    for (unsigned b = 0; b < layer->blocks; b++) {
        for (unsigned k = 0; k < chunks; k++) {
            unsigned groups = pce_chunk_groups(layer, k);

            for (unsigned n = 0; n < layer->in_groups; n++) {
                /* fill product tables */
                for (unsigned t = 0; t < PCE_TILES; t++) {
                    const int8_t *pixel =
                        tensors->act + ((size_t)b * PCE_TILES + t) * channels;

                    for (unsigned l = 0; l < PCE_LANES; l++) {
                        size_t ic = (size_t)PCE_LANES * n + l;
                        const int8_t *entries = tensors->codebook + ic * PCE_ENTRIES;

                        for (unsigned e = 0; e < PCE_ENTRIES; e++)
                            product[t][l][e] = (int32_t)pixel[ic] * entries[e];
                    }
                }

                /* run one operation per group */
                for (unsigned g = 0; g < groups; g++) {
                    uint64_t word = pce_index_word(layer, tensors, k, g, n);
                    int32_t *sums = acc + g * word_sums;

                    stats->compute_ops++;
                    for (unsigned t = 0; t < PCE_TILES; t++) {
                        for (unsigned o = 0; o < PCE_GROUP_CHANNELS; o++) {
                            int32_t psum = 0;
                            int32_t *sum = &sums[t * PCE_GROUP_CHANNELS + o];

                            for (unsigned l = 0; l < PCE_LANES; l++) {
                                unsigned nibble = PCE_LANES * o + l;

                                psum += product[t][l][(word >> (4 * nibble)) & 15];
                            }
                            if (psum > PCE_PSUM_MAX || psum < PCE_PSUM_MIN) {
                                fprintf(stderr, "pce_model: partial sum %d overflows 18 bits\n",
                                        psum);
                                status = -1;
                            }
                            *sum = n == 0 ? psum
                                          : saturate24((int64_t)*sum + psum, stats);
                        }
                    }
                }
            }

            /* drain the unit in group order */
            for (unsigned g = 0; g < groups; g++) {
                uint8_t word[PCE_WORD_BYTES];

                pack_word(word, acc + g * word_sums);
                for (unsigned j = 0; j < PCE_WORD_BEATS; j++) {
                    beat->kind = k == chunks - 1 && g == groups - 1 &&
                                 j == PCE_WORD_BEATS - 1;
                    memcpy(beat->data, word + PCE_BEAT_BYTES * j, PCE_BEAT_BYTES);
                    beat++;
                }
            }
        }
    }

    free(acc);
    stream->count = (size_t)(beat - stream->beats);
    if (stream->count != count || stats->compute_ops != pce_compute_op_count(layer))
        status = -1;
    return status;
}

void pce_stream_free(pce_stream *stream)
{
    free(stream->beats);
    stream->beats = NULL;
    stream->count = 0;
}

/* Hex lines */

void pce_beat_hex(const pce_beat *beat, char text[PCE_HEX_CHARS + 1])
{
    static const char digits[] = "0123456789abcdef";

    text[0] = digits[beat->kind & 15];
    for (unsigned i = 0; i < PCE_BEAT_BYTES; i++) {
        uint8_t byte = beat->data[PCE_BEAT_BYTES - 1 - i];

        text[1 + 2 * i] = digits[byte >> 4];
        text[2 + 2 * i] = digits[byte & 15];
    }
    text[PCE_HEX_CHARS] = '\0';
}

static int hex_digit(char c)
{
    if (c >= '0' && c <= '9')
        return c - '0';
    if (c >= 'a' && c <= 'f')
        return c - 'a' + 10;
    if (c >= 'A' && c <= 'F')
        return c - 'A' + 10;
    return -1;
}

int pce_beat_parse(const char *text, pce_beat *beat)
{
    int digits[PCE_HEX_CHARS];

    for (unsigned i = 0; i < PCE_HEX_CHARS; i++) {
        digits[i] = hex_digit(text[i]);
        if (digits[i] < 0)
            return -1;
    }
    if (text[PCE_HEX_CHARS] != '\0' && text[PCE_HEX_CHARS] != '\n' &&
        text[PCE_HEX_CHARS] != '\r')
        return -1;
    if (digits[0] > 1)
        return -1;

    beat->kind = (unsigned)digits[0];
    for (unsigned i = 0; i < PCE_BEAT_BYTES; i++)
        beat->data[PCE_BEAT_BYTES - 1 - i] =
            (uint8_t)(digits[1 + 2 * i] << 4 | digits[2 + 2 * i]);
    return 0;
}
