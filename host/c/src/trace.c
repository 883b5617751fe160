/* Trace ring reader and its procedures */

#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "holm_awg_proto.h"

#define POLL 5e-6
#define RESYNC_LIMIT 16u
#define QUIET 20e-6
#define IDLE_CHECKS 2u
#define PATIENCE 200u
#define FLUSH_QUIET 0.001

/* Records per validation without the eye check */
#define PLAIN_BATCH 4096u

/* Error responses to HRAM_RETRAIN on a ring with room before giving up. A late answer to a timed-out access
   holds the port off for at most 1,024 core cycles. */
#define REFUSALS 16u

/* Times the ring is read to free the 16 slots of a retrain refused for room */
#define DRAINS 4u

typedef struct words {
    uint32_t *data;
    size_t size;
    size_t capacity;
} words;

struct awg_trace {
    awg_port *port;
    bool eye_check;
    uint32_t batch;
    unsigned margin;
    int setting;
    bool retrain_due;
    bool retraining;
    bool training_failed;
    unsigned rereads_in_row;
    bool position_valid;
    uint32_t position;
    awg_decoder decoder;
    words records;
    words pending;
    awg_event *events;
    size_t event_count;
    size_t event_capacity;
    awg_retrain_result *results;
    size_t result_count;
    size_t result_capacity;
    awg_range *ranges;
    size_t range_count;
    size_t range_capacity;
    awg_trace_counts counts;
    char error[AWG_ERROR_TEXT];
};

static awg_status fail(awg_trace *trace, awg_status status, const char *format, ...)
{
    va_list arguments;

    va_start(arguments, format);
    vsnprintf(trace->error, sizeof trace->error, format, arguments);
    va_end(arguments);
    return status;
}

/* Keep the port's own text for errors that come from the link */
static awg_status from_port(awg_trace *trace, awg_status status)
{
    if (status != AWG_OK)
        snprintf(trace->error, sizeof trace->error, "%s", awg_port_last_error(trace->port));
    return status;
}

static bool grow(void **data, size_t *capacity, size_t needed, size_t item)
{
    size_t size = *capacity ? *capacity : 256u;
    void *larger;

    if (needed <= *capacity)
        return true;
    while (size < needed)
        size *= 2u;
    larger = realloc(*data, size * item);
    if (!larger)
        return false;
    *data = larger;
    *capacity = size;
    return true;
}

static bool words_append(words *list, const uint32_t *data, size_t count)
{
    if (!count)
        return true;
    if (!grow((void **)&list->data, &list->capacity, list->size + count, sizeof *list->data))
        return false;
    memcpy(list->data + list->size, data, count * sizeof *data);
    list->size += count;
    return true;
}

static void words_drop_front(words *list, size_t count)
{
    if (!count)
        return;
    memmove(list->data, list->data + count, (list->size - count) * sizeof *list->data);
    list->size -= count;
}

/* Set-up */

void awg_trace_options_default(awg_trace_options *options)
{
    options->origin = 0;
    options->eye_check = true;
    options->batch = AWG_EYE_BATCH;
    options->margin = AWG_EYE_MARGIN;
}

awg_status awg_trace_create(awg_port *port, const awg_trace_options *options, awg_trace **trace)
{
    awg_trace_options defaults;
    awg_trace *made;

    *trace = NULL;
    if (!port)
        return AWG_ERROR_ARGUMENT;
    if (!options) {
        awg_trace_options_default(&defaults);
        options = &defaults;
    }
    if (options->eye_check && options->batch < AWG_RETRAIN_ROOM)
        return AWG_ERROR_ARGUMENT;
    made = calloc(1, sizeof *made);
    if (!made)
        return AWG_ERROR_MEMORY;
    made->port = port;
    made->eye_check = options->eye_check;
    made->batch = options->batch;
    made->margin = options->margin;
    made->setting = -1;
    made->retrain_due = true;
    awg_decoder_init(&made->decoder, options->origin);
    *trace = made;
    return AWG_OK;
}

void awg_trace_destroy(awg_trace *trace)
{
    if (!trace)
        return;
    free(trace->records.data);
    free(trace->pending.data);
    free(trace->events);
    free(trace->results);
    free(trace->ranges);
    free(trace);
}

const char *awg_trace_last_error(const awg_trace *trace)
{
    return trace->error;
}

void awg_trace_set_origin(awg_trace *trace, int64_t origin)
{
    trace->decoder.origin = origin;
}

/* Registers */

static awg_status wait(awg_trace *trace, double seconds)
{
    awg_status status = awg_stream_wait(awg_port_stream(trace->port), seconds);

    if (status != AWG_OK)
        return fail(trace, status, "wait: %s", awg_stream_error(awg_port_stream(trace->port)));
    return AWG_OK;
}

