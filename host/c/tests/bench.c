/* Fake board bench */

#include <stdlib.h>
#include <string.h>

#include "bench.h"

/* Tap */

static void stale_append(tap *through, const uint8_t *bytes, size_t size)
{
    if (size > sizeof through->stale - through->stale_size)
        size = sizeof through->stale - through->stale_size;
    memcpy(through->stale + through->stale_size, bytes, size);
    through->stale_size += size;
}

/* Take the board's answer to an HRAM_CAPTURE read at once and give it back with the bits set */
static void change_capture(tap *through, unsigned tag)
{
    uint8_t frame[AWG_FRAME_HEADER + 4u + AWG_FRAME_CRC];
    const uint32_t result = AWG_HRAM_CAPTURE_DONE_MASK | AWG_HRAM_CAPTURE_FAILED_MASK;
    awg_response response;
    size_t received = 0, size;

    /* The fake queues an answer when it takes the request, so a zero time-out finds it unless it was lost */
    if (awg_stream_receive(through->inner, frame, sizeof frame, 0, &received) != AWG_OK || !received)
        return;
    if (received == sizeof frame && awg_frame_response_decode(frame, received, &response) == AWG_OK
        && response.opcode == AWG_OPCODE_READ && response.tag == tag && response.status == 0u
        && !(response.words[0] & result)) {
        response.words[0] |= through->capture_bits;
        if (awg_frame_response_encode(AWG_OPCODE_READ, tag, 0, response.words, 1, frame, sizeof frame, &size)
            == AWG_OK)
            through->captures_changed++;
    }
    stale_append(through, frame, received);
}

static awg_status tap_send(void *context, const uint8_t *data, size_t size)
{
    tap *through = context;
    awg_status status;

    /* Note the header of every request frame, which the port sends in one call */
    if (size >= 7u && data[0] == AWG_FRAME_SYNC) {
        if (through->count == through->capacity) {
            size_t capacity = through->capacity ? 2u * through->capacity : 256u;
            sent_frame *larger = realloc(through->frames, capacity * sizeof *larger);

            if (!larger)
                return AWG_ERROR_MEMORY;
            through->frames = larger;
            through->capacity = capacity;
        }
        through->frames[through->count].opcode = data[1];
        through->frames[through->count].tag = data[2];
        through->frames[through->count].length = data[3] ? data[3] : 256u;
        through->frames[through->count].address = (uint32_t)data[4] | (uint32_t)data[5] << 8 | (uint32_t)data[6] << 16;
        through->frames[through->count].first_word =
            size >= 11u ? (uint32_t)data[7] | (uint32_t)data[8] << 8 | (uint32_t)data[9] << 16 | (uint32_t)data[10] << 24
                        : 0u;
        through->frames[through->count].time = awg_stream_now(through->inner);
        through->count++;
    }
    status = awg_stream_send(through->inner, data, size);

    /* Change a single read of HRAM_CAPTURE when asked to */
    if (status == AWG_OK && through->capture_bits && size >= 7u && data[0] == AWG_FRAME_SYNC
        && data[1] == AWG_OPCODE_READ && data[3] == 1u
        && ((uint32_t)data[4] | (uint32_t)data[5] << 8 | (uint32_t)data[6] << 16) == AWG_HRAM_CAPTURE)
        change_capture(through, data[2]);
    return status;
}

static awg_status tap_receive(void *context, uint8_t *data, size_t size, double timeout, size_t *received)
{
    tap *through = context;
    size_t count = through->stale_size < size ? through->stale_size : size;

    /* Give stale bytes first, then the board's */
    if (count) {
        memcpy(data, through->stale, count);
        memmove(through->stale, through->stale + count, through->stale_size - count);
        through->stale_size -= count;
        *received = count;
        return AWG_OK;
    }
    return awg_stream_receive(through->inner, data, size, timeout, received);
}

static awg_status tap_wait(void *context, double seconds)
{
    return awg_stream_wait(((tap *)context)->inner, seconds);
}

static double tap_now(void *context)
{
    return awg_stream_now(((tap *)context)->inner);
}

