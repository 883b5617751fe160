/* holm-awg subsystem layer */

#ifndef HOLM_AWG_H
#define HOLM_AWG_H

#include <stdbool.h>
#include <stddef.h>
#include <stdint.h>

#include "holm_awg_registers.h"

#ifdef __cplusplus
extern "C" {
#endif

/*
 * Threading: the library keeps no global state. Every call works on the
 * handle it is given, so use one handle (and its port, trace reader and
 * stream) from one thread at a time. Handles on different boards, or on the
 * fake, can run in different threads.
 */

/* Status codes of every call */
typedef enum awg_status {
    AWG_OK = 0,
    AWG_REPEATED = 1,            /* register write made, possibly twice (access interface, awg_run, awg_sync_run) */
    AWG_ERROR_ARGUMENT = -1,     /* an argument outside its range */
    AWG_ERROR_REFUSED = -2,      /* error response to a register access */
    AWG_ERROR_TIMEOUT = -3,      /* a poll did not see its condition within its limit */
    AWG_ERROR_LINK = -4,         /* no valid response to a frame after every attempt */
    AWG_ERROR_UNPLUGGED = -5,    /* the bridge is unplugged */
    AWG_ERROR_COMMAND = -6,      /* the channel refused a command, REFUSED is set */
    AWG_ERROR_COMMIT_FAILED = -7, /* COMMIT ended with commit failed */
    AWG_ERROR_TRAINING_FAILED = -8, /* HyperRAM read capture training failed */
    AWG_ERROR_TRACE = -9,        /* the trace ring procedure could not go on */
    AWG_ERROR_FRAME = -10,       /* a frame that cannot be built or does not parse */
    AWG_ERROR_MEMORY = -11,      /* allocation failed */
    AWG_ERROR_IO = -12,          /* file, pipe or process error */
    AWG_ERROR_SIMULATION = -13,  /* the simulation ended or reported a model fault */
    AWG_ERROR_DEVICE = -14,      /* the USB bridge chip could not be opened or used */
    AWG_ERROR_UNSUPPORTED = -15, /* the back end does not have this function */
    AWG_ERROR_STATE = -16        /* not allowed in the current state */
} awg_status;

#define AWG_FAILED(status) ((status) < 0)

const char *awg_status_text(awg_status status);

/*
 * Register access interface. read and write reach one 32-bit register at a
 * word address of the register map. They return AWG_OK, AWG_ERROR_REFUSED
 * for the error response (a read then gives 0), or another error of the
 * link. write may return AWG_REPEATED when the write was sent more than once
 * and may have been made twice. On silicon the firmware supplies both
 * functions, and on the prototype awg_port_access() does.
 */
typedef struct awg_access {
    awg_status (*read)(void *context, uint32_t address, uint32_t *value);
    awg_status (*write)(void *context, uint32_t address, uint32_t value);
    void *context;
} awg_access;

#define AWG_ERROR_TEXT 256

/* Default poll limits, counted in STATUS or WINDOW_STATUS reads */
#define AWG_COMMIT_POLLS 2000u
#define AWG_WINDOW_POLLS 20000u

/* Subsystem handle; place it anywhere and set it up with awg_init, its fields are private */
typedef struct awg_handle {
    awg_access access;
    unsigned commit_polls;
    unsigned window_polls;
    char error[AWG_ERROR_TEXT];
} awg_handle;

awg_status awg_init(awg_handle *awg, const awg_access *access);
const char *awg_last_error(const awg_handle *awg);
void awg_set_poll_limits(awg_handle *awg, unsigned commit_polls, unsigned window_polls);

/* Single registers, and ID and CONFIG against this build */
awg_status awg_register_read(awg_handle *awg, uint32_t address, uint32_t *value);
awg_status awg_register_write(awg_handle *awg, uint32_t address, uint32_t value);
awg_status awg_check_id(awg_handle *awg);
awg_status awg_cycle_read(awg_handle *awg, uint64_t *cycle);

/* Sequence table entry; passes 0 repeats until a trigger or STOP, successor 511 ends */
#define AWG_END 511u
#define AWG_SEGMENT_MIN 64u
#define AWG_WORD_SAMPLES 4u

typedef struct awg_entry {
    uint32_t start_word;
    uint32_t length;       /* samples, 64 to 16,384 for a legal entry */
    uint32_t passes;
    uint32_t successor;
    uint32_t jump_target;
    uint32_t mode_0;       /* AWG_CHANNEL_TABLE_MODE_0_NONE, _JUMP or _BRANCH */
    uint32_t mode_1;
    uint32_t valid;
    uint32_t reserved;     /* bits 63:61, 0 in a legal entry */
} awg_entry;

awg_entry awg_entry_make(uint32_t start_word, uint32_t length, uint32_t passes, uint32_t successor);
awg_status awg_entry_pack(const awg_entry *entry, uint64_t *payload);
void awg_entry_unpack(uint64_t payload, awg_entry *entry);

/* Waveform words: four samples a word, bit 0 of each sample the marker, the last word padded with 0 */
size_t awg_waveform_words(size_t samples);
void awg_waveform_pack(const int16_t *samples, size_t count, uint64_t *payloads);

/* Channel memories; the high register of each pair goes last because it writes the word */
awg_status awg_waveform_write(awg_handle *awg, unsigned channel, unsigned start_word, const int16_t *samples,
                              size_t count);
awg_status awg_waveform_write_payloads(awg_handle *awg, unsigned channel, unsigned start_word,
                                       const uint64_t *payloads, size_t count);
awg_status awg_table_write(awg_handle *awg, unsigned channel, unsigned first, const awg_entry *entries,
                           size_t count);
awg_status awg_table_write_payloads(awg_handle *awg, unsigned channel, unsigned first, const uint64_t *payloads,
                                    size_t count);

/* COMMIT */
typedef struct awg_commit_result {
    bool passed;
    unsigned entry;
    unsigned reason;       /* 0 passed, 1 to 7 as awg_commit_reason_text gives */
} awg_commit_result;

awg_status awg_commit(awg_handle *awg, unsigned channel, awg_commit_result *result);
void awg_commit_result_decode(uint32_t value, awg_commit_result *result);
const char *awg_commit_reason_text(unsigned reason);

/*
 * Playback, one channel or several in one cycle (bit c of a mask selects
 * channel c). awg_run and awg_sync_run return AWG_REPEATED when the write
 * went out more than once, because RUN is not idempotent. The second copy
 * is refused and sets REFUSED when the first armed the channel, but arms
 * the channel again, clearing BOUNDARY_COUNT, when it had already played
 * and ended. Read STATUS then, and clear REFUSED if it is set. On the
 * prototype, awg_port_write_once sends SYNC_RUN once instead. A second
 * STOP finds the channel idle, so STOP and SYNC_STOP give AWG_OK.
 */
awg_status awg_run(awg_handle *awg, unsigned channel);
awg_status awg_stop(awg_handle *awg, unsigned channel);
awg_status awg_sync_run(awg_handle *awg, unsigned channels);
awg_status awg_sync_stop(awg_handle *awg, unsigned channels);
awg_status awg_software_trigger(awg_handle *awg, unsigned condition_0, unsigned condition_1);
awg_status awg_channel_enable(awg_handle *awg, unsigned channels, unsigned *running);

/* Trigger conditions, sources as AWG_CHANNEL_TRIGGER_SOURCE_*, edges as AWG_PIN_CONFIG_EDGE_* */
awg_status awg_trigger_set(awg_handle *awg, unsigned channel, unsigned condition, unsigned source,
                           unsigned holdoff);
awg_status awg_pin_configure(awg_handle *awg, unsigned pin, unsigned edge, unsigned filter_length);
awg_status awg_idle_set(awg_handle *awg, unsigned channel, int16_t sample);
awg_status awg_inject(awg_handle *awg, unsigned channel, int bit_a, int bit_b, bool wave, bool table);

/* Channel STATUS and its sticky bits */
typedef struct awg_channel_state {
    bool committing;
    bool commit_passed;
    bool armed;
    bool playing;
    bool written_since_commit;
    bool refused;
    bool uncorrectable;
    bool table_error;
    bool commit_failed;
} awg_channel_state;

#define AWG_STICKY_ALL (AWG_CHANNEL_STATUS_CLEAR_REFUSED_MASK | AWG_CHANNEL_STATUS_CLEAR_UNCORRECTABLE_MASK \
                        | AWG_CHANNEL_STATUS_CLEAR_TABLE_ERROR_MASK)