/* Seconds on the stream's clock, which poll limits use so that the reads count too */
static double now(awg_trace *trace)
{
    return awg_stream_now(awg_port_stream(trace->port));
}

static awg_status read_word(awg_trace *trace, uint32_t address, uint32_t *value)
{
    return from_port(trace, awg_port_read(trace->port, address, 1, value));
}

static awg_status write_word(awg_trace *trace, uint32_t address, uint32_t value)
{
    return from_port(trace, awg_port_write(trace->port, address, &value, 1));
}

/* TRACE_STATUS, waiting while the clk_hram domain answers with errors */
static awg_status read_status(awg_trace *trace, awg_trace_status *status)
{
    uint32_t value;
    awg_status result;
    unsigned attempt;

    for (attempt = 0; attempt < RESYNC_LIMIT; attempt++) {
        result = read_word(trace, AWG_TRACE_STATUS, &value);
        if (result == AWG_OK) {
            awg_trace_status_decode(value, status);
            return AWG_OK;
        }
        if (result != AWG_ERROR_REFUSED)
            return result;
        if ((result = wait(trace, POLL)) != AWG_OK)
            return result;
    }
    return fail(trace, AWG_ERROR_TRACE, "TRACE_STATUS got the error response %u times", RESYNC_LIMIT);
}

/* HRAM_CAPTURE; answered is false on the error response */
static awg_status read_capture(awg_trace *trace, uint32_t *value, bool *answered)
{
    awg_status status = read_word(trace, AWG_HRAM_CAPTURE, value);

    *answered = status == AWG_OK;
    return status == AWG_ERROR_REFUSED ? AWG_OK : status;
}

awg_status awg_trace_write_pointer(awg_trace *trace, uint32_t *pointer)
{
    uint32_t value;
    awg_status status = read_word(trace, AWG_TRACE_WRITE_POINTER, &value);

    if (status == AWG_OK)
        *pointer = (value & AWG_TRACE_WRITE_POINTER_POINTER_MASK) >> AWG_TRACE_WRITE_POINTER_POINTER_SHIFT;
    return status;
}

/* True when the ring leaves a refused retrain too few free slots, judged by TRACE_WRITE_POINTER */
static awg_status short_of_room(awg_trace *trace, const awg_trace_status *status, bool *short_room)
{
    uint32_t pointer, used;
    awg_status result = awg_trace_write_pointer(trace, &pointer);

    if (result != AWG_OK)
        return result;
    used = (pointer - status->read_pointer) % AWG_RING_POSITIONS;
    *short_room = AWG_RING_RECORDS - used <= AWG_ROOM_SLACK;
    return AWG_OK;
}

/* Poll HRAM_CAPTURE until the first training after a ring reset ends, and take its setting */
static awg_status wait_training(awg_trace *trace, double limit)
{
    double start = now(trace);
    awg_capture capture;
    uint32_t value;
    bool answered;
    awg_status status;

    for (;;) {
        if ((status = read_capture(trace, &value, &answered)) != AWG_OK)
            return status;
        awg_capture_decode(answered ? value : 0u, &capture);
        if (awg_training_ended(&capture) && capture.failed)
            return fail(trace, AWG_ERROR_TRAINING_FAILED, "HyperRAM read capture training failed (HRAM_CAPTURE 0x%08x)",
                        (unsigned)value);
        if (awg_training_ended(&capture)) {
            trace->setting = (int)capture.setting;
            return AWG_OK;
        }
        if (now(trace) - start >= limit)
            return fail(trace, AWG_ERROR_TRACE, "HyperRAM read capture training not ended after %.0f us",
                        limit * 1e6);
        if ((status = wait(trace, POLL)) != AWG_OK)
            return status;
    }
}

awg_status awg_trace_start_capture(awg_trace *trace)
{
    return write_word(trace, AWG_TRACE_CONTROL, AWG_TRACE_CONTROL_CAPTURE_ENABLE_MASK);
}

awg_status awg_trace_stop_capture(awg_trace *trace)
{
    return write_word(trace, AWG_TRACE_CONTROL, 0);
}

awg_status awg_trace_capturing(awg_trace *trace, bool *capturing)
{
    uint32_t value;
    awg_status status = read_word(trace, AWG_TRACE_CONTROL, &value);

    if (status == AWG_OK)
        *capturing = value & AWG_TRACE_CONTROL_CAPTURE_ENABLE_MASK;
    return status;
}

awg_status awg_trace_dropped(awg_trace *trace, uint32_t counts[AWG_TRACE_CHANNELS])
{
    return from_port(trace, awg_port_read(trace->port, AWG_TRACE_DROPPED, AWG_TRACE_DROPPED_LENGTH, counts));
}

