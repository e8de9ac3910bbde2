/* Bluefin-PCE reference model */
#ifndef PCE_MODEL_H
#define PCE_MODEL_H

#include <stddef.h>
#include <stdint.h>

#define PCE_LANES 4
#define PCE_TILES 8
#define PCE_GROUP_CHANNELS 4
#define PCE_ENTRIES 16
#define PCE_BEAT_BYTES 32
#define PCE_WORD_BEATS 3
#define PCE_WORD_BYTES (PCE_WORD_BEATS * PCE_BEAT_BYTES)
#define PCE_HEX_CHARS 65

/* Padding beats, padding index words and unused lanes carry this byte. */
#define PCE_PAD_BYTE 0xA5

#define PCE_PSUM_MAX 131071
#define PCE_PSUM_MIN (-131072)
#define PCE_SAT_MAX 8388607
#define PCE_SAT_MIN (-8388608)

/* Layer dimensions */
typedef struct {
    unsigned blocks;      /* B */
    unsigned in_groups;   /* N */
    unsigned out_groups;  /* G */
    unsigned chunk;       /* C, 0 means G */
} pce_layer;

/* Layer tensors
 * act[B][8][N*LANES], codebook[N*LANES][16], index[4*G][N*LANES] (0 to 15) */
typedef struct {
    int8_t *act;
    int8_t *codebook;
    uint8_t *index;
} pce_tensors;

/* Stream beat, with data[i] holding bits [8i+7:8i]
 * kind is dma_kind on the load stream and drn_last on the drain stream. */
typedef struct {
    unsigned kind;
    uint8_t data[PCE_BEAT_BYTES];
} pce_beat;

typedef struct {
    pce_beat *beats;
    size_t count;
} pce_stream;

typedef struct {
    uint64_t compute_ops;
    uint64_t clamped_high;
    uint64_t clamped_low;
} pce_stats;

/* Layer geometry */
const char *pce_layer_error(const pce_layer *layer);
unsigned pce_chunk_size(const pce_layer *layer);
unsigned pce_chunk_count(const pce_layer *layer);
unsigned pce_chunk_groups(const pce_layer *layer, unsigned chunk);
uint64_t pce_pass_count(const pce_layer *layer);
uint64_t pce_dma_beat_count(const pce_layer *layer);
uint64_t pce_drain_beat_count(const pce_layer *layer);
uint64_t pce_compute_op_count(const pce_layer *layer);

/* Tensors */
size_t pce_act_count(const pce_layer *layer);
size_t pce_codebook_count(const pce_layer *layer);
size_t pce_index_count(const pce_layer *layer);
int pce_tensors_alloc(pce_tensors *tensors, const pce_layer *layer);
void pce_tensors_free(pce_tensors *tensors);

/* Random tensors (xorshift64)
 * With saturate set, activations and codebook entries are -128 or 127 and
 * the indices are chosen so that deep layers clamp at both limits. */
uint64_t pce_random_seed(uint64_t seed);
uint64_t pce_random(uint64_t *state);
void pce_draw(const pce_layer *layer, uint64_t seed, int saturate,
              pce_tensors *tensors);

/* Streams */
uint64_t pce_index_word(const pce_layer *layer, const pce_tensors *tensors,
                        unsigned chunk, unsigned group, unsigned in_group);
int pce_load_stream(const pce_layer *layer, const pce_tensors *tensors,
                    pce_stream *stream);
int pce_drain_stream(const pce_layer *layer, const pce_tensors *tensors,
                     pce_stream *stream, pce_stats *stats);
void pce_stream_free(pce_stream *stream);

/* Hex lines as read by $readmemh: kind digit, then data[255:0] */
void pce_beat_hex(const pce_beat *beat, char text[PCE_HEX_CHARS + 1]);
int pce_beat_parse(const char *text, pce_beat *beat);

#endif