awg_status awg_channel_status(awg_handle *awg, unsigned channel, uint32_t *value, awg_channel_state *state);
awg_status awg_channel_status_clear(awg_handle *awg, unsigned channel, uint32_t bits);
void awg_channel_state_decode(uint32_t value, awg_channel_state *state);
size_t awg_channel_state_describe(uint32_t value, char *text, size_t size);

typedef struct awg_channel_counts {
    uint32_t corrected;
    uint32_t uncorrectable;
    uint32_t boundaries;
} awg_channel_counts;

awg_status awg_channel_counts_read(awg_handle *awg, unsigned channel, awg_channel_counts *counts);

/* Window capture, 2,048 entries of eight samples and markers (16,384 samples) */
#define AWG_WINDOW_ENTRY_WORDS 5u
#define AWG_WINDOW_ENTRY_SAMPLES 8u
#define AWG_WINDOW_SAMPLES 16384u

awg_status awg_window_configure(awg_handle *awg, unsigned channel, bool start_on_event, unsigned depth);
awg_status awg_window_arm(awg_handle *awg);
awg_status awg_window_start(awg_handle *awg);
awg_status awg_window_wait_done(awg_handle *awg, uint32_t *status);
awg_status awg_window_read_words(awg_handle *awg, unsigned first, size_t count, uint32_t *words);
awg_status awg_window_decode(const uint32_t *words, size_t count, int16_t *samples, uint8_t *markers);
awg_status awg_window_capture(awg_handle *awg, unsigned channel, bool start_on_event, unsigned depth,
                              int16_t *samples, uint8_t *markers);

#ifdef __cplusplus
}
#endif

#endif