/* Procedure of the trace ring */

static awg_status accept(awg_trace *trace, size_t count)
{
    size_t index;

    if (!words_append(&trace->records, trace->pending.data, count))
        return fail(trace, AWG_ERROR_MEMORY, "no memory for %zu records", trace->records.size + count);
    for (index = 0; index < count; index++) {
        awg_event event;

        if (!awg_decoder_feed(&trace->decoder, trace->pending.data[index], &event))
            continue;
        if (!grow((void **)&trace->events, &trace->event_capacity, trace->event_count + 1u, sizeof event))
            return fail(trace, AWG_ERROR_MEMORY, "no memory for %zu events", trace->event_count + 1u);
        trace->events[trace->event_count++] = event;
    }
    words_drop_front(&trace->pending, count);
    trace->position = (uint32_t)((trace->position + count) % AWG_RING_POSITIONS);
    return AWG_OK;
}

static void discard(awg_trace *trace)
{
    trace->counts.discarded += trace->pending.size;
    trace->pending.size = 0;
}

/* Drop the pending records with the ring that a clk_hram reset emptied, so they cannot be read again */
static void lose(awg_trace *trace)
{
    trace->counts.lost += trace->pending.size;
    trace->pending.size = 0;
}

static uint32_t reached(const awg_trace *trace)
{
    return (uint32_t)((trace->position + trace->pending.size) % AWG_RING_POSITIONS);
}

awg_status awg_trace_resynchronize(awg_trace *trace, uint32_t *read_pointer)
{
    awg_trace_status ring;
    awg_status status;
    unsigned attempt;

    trace->counts.resyncs++;
    for (attempt = 0; attempt < RESYNC_LIMIT; attempt++) {
        status = write_word(trace, AWG_TRACE_REWIND, 1);
        if (status == AWG_ERROR_REFUSED) {
            if ((status = wait(trace, POLL)) != AWG_OK)
                return status;
            continue;
        }
        if (status != AWG_OK || (status = read_status(trace, &ring)) != AWG_OK)
            return status;

        if (ring.ring_reset) {
            trace->counts.ring_resets++;
            lose(trace);
            awg_decoder_ring_reset(&trace->decoder);
            trace->position_valid = false;
            if ((status = wait_training(trace, AWG_FIRST_TRAINING_LIMIT)) != AWG_OK)
                return status;
            trace->training_failed = false;
            status = write_word(trace, AWG_TRACE_STATUS_CLEAR, AWG_TRACE_STATUS_CLEAR_RING_RESET_MASK);
            if (status != AWG_OK && status != AWG_ERROR_REFUSED)
                return status;
            continue;
        }
        if (ring.read_timeout) {
            trace->counts.read_timeouts++;
            discard(trace);
            status = write_word(trace, AWG_TRACE_STATUS_CLEAR, AWG_TRACE_STATUS_CLEAR_READ_TIMEOUT_MASK);
            if (status != AWG_OK && status != AWG_ERROR_REFUSED)
                return status;
            continue;
        }

        /* Keep the records below the read pointer, whose pointer write was made */
        if (trace->position_valid) {
            uint32_t made = (ring.read_pointer - trace->position) % AWG_RING_POSITIONS;

            if (made <= trace->pending.size && (status = accept(trace, made)) != AWG_OK)
                return status;
        }
        discard(trace);
        trace->position = ring.read_pointer;
        trace->position_valid = true;
        if (read_pointer)
            *read_pointer = ring.read_pointer;
        return AWG_OK;
    }
    return fail(trace, AWG_ERROR_TRACE, "ring not resynchronized after %u attempts", RESYNC_LIMIT);
}

/* One trace read frame into the pending records; a lost frame resynchronizes and gives 0 */
static awg_status receive(awg_trace *trace, unsigned count, size_t *received)
{
    uint32_t records[AWG_FRAME_MAX_RECORDS];
    awg_status status = awg_port_read_trace(trace->port, count, records, received);

    if (status == AWG_ERROR_LINK) {
        *received = 0;
        return awg_trace_resynchronize(trace, NULL);
    }
    if (status != AWG_OK)
        return from_port(trace, status);
    if (!words_append(&trace->pending, records, *received))
        return fail(trace, AWG_ERROR_MEMORY, "no memory for %zu pending records", trace->pending.size + *received);
    trace->counts.received += *received;
    return AWG_OK;
}

