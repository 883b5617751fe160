/* holm-awg fake board */

#ifndef HOLM_AWG_FAKE_H
#define HOLM_AWG_FAKE_H

#include <stdbool.h>
#include <stddef.h>
#include <stdint.h>

#include "holm_awg_proto.h"

#ifdef __cplusplus
extern "C" {
#endif

/*
 * An in-memory board behind a byte stream, for unit tests. It parses
 * request frames as the host port does (sync hunt, CRC, opcodes 1 to 4) and
 * answers them as the shell and the subsystem do, by the rules of the
 * interface specification:
 *
 * - Register map: every register of the subsystem, its channel blocks and
 *   the shell. Unmapped addresses, writes to read-only registers and TABLE
 *   entries of 280 and above get the error response and read 0, and a read
 *   of a write-only register returns 0.
 * - Channels: waveform words and table entries are stored when the high
 *   word is written (refused with REFUSED while armed or playing). COMMIT
 *   checks the entries that entry 0 reaches for reasons 1 to 6 of the
 *   COMMIT result (reason 7 is never given) and sets committing for the
 *   commit time, during which COMMIT and RUN are refused. RUN arms, a
 *   trigger of an armed channel's condition 0 or 1 (software through
 *   SYNC_TRIGGER, or awg_fake_pin) starts entry 0 ten cycles later, and
 *   STOP or SYNC_STOP ends it. Triggers while playing, holdoffs, filters,
 *   ECC and INJECT are not modelled. While capture is enabled, playback
 *   writes a boundary record at the start (code 0), at every further pass
 *   (1), at every successor (2), at the end (5) and at STOP (7), dated by
 *   the samples played at four a cycle, each behind the extension record
 *   that the trace record rules ask for. Samples are not played.
 * - Trace ring: 2,097,152 slots, the record FIFO of 2,048 records with the
 *   drop counters, TRACE_STATUS with ring_reset (1 after power-up and every
 *   clk_hram reset), the read-pointer checks, TRACE_REWIND, the upload of
 *   trace read frames, TRACE_WRITE_POINTER, and the read capture training:
 *   the first training after each clk_hram reset, HRAM_RETRAIN with the
 *   count, the hold, the refusal for room with the retrain-wanted flag, and
 *   HRAM_CAPTURE with its held, done and failed bits. A retrain is held for
 *   the hold time (not by the record FIFO level) and then trains. While a
 *   training runs the ring writer waits and records collect in the record
 *   FIFO. Upload reads stop while a training runs and after a failed one.
 *   The ring writer leaves 16 slots free under the retrain-wanted flag,
 *   during a hold and after a failed training.
 *   The read engine reads up to 512 records ahead into the upload FIFO.
 * - Read capture eye: a training passes with the eye's passing run (44 to
 *   96 by default, setting 68, as the simulated board) and takes the
 *   setting nearest below its centre on a grid of 4 steps from its first
 *   setting, with no-edge set only for a run of 0 to 124. A failed training
 *   reads first and last 127 and no-edge 0, as when no setting passed, and
 *   keeps the setting. Every record that the read engine reads while the
 *   setting lies outside the eye reaches the upload FIFO inverted, as a
 *   read past the eye edge would be.
 * - Read time-out: awg_fake_time_out_reads makes the next reads ahead give
 *   the all-ones fill of a timed-out read and set the read time-out bit of
 *   TRACE_STATUS, which TRACE_STATUS_CLEAR or a clk_hram reset clears.
 * - Window: WINDOW_CONTROL, WINDOW_COMMAND and WINDOW_STATUS, done at once
 *   after a start, and words that hold the channel's idle sample with no
 *   marker. Window words read with the error response until done.
 * - Time: a fake clock in seconds. Every frame costs the frame time, a
 *   receive that waits for a response that never comes costs its time-out,
 *   and awg_stream_wait adds its seconds. COMMIT, trainings and holds end by
 *   this clock, and CYCLE_LOW counts 40 MHz cycles of it.
 *
 * Faults are scripted with rules. A rule matches a request frame by opcode
 * and address and fires once, on the (skip + 1)-th frame that matches it.
 * Every rule that matches a frame counts it, so several rules can fire on
 * one frame. To lose the responses of three frames in a row to one
 * address, add three rules with skip 0, 1 and 2. A frame lost with its
 * request or response is not answered, and the port then sends it again
 * after its time-out with a new tag. An unplug clears the bridge's buffers,
 * counts a clock loss in HOST_STATUS and rewinds the upload to the read
 * pointer, and every send and receive then returns AWG_ERROR_UNPLUGGED until
 * awg_fake_replug, or until the rule's delay has passed when it is above 0.
 *
 * Examples of the cases of the interface specification:
 *
 * - A COMMIT whose response is lost: {AWG_OPCODE_WRITE,
 *   AWG_CHANNEL_BASE(0) + AWG_CHANNEL_COMMAND, 0, AWG_FAKE_LOSE_RESPONSE},
 *   then awg_commit, and awg_fake_writes_at shows the command made twice.
 * - A retrain answer lost across a ring reset: {AWG_OPCODE_WRITE,
 *   AWG_HRAM_RETRAIN, 0, AWG_FAKE_LOSE_RESPONSE | AWG_FAKE_HRAM_RESET_AFTER},
 *   then awg_trace_retrain, and the write is not sent again.
 * - An eye that moves: awg_fake_set_eye(fake, 8, 60) after records were
 *   read at setting 68, so the next eye check reads the batch again.
 * - A full ring: awg_fake_fill_ring, then a retrain that is refused for
 *   room and releases 16 records without a check.
 * - A read time-out: awg_fake_time_out_reads(fake, 10), then push records,
 *   and the reader discards what it received, clears the bit and reads the
 *   records again after a rewind.
 * - An unplug in the middle of a trace read frame: {AWG_OPCODE_TRACE,
 *   AWG_FAKE_ANY_ADDRESS, 0, AWG_FAKE_UNPLUG_IN_RESPONSE}, then
 *   awg_fake_replug and awg_recover_after_unplug.
 */

typedef struct awg_fake awg_fake;

/* Actions of a rule */
#define AWG_FAKE_LOSE_REQUEST 0x0001u     /* the frame is lost on the way: not made, no response */
#define AWG_FAKE_LOSE_RESPONSE 0x0002u    /* made, its response is lost */
#define AWG_FAKE_ERROR_RESPONSE 0x0004u   /* the matching access (the first of the burst for any address) gets
                                             the error response and is not made, the others are made */
#define AWG_FAKE_ACCESS_TIMEOUT 0x0008u   /* the matching access times out in the shell: error response after
                                             1,024 cycles, HOST_TIMEOUTS counts it, a write is made late, and
                                             the rest of the burst gets the error response and is not made */
#define AWG_FAKE_DELAY_RESPONSE 0x0010u   /* made, the response arrives after the rule's delay */
#define AWG_FAKE_HRAM_RESET_BEFORE 0x0020u /* a clk_hram reset just before the frame is carried out */
#define AWG_FAKE_HRAM_RESET_AFTER 0x0040u /* a clk_hram reset just after it */
#define AWG_FAKE_CORE_RESET_AFTER 0x0080u /* a clk_core reset just after it */
#define AWG_FAKE_UNPLUG_IN_REQUEST 0x0100u /* unplug in the middle of the request: not made, no response */
#define AWG_FAKE_UNPLUG_IN_RESPONSE 0x0200u /* made, unplug in the middle of its response, which is lost */
#define AWG_FAKE_RECORDS_AFTER 0x0400u    /* push the rule's records into the record FIFO after the frame */

#define AWG_FAKE_ANY_OPCODE 0u
#define AWG_FAKE_ANY_ADDRESS 0xFFFFFFFFu

typedef struct awg_fake_rule {
    unsigned opcode;        /* AWG_OPCODE_* or AWG_FAKE_ANY_OPCODE */
    uint32_t address;       /* a word of the burst, or AWG_FAKE_ANY_ADDRESS; trace frames match any */
    unsigned skip;          /* matching frames let through first */
    unsigned actions;
    double delay;           /* seconds, for AWG_FAKE_DELAY_RESPONSE, or before an unplug ends by itself */
    const uint32_t *records; /* for AWG_FAKE_RECORDS_AFTER, copied when the rule is added */
    size_t record_count;
} awg_fake_rule;

/* Times of the fake clock, in seconds */
typedef struct awg_fake_times {
    double frame;           /* each request frame and its response, default 10 us; later responses
                               never overtake a delayed one */
    double commit;          /* committing, default 63 us (2,521 cycles) */
    double training;        /* a training, the first after a clk_hram reset included, default 60 us */
    double hold;            /* the hold of an accepted retrain before its training, default 0 */
} awg_fake_times;

typedef struct awg_fake_counts {
    uint64_t frames;            /* request frames parsed */
    uint64_t responses;         /* response frames sent */
    uint64_t bad_frames;        /* dropped for CRC or opcode, counted in HOST_STATUS */
    uint64_t writes_made;       /* register writes made */
    uint64_t retrains_accepted;
    uint64_t retrains_ignored;
    uint64_t retrains_refused;
    uint64_t trainings;         /* trainings ended, first ones included */
    uint64_t records_uploaded;  /* records sent in trace read frames */
    uint64_t rules_fired;
} awg_fake_counts;

/* Make a fake board, just after power-up (capture trained once, ring_reset set) */
awg_status awg_fake_create(awg_fake **fake);
void awg_fake_destroy(awg_fake *fake);

/* The stream to the fake; it belongs to the fake, and awg_stream_close on it only marks it closed */
awg_stream *awg_fake_stream(awg_fake *fake);

void awg_fake_set_times(awg_fake *fake, const awg_fake_times *times);
double awg_fake_now(const awg_fake *fake);
awg_status awg_fake_add_rule(awg_fake *fake, const awg_fake_rule *rule);
size_t awg_fake_rules_pending(const awg_fake *fake);
void awg_fake_clear_rules(awg_fake *fake);

/* Events of the board */
void awg_fake_unplug(awg_fake *fake);
void awg_fake_replug(awg_fake *fake);
bool awg_fake_unplugged(const awg_fake *fake);
void awg_fake_hram_reset(awg_fake *fake);
void awg_fake_core_reset(awg_fake *fake);
void awg_fake_pin(awg_fake *fake, unsigned pin);

/* Trace ring: push records into the record FIFO (dropped and counted when it is full) */
size_t awg_fake_push_records(awg_fake *fake, const uint32_t *records, size_t count);
/* Fill the ring up to 2,097,152 records ahead of the read pointer (or 16 fewer where the ring writer keeps
   room) with extension records of channel 0 whose upper bits count up from first_upper */
size_t awg_fake_fill_ring(awg_fake *fake, uint32_t first_upper);
/* Passing run of the trainings from now on; first > last makes them fail (127 in both fields) */
void awg_fake_set_eye(awg_fake *fake, unsigned first, unsigned last);
/* Make the next count trainings fail whatever the eye */
void awg_fake_fail_trainings(awg_fake *fake, unsigned count);
/* The setting in use is outside the eye from now on, until a training passes */
void awg_fake_move_eye_off(awg_fake *fake);
/* The next count records that the read engine reads ahead arrive as FFFFFFFFh, as the fill of a read burst that
   timed out, and the first of them sets the read time-out bit of TRACE_STATUS until the host clears it */
void awg_fake_time_out_reads(awg_fake *fake, size_t count);

/* Inspection, with no effect on the board */
uint32_t awg_fake_peek(const awg_fake *fake, uint32_t address);
uint64_t awg_fake_writes_at(const awg_fake *fake, uint32_t address);
uint32_t awg_fake_last_write(const awg_fake *fake, uint32_t address);
uint64_t awg_fake_waveform_word(const awg_fake *fake, unsigned channel, unsigned word);
uint64_t awg_fake_table_entry(const awg_fake *fake, unsigned channel, unsigned entry);
uint32_t awg_fake_ring_record(const awg_fake *fake, uint32_t position);
uint32_t awg_fake_write_pointer(const awg_fake *fake);
uint32_t awg_fake_read_pointer(const awg_fake *fake);
size_t awg_fake_record_fifo_level(const awg_fake *fake);
bool awg_fake_retrain_wanted(const awg_fake *fake);
void awg_fake_counts_get(const awg_fake *fake, awg_fake_counts *counts);

#ifdef __cplusplus
}
#endif

#endif
