/* Fake board bench */

#ifndef BENCH_H
#define BENCH_H

#include <stdbool.h>
#include <stddef.h>
#include <stdint.h>

#include "holm_awg.h"
#include "holm_awg_fake.h"
#include "holm_awg_proto.h"

/* One request frame as the port sent it */
typedef struct sent_frame {
    unsigned opcode;
    unsigned tag;
    unsigned length;
    uint32_t address;
    uint32_t first_word;
    double time;
} sent_frame;

/* A stream between the port and the fake that notes every request frame */
typedef struct tap {
    awg_stream stream;
    awg_stream *inner;
    sent_frame *frames;
    size_t count;
    size_t capacity;
    uint8_t stale[2048];            /* bytes given to the port ahead of the board's */
    size_t stale_size;
    uint32_t capture_bits;          /* set in HRAM_CAPTURE answers that show no result */
    size_t captures_changed;
} tap;

typedef struct bench {
    awg_fake *fake;
    tap tap;
    awg_port *port;
    awg_handle awg;
    awg_trace *trace;
} bench;

/* Make the fake, the tap, the port and the subsystem handle; a trace reader too when options is given */
bool bench_open(bench *bench, const awg_trace_options *options);
void bench_close(bench *bench);

size_t sent_count(const bench *bench, unsigned opcode, uint32_t address);
const sent_frame *sent_last(const bench *bench, unsigned opcode, uint32_t address);
size_t sent_total(const bench *bench);

/* Index in the tap of the n-th frame (from 0) with this opcode and address, or the frame count when none */
size_t sent_index(const bench *bench, unsigned opcode, uint32_t address, size_t n);

bool add_rule(bench *bench, unsigned opcode, uint32_t address, unsigned skip, unsigned actions);
uint32_t peek(const bench *bench, uint32_t address);

/* Put bytes in the stream ahead of the next response of the board */
void put_stale(bench *bench, const uint8_t *bytes, size_t size);

/* Set bits in every answered HRAM_CAPTURE read whose bits 30 and 31 are both 0 (0 stops it), so that a poll of a
   held or running training shows done or failed as well */
void set_capture_bits(bench *bench, uint32_t bits);

/* Records of channel c: an extension, then boundary records numbered from first in their entry and low bits */
void make_records(uint32_t *records, size_t count, unsigned channel, uint32_t first);

/* Trace reader options with the eye check on or off and a batch of batch records */
awg_trace_options reader_options(bool eye_check, uint32_t batch);

#endif