/* Step 4: write TRACE_READ_POINTER past the first count pending records and keep them */
static awg_status acknowledge(awg_trace *trace, size_t count, bool *accepted)
{
    uint32_t after = (uint32_t)((trace->position + count) % AWG_RING_POSITIONS);
    awg_status status = write_word(trace, AWG_TRACE_READ_POINTER, after);

    *accepted = false;
    if (status == AWG_ERROR_REFUSED || status == AWG_ERROR_LINK)
        return awg_trace_resynchronize(trace, NULL);
    if (status != AWG_OK)
        return status;
    *accepted = true;
    return accept(trace, count);
}

/* Read capture retrains */

static awg_status retrain_capture(awg_trace *trace, unsigned attempts, bool restart, awg_retrain_result *result);

static awg_status stop_if_failed(awg_trace *trace)
{
    uint32_t value = 0;

    if (!trace->training_failed)
        return AWG_OK;
    awg_port_read(trace->port, AWG_HRAM_CAPTURE, 1, &value);
    return fail(trace, AWG_ERROR_TRAINING_FAILED, "HyperRAM read capture training failed (HRAM_CAPTURE 0x%08x), "
                "retrain before reading the ring", (unsigned)value);
}

awg_status awg_trace_retrain(awg_trace *trace, awg_retrain_result *result)
{
    awg_retrain_result local;
    awg_status status;
    bool capturing;

    if (!result)
        result = &local;

    /* Leave a capture that the user stopped stopped */
    if ((status = awg_trace_capturing(trace, &capturing)) != AWG_OK)
        return status;
    if ((status = retrain_capture(trace, AWG_RETRAIN_ATTEMPTS, capturing, result)) != AWG_OK)
        return status;
    if (!grow((void **)&trace->results, &trace->result_capacity, trace->result_count + 1u, sizeof *result))
        return fail(trace, AWG_ERROR_MEMORY, "no memory for the retrain results");
    trace->results[trace->result_count++] = *result;
    if (!result->passed) {
        trace->training_failed = true;
        return fail(trace, AWG_ERROR_TRAINING_FAILED, "HyperRAM read capture retrain failed %u time(s) "
                    "(HRAM_CAPTURE 0x%08x), capture disabled", result->attempts, (unsigned)result->capture);
    }
    return AWG_OK;
}

/* Retrain before the first trace read after the reader is made or reconnected */
static awg_status keep_trained(awg_trace *trace)
{
    if (trace->retraining || !trace->retrain_due)
        return AWG_OK;
    return awg_trace_retrain(trace, NULL);
}

static bool holds(const awg_trace *trace, int setting, const awg_capture *capture)
{
    return setting >= 0 && (int)(capture->first_setting + trace->margin) <= setting
           && setting <= (int)capture->last_setting - (int)trace->margin;
}

/* Take the setting of a retrain that passed, and judge the records read before it */
static awg_status retrained(awg_trace *trace, const awg_retrain_result *result)
{
    int old = trace->setting;
    awg_capture capture;
    awg_status status;

    awg_capture_decode(result->capture, &capture);
    trace->setting = (int)capture.setting;
    trace->training_failed = false;
    if (result->ring_reset || !trace->pending.size || !trace->eye_check)
        return AWG_OK;
    trace->counts.checks++;
    if (holds(trace, old, &capture)) {
        trace->rereads_in_row = 0;
        return AWG_OK;
    }

    /* Rewind to the read pointer, which also drops what the ring read ahead at the old setting */
    trace->counts.rereads++;
    trace->rereads_in_row++;
    trace->counts.reread_records += trace->pending.size;
    trace->pending.size = 0;
    if ((status = awg_trace_resynchronize(trace, NULL)) != AWG_OK)
        return status;
    if (trace->rereads_in_row > AWG_REREAD_LIMIT)
        return fail(trace, AWG_ERROR_TRACE, "%u eye checks in a row found setting %d within %u steps of an edge, "
                    "so the eye does not hold still between retrains", trace->rereads_in_row, old, trace->margin);
    return AWG_OK;
}

/* Retrain and keep the pending records if their setting held; kept is false when they are gone */
static awg_status check_eye(awg_trace *trace, bool *kept)
{
    uint64_t rereads = trace->counts.rereads, resyncs = trace->counts.resyncs;
    awg_status status;

    if ((status = stop_if_failed(trace)) != AWG_OK || (status = awg_trace_retrain(trace, NULL)) != AWG_OK)
        return status;
    *kept = trace->pending.size && trace->counts.rereads == rereads && trace->counts.resyncs == resyncs;
    return AWG_OK;
}