static void tap_close(void *context)
{
    (void)context;
}

static const char *tap_error(void *context)
{
    return awg_stream_error(((tap *)context)->inner);
}

static const awg_stream_operations tap_operations = {
    tap_send, tap_receive, tap_wait, tap_now, tap_close, tap_error,
};

/* Bench */

bool bench_open(bench *bench, const awg_trace_options *options)
{
    awg_access access;

    memset(bench, 0, sizeof *bench);
    if (awg_fake_create(&bench->fake) != AWG_OK)
        return false;
    bench->tap.inner = awg_fake_stream(bench->fake);
    bench->tap.stream.operations = &tap_operations;
    bench->tap.stream.context = &bench->tap;
    if (awg_port_create(&bench->tap.stream, &bench->port) != AWG_OK)
        return false;
    access = awg_port_access(bench->port);
    if (awg_init(&bench->awg, &access) != AWG_OK)
        return false;
    if (options && awg_trace_create(bench->port, options, &bench->trace) != AWG_OK)
        return false;
    return true;
}

void bench_close(bench *bench)
{
    awg_trace_destroy(bench->trace);
    if (bench->port)
        awg_port_destroy(bench->port);
    if (bench->fake)
        awg_fake_destroy(bench->fake);
    free(bench->tap.frames);
    memset(bench, 0, sizeof *bench);
}

static bool matches(const sent_frame *frame, unsigned opcode, uint32_t address)
{
    return (opcode == AWG_FAKE_ANY_OPCODE || frame->opcode == opcode)
           && (address == AWG_FAKE_ANY_ADDRESS || frame->address == address);
}

size_t sent_count(const bench *bench, unsigned opcode, uint32_t address)
{
    size_t index, count = 0;

    for (index = 0; index < bench->tap.count; index++)
        count += matches(&bench->tap.frames[index], opcode, address);
    return count;
}

const sent_frame *sent_last(const bench *bench, unsigned opcode, uint32_t address)
{
    size_t index;

    for (index = bench->tap.count; index > 0; index--)
        if (matches(&bench->tap.frames[index - 1u], opcode, address))
            return &bench->tap.frames[index - 1u];
    return NULL;
}

size_t sent_index(const bench *bench, unsigned opcode, uint32_t address, size_t n)
{
    size_t index;

    for (index = 0; index < bench->tap.count; index++)
        if (matches(&bench->tap.frames[index], opcode, address) && !n--)
            return index;
    return bench->tap.count;
}

size_t sent_total(const bench *bench)
{
    return bench->tap.count;
}

bool add_rule(bench *bench, unsigned opcode, uint32_t address, unsigned skip, unsigned actions)
{
    awg_fake_rule rule;

    memset(&rule, 0, sizeof rule);
    rule.opcode = opcode;
    rule.address = address;
    rule.skip = skip;
    rule.actions = actions;
    return awg_fake_add_rule(bench->fake, &rule) == AWG_OK;
}

void put_stale(bench *bench, const uint8_t *bytes, size_t size)
{
    stale_append(&bench->tap, bytes, size);
}

void set_capture_bits(bench *bench, uint32_t bits)
{
    bench->tap.capture_bits = bits;
}

uint32_t peek(const bench *bench, uint32_t address)
{
    return awg_fake_peek(bench->fake, address);
}

void make_records(uint32_t *records, size_t count, unsigned channel, uint32_t first)
{
    size_t index;

    if (!count)
        return;
    records[0] = 0x80000000u | (uint32_t)channel << 29 | 0x00001234u;
    for (index = 1; index < count; index++) {
        uint32_t number = first + (uint32_t)index;

        records[index] = (uint32_t)channel << 29 | 1u << 26 | (number & 0x1FFu) << 17 | (number & 0xFFFu);
    }
}

awg_trace_options reader_options(bool eye_check, uint32_t batch)
{
    awg_trace_options options;

    awg_trace_options_default(&options);
    options.eye_check = eye_check;
    if (batch)
        options.batch = batch;
    return options;
}