/* Acknowledge the first count pending records without a check, to free the slots of a refused retrain */
static awg_status release_unchecked(awg_trace *trace, size_t count)
{
    awg_trace_status ring;
    size_t first, received;
    awg_status status;
    bool accepted;
    unsigned attempt;

    for (attempt = 0; attempt < RESYNC_LIMIT * 16u && trace->pending.size < count; attempt++) {
        if ((status = receive(trace, (unsigned)(count - trace->pending.size), &received)) != AWG_OK)
            return status;
        if (!received && (status = wait(trace, POLL)) != AWG_OK)
            return status;
    }
    if (trace->pending.size < count)
        return fail(trace, AWG_ERROR_TRACE, "the ring is full, but the upload gave fewer than %zu records", count);

    /* Validate them as any batch, and count those that a lost pointer response still made */
    first = trace->records.size;
    if ((status = read_status(trace, &ring)) != AWG_OK)
        return status;
    if (ring.ring_reset || ring.read_timeout)
        status = awg_trace_resynchronize(trace, NULL);
    else
        status = acknowledge(trace, count, &accepted);
    if (status != AWG_OK)
        return status;
    if (trace->records.size > first) {
        trace->counts.unchecked += trace->records.size - first;
        if (!grow((void **)&trace->ranges, &trace->range_capacity, trace->range_count + 1u, sizeof *trace->ranges))
            return fail(trace, AWG_ERROR_MEMORY, "no memory for the unchecked ranges");
        trace->ranges[trace->range_count].first = first;
        trace->ranges[trace->range_count].count = trace->records.size - first;
        trace->range_count++;
    }
    return AWG_OK;
}

awg_status awg_trace_read_records(awg_trace *trace, unsigned count, size_t *received)
{
    awg_status status;
    size_t got = 0;

    if (received)
        *received = 0;
    if ((status = stop_if_failed(trace)) != AWG_OK || (status = keep_trained(trace)) != AWG_OK)
        return status;
    if (!trace->position_valid && (status = awg_trace_resynchronize(trace, NULL)) != AWG_OK)
        return status;
    if (trace->eye_check && trace->setting < 0 && (status = wait_training(trace, AWG_FIRST_TRAINING_LIMIT)) != AWG_OK)
        return status;

    /* End the frame at the batch length, so that every check covers exactly one batch */
    if (count < 1u || count > AWG_FRAME_MAX_RECORDS)
        count = AWG_FRAME_MAX_RECORDS;
    if (trace->eye_check && trace->pending.size < trace->batch && trace->batch - trace->pending.size < count)
        count = (unsigned)(trace->batch - trace->pending.size);
    if ((status = receive(trace, count, &got)) != AWG_OK)
        return status;
    if (received)
        *received = got;
    return AWG_OK;
}

awg_status awg_trace_validate(awg_trace *trace, bool final, bool *kept_out)
{
    awg_trace_status ring;
    awg_status status;
    bool kept = true;

    if (kept_out)
        *kept_out = true;
    if (!trace->pending.size)
        return AWG_OK;
    if ((status = read_status(trace, &ring)) != AWG_OK)
        return status;
    if (ring.ring_reset || ring.read_timeout) {
        if (kept_out)
            *kept_out = false;
        return awg_trace_resynchronize(trace, NULL);
    }
    if (trace->eye_check) {
        if (trace->retraining || (trace->pending.size < trace->batch && !final))
            return AWG_OK;
        if ((status = check_eye(trace, &kept)) != AWG_OK)
            return status;
        if (!kept) {
            if (kept_out)
                *kept_out = false;
            return AWG_OK;
        }
    }
    status = acknowledge(trace, trace->pending.size, &kept);
    if (kept_out)
        *kept_out = kept;
    return status;
}

awg_status awg_trace_drain(awg_trace *trace, size_t limit)
{
    size_t start = trace->records.size, received;
    unsigned idle = 0, stalls = 0;
    awg_trace_status ring;
    awg_status status;
    uint32_t pointer;
    bool kept;

    if (!trace->position_valid && (status = awg_trace_resynchronize(trace, NULL)) != AWG_OK)
        return status;
    for (;;) {
        if (!limit || trace->records.size + trace->pending.size - start < limit) {
            if ((status = awg_trace_read_records(trace, AWG_FRAME_MAX_RECORDS, &received)) != AWG_OK)
                return status;
            if (received) {
                idle = 0;
                if (trace->pending.size >= (trace->eye_check ? trace->batch : PLAIN_BATCH)
                    && (status = awg_trace_validate(trace, false, NULL)) != AWG_OK)
                    return status;
                continue;
            }

            /* A held batch has just had its status read */
            if ((status = awg_trace_validate(trace, false, NULL)) != AWG_OK)
                return status;
            if (!trace->pending.size) {
                if ((status = read_status(trace, &ring)) != AWG_OK)
                    return status;
                if (ring.ring_reset || ring.read_timeout) {
                    if ((status = awg_trace_resynchronize(trace, NULL)) != AWG_OK)
                        return status;
                    continue;
                }
            }
            if ((status = awg_trace_write_pointer(trace, &pointer)) != AWG_OK)
                return status;
            if (pointer != reached(trace)) {
                idle = 0;
                if (++stalls > PATIENCE)
                    return fail(trace, AWG_ERROR_TRACE, "ring holds records at %u that the upload does not give "
                                "from %u", (unsigned)pointer, (unsigned)reached(trace));
                if ((status = wait(trace, QUIET)) != AWG_OK)
                    return status;
                continue;
            }
            if (++idle < IDLE_CHECKS) {
                if ((status = wait(trace, QUIET)) != AWG_OK)
                    return status;
                continue;
            }
        }
        if ((status = awg_trace_validate(trace, true, &kept)) != AWG_OK)
            return status;
        if (kept)
            return AWG_OK;
        idle = 0;
    }
}

/* Results */

void awg_trace_records(const awg_trace *trace, const uint32_t **records, size_t *count)
{
    *records = trace->records.data;
    *count = trace->records.size;
}

void awg_trace_events(const awg_trace *trace, const awg_event **events, size_t *count)
{
    *events = trace->events;
    *count = trace->event_count;
}

awg_status awg_trace_write_events(const awg_trace *trace, const char *path)
{
    return awg_events_write(path, trace->events, trace->event_count);
}

void awg_trace_counts_get(const awg_trace *trace, awg_trace_counts *counts)
{
    *counts = trace->counts;
    counts->setting = trace->setting;
    counts->undated = trace->decoder.undated;
    counts->retrains = trace->result_count;
    counts->retrain_due = trace->retrain_due;
    counts->training_failed = trace->training_failed;
}

void awg_trace_unchecked_ranges(const awg_trace *trace, const awg_range **ranges, size_t *count)
{
    *ranges = trace->ranges;
    *count = trace->range_count;
}

void awg_trace_retrains(const awg_trace *trace, const awg_retrain_result **results, size_t *count)
{
    *results = trace->results;
    *count = trace->result_count;
}

void awg_trace_retrain_dropped(const awg_trace *trace, size_t first, uint32_t totals[AWG_TRACE_CHANNELS])
{
    size_t index;
    unsigned channel;

    memset(totals, 0, AWG_TRACE_CHANNELS * sizeof *totals);
    for (index = first; index < trace->result_count; index++)
        for (channel = 0; channel < AWG_TRACE_CHANNELS; channel++)
            totals[channel] += trace->results[index].dropped[channel];
}

/* Retrain procedure of the interface specification */

/* Poll HRAM_CAPTURE until done or failed with no retrain held, for at most 1 ms on the stream's clock; ended is
   false when neither came */
static awg_status wait_training_end(awg_trace *trace, uint32_t *value, bool *ended, unsigned *held_polls)
{
    double start = now(trace);
    awg_capture capture;
    bool answered;
    awg_status status;

    *ended = false;
    for (;;) {
        if ((status = read_capture(trace, value, &answered)) != AWG_OK)
            return status;
        if (answered) {
            awg_capture_decode(*value, &capture);
            if (awg_training_ended(&capture)) {
                *ended = true;
                return AWG_OK;
            }
            if (capture.held && held_polls)
                (*held_polls)++;
        }
        if (now(trace) - start >= AWG_RETRAIN_LIMIT)
            return AWG_OK;
        if ((status = wait(trace, AWG_TRAINING_POLL)) != AWG_OK)
            return status;
    }
}

/* TRACE_STATUS after an HRAM_RETRAIN write without a clear answer, and whether HRAM_CAPTURE shows it made */
static awg_status retrain_made(awg_trace *trace, unsigned count, awg_trace_status *ring, bool *made)
{
    awg_capture capture;
    uint32_t value;
    awg_status status;
    unsigned attempt;
    bool answered;

    *made = false;
    for (attempt = 0; attempt < REFUSALS; attempt++) {
        if ((status = read_status(trace, ring)) != AWG_OK)
            return status;
        if (ring->ring_reset)
            return AWG_OK;

        /* A running or held training, or a count moved on, shows the write made */
        if ((status = read_capture(trace, &value, &answered)) != AWG_OK)
            return status;
        if (answered) {
            awg_capture_decode(value, &capture);
            *made = !awg_training_ended(&capture) || capture.trainings != count;
            return AWG_OK;
        }
        if ((status = wait(trace, AWG_TRAINING_POLL)) != AWG_OK)
            return status;
    }
    return fail(trace, AWG_ERROR_TRACE, "HRAM_CAPTURE got the error response %u times with ring_reset clear",
                REFUSALS);
}

/* Free the slots of a refused HRAM_RETRAIN */
static awg_status make_room(awg_trace *trace)
{
    /* A reader that checks the eye holds its records until a retrain has judged them, so a drain would free
       nothing and would start a check inside this retrain */
    if (trace->eye_check)
        return release_unchecked(trace, AWG_RETRAIN_ROOM);
    return awg_trace_drain(trace, 0);
}

/* Step 2: write HRAM_RETRAIN with count until it is made or a clk_hram reset is seen */
static awg_status send_retrain(awg_trace *trace, unsigned count, unsigned *drains, bool restart,
                               awg_retrain_result *result)
{
    uint32_t command = AWG_HRAM_RETRAIN_START_MASK | (uint32_t)count << AWG_HRAM_RETRAIN_TRAININGS_SHIFT;
    unsigned losses = 0, refusals = 0;
    awg_trace_status ring;
    awg_status status;
    bool lost, made, short_room, capturing;

    for (;;) {
        /* Send the write once, because a resent copy after a clk_hram reset could start a retrain that
           nobody asked for, so HRAM_CAPTURE decides whether it was made */
        status = awg_port_write_once(trace->port, AWG_HRAM_RETRAIN, command);
        if (status == AWG_OK)
            return AWG_OK;
        if (status == AWG_ERROR_REFUSED) {
            lost = false;
        } else if (status == AWG_ERROR_LINK) {
            losses++;
            lost = true;
        } else {
            return from_port(trace, status);
        }

        if ((status = retrain_made(trace, count, &ring, &made)) != AWG_OK)
            return status;
        if (ring.ring_reset || made)
            return AWG_OK;
        if (lost) {
            if (losses >= awg_port_attempts(trace->port))
                return fail(trace, AWG_ERROR_LINK, "no response to HRAM_RETRAIN after %u attempt(s)", losses);
            continue;
        }

        /* Free 16 slots only when the ring is really short of them */
        if ((status = short_of_room(trace, &ring, &short_room)) != AWG_OK)
            return status;
        if (short_room) {
            if (!*drains)
                return fail(trace, AWG_ERROR_TRACE, "HRAM_RETRAIN refused although the ring was read to free its slots");
            (*drains)--;
            if ((status = make_room(trace)) != AWG_OK)
                return status;
            continue;
        }

        /* Send it again after a refusal with room, which a core reset or a late answer gave */
        if (++refusals > REFUSALS)
            return fail(trace, AWG_ERROR_TRACE, "HRAM_RETRAIN got the error response %u times with room in the ring",
                        refusals);
        if (restart) {
            status = awg_trace_capturing(trace, &capturing);
            if (status == AWG_OK && !capturing) {
                if ((status = awg_trace_start_capture(trace)) != AWG_OK)
                    return status;
                result->capture_restarted = true;
            } else if (status != AWG_OK && status != AWG_ERROR_REFUSED) {
                return status;
            }
        }
        if ((status = wait(trace, AWG_TRAINING_POLL)) != AWG_OK)
            return status;
    }
}

static awg_status dropped_since(awg_trace *trace, const uint32_t before[AWG_TRACE_CHANNELS],
                                awg_retrain_result *result)
{
    uint32_t now[AWG_TRACE_CHANNELS];
    awg_status status = awg_trace_dropped(trace, now);
    unsigned channel;

    if (status != AWG_OK)
        return status;
    for (channel = 0; channel < AWG_TRACE_CHANNELS; channel++)
        result->dropped[channel] = now[channel] - before[channel];
    return AWG_OK;
}

/* Three failed retrains, or a poll without a result within 1 ms, stop capture */
static awg_status give_up(awg_trace *trace, const uint32_t before[AWG_TRACE_CHANNELS], awg_retrain_result *result)
{
    awg_status status = awg_trace_stop_capture(trace);

    if (status != AWG_OK)
        return status;
    return dropped_since(trace, before, result);
}

/* A training failed during the ring's resynchronization is judged by the retrain that follows */
static awg_status resynchronize_in_retrain(awg_trace *trace)
{
    awg_status status = awg_trace_resynchronize(trace, NULL);

    return status == AWG_ERROR_TRAINING_FAILED ? AWG_OK : status;
}

static awg_status run_retrain(awg_trace *trace, unsigned attempts, bool restart, awg_retrain_result *result)
{
    uint32_t before[AWG_TRACE_CHANNELS], value;
    unsigned drains = DRAINS, count;
    awg_trace_status ring;
    awg_capture capture;
    awg_status status;
    bool ended, capturing;

    memset(result, 0, sizeof *result);
    if ((status = awg_trace_dropped(trace, before)) != AWG_OK)
        return status;

    while (result->attempts < attempts) {
        result->attempts++;

        /* Step 1: clear ring_reset, wait out a running or held training and keep its count */
        if ((status = read_status(trace, &ring)) != AWG_OK)
            return status;
        if (ring.ring_reset) {
            result->ring_reset = true;
            if ((status = resynchronize_in_retrain(trace)) != AWG_OK)
                return status;
        }
        if ((status = wait_training_end(trace, &value, &ended, NULL)) != AWG_OK)
            return status;
        if (!ended)
            return give_up(trace, before, result);
        awg_capture_decode(value, &capture);
        count = capture.trainings;

        /* Step 2: start the retrain */
        if ((status = send_retrain(trace, count, &drains, restart, result)) != AWG_OK)
            return status;

        /* Step 3: wait for the result through the hold and the training, and look for a clk_hram reset */
        if ((status = wait_training_end(trace, &value, &ended, &result->held_polls)) != AWG_OK)
            return status;
        if (!ended)
            return give_up(trace, before, result);
        result->capture = value;
        result->capture_valid = true;
        if ((status = read_status(trace, &ring)) != AWG_OK)
            return status;
        if (ring.ring_reset) {
            result->ring_reset = true;
            if ((status = wait_training_end(trace, &value, &ended, NULL)) != AWG_OK)
                return status;
            if (!ended)
                return give_up(trace, before, result);
            result->capture = value;
            if ((status = resynchronize_in_retrain(trace)) != AWG_OK)
                return status;
        } else {
            awg_capture_decode(value, &capture);
            if (capture.trainings != (count + 1u) % AWG_TRAINING_COUNT_MODULO)
                return fail(trace, AWG_ERROR_TRACE, "HRAM_RETRAIN was answered without error, but the training count "
                            "went from %u to %u instead of %u", count, capture.trainings,
                            (count + 1u) % AWG_TRAINING_COUNT_MODULO);
        }

        /* Step 4: a core reset during the retrain cleared TRACE_CONTROL and the record FIFO */
        awg_capture_decode(result->capture, &capture);
        if (capture.done) {
            if (restart) {
                if ((status = awg_trace_capturing(trace, &capturing)) != AWG_OK)
                    return status;
                if (!capturing) {
                    if ((status = awg_trace_start_capture(trace)) != AWG_OK)
                        return status;
                    result->capture_restarted = true;
                }
            }
            result->passed = true;
            return dropped_since(trace, before, result);
        }
    }

    /* Step 5: three failed retrains stop capture */
    return give_up(trace, before, result);
}

static awg_status retrain_capture(awg_trace *trace, unsigned attempts, bool restart, awg_retrain_result *result)
{
    bool outer = trace->retraining;
    awg_status status;

    /* Keep the reader's own retrain and eye check out of the ring reads inside */
    trace->retraining = true;
    status = run_retrain(trace, attempts, restart, result);
    trace->retraining = outer;
    if (status != AWG_OK || !result->passed)
        return status;
    trace->retrain_due = false;
    return retrained(trace, result);
}

/* Procedures after an unplug and after a failed first training */

awg_status awg_recover_after_unplug(awg_port *port, awg_trace *trace, awg_reconnection *report)
{
    awg_reconnection local;
    uint32_t shell_id;
    awg_status status;

    if (!report)
        report = &local;
    memset(report, 0, sizeof *report);

    /* Drop stale bytes and check the link on SHELL_ID */
    if ((status = awg_port_flush(port, FLUSH_QUIET, &report->bytes_flushed)) != AWG_OK)
        return status;
    if ((status = awg_port_read(port, AWG_SHELL_ID, 1, &shell_id)) != AWG_OK)
        return status;
    if (shell_id != AWG_SHELL_ID_RESET)
        return AWG_ERROR_LINK;
    if ((status = awg_host_counts_read(port, &report->host)) != AWG_OK)
        return status;

    /* Start the ring procedure again at step 1, and retrain before the next trace read */
    if (trace) {
        trace->retrain_due = true;
        if ((status = awg_trace_resynchronize(trace, &report->read_pointer)) != AWG_OK)
            return status;
        report->read_pointer_valid = true;
    }
    return AWG_OK;
}

awg_status awg_recover_after_failed_training(awg_trace *trace, awg_retrain_result *result)
{
    awg_retrain_result local;
    awg_status status;

    if (!result)
        result = &local;
    if ((status = retrain_capture(trace, AWG_RETRAIN_ATTEMPTS, true, result)) != AWG_OK)
        return status;
    if (!result->passed)
        return fail(trace, AWG_ERROR_TRAINING_FAILED, "HyperRAM read capture retrain failed %u time(s), capture "
                    "disabled", result->attempts);
    return awg_trace_resynchronize(trace, NULL);
}
