/* Host frames and the port */

#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "holm_awg_proto.h"

#define ADDRESS_MASK 0xFFFFFFu
#define PENDING_SIZE 8192u

struct awg_port {
    awg_stream *stream;
    double timeout;
    unsigned attempts;
    uint8_t tag;
    uint8_t pending[PENDING_SIZE];
    size_t pending_size;
    awg_port_counts counts;
    char error[AWG_ERROR_TEXT];
};

static awg_status fail(awg_port *port, awg_status status, const char *format, ...)
{
    va_list arguments;

    va_start(arguments, format);
    vsnprintf(port->error, sizeof port->error, format, arguments);
    va_end(arguments);
    return status;
}

/* Stream */

awg_status awg_stream_send(awg_stream *stream, const uint8_t *data, size_t size)
{
    return stream->operations->send(stream->context, data, size);
}

awg_status awg_stream_receive(awg_stream *stream, uint8_t *data, size_t size, double timeout, size_t *received)
{
    return stream->operations->receive(stream->context, data, size, timeout, received);
}

awg_status awg_stream_wait(awg_stream *stream, double seconds)
{
    return stream->operations->wait(stream->context, seconds);
}

double awg_stream_now(awg_stream *stream)
{
    return stream->operations->now(stream->context);
}

const char *awg_stream_error(awg_stream *stream)
{
    return stream->operations->error ? stream->operations->error(stream->context) : "";
}

void awg_stream_close(awg_stream *stream)
{
    if (stream)
        stream->operations->close(stream->context);
}

/* Frames */

uint16_t awg_crc16(const uint8_t *data, size_t size, uint16_t crc)
{
    size_t index;
    int bit;

    for (index = 0; index < size; index++) {
        crc ^= (uint16_t)(data[index] << 8);
        for (bit = 0; bit < 8; bit++)
            crc = crc & 0x8000u ? (uint16_t)(crc << 1 ^ 0x1021u) : (uint16_t)(crc << 1);
    }
    return crc;
}

static void put_word(uint8_t *bytes, uint32_t word)
{
    bytes[0] = (uint8_t)word;
    bytes[1] = (uint8_t)(word >> 8);
    bytes[2] = (uint8_t)(word >> 16);
    bytes[3] = (uint8_t)(word >> 24);
}

static uint32_t get_word(const uint8_t *bytes)
{
    return (uint32_t)bytes[0] | (uint32_t)bytes[1] << 8 | (uint32_t)bytes[2] << 16 | (uint32_t)bytes[3] << 24;
}

awg_status awg_frame_request(unsigned opcode, unsigned tag, unsigned length, uint32_t address,
                             const uint32_t *payload, uint8_t *frame, size_t capacity, size_t *size)
{
    unsigned limit = opcode == AWG_OPCODE_TRACE ? AWG_FRAME_MAX_RECORDS : AWG_FRAME_MAX_WORDS;
    unsigned words = opcode == AWG_OPCODE_WRITE ? length : 0u;
    size_t total = 7u + 4u * words + AWG_FRAME_CRC;
    uint16_t crc;
    unsigned index;

    if (opcode < AWG_OPCODE_WRITE || opcode > AWG_OPCODE_WINDOW || length < 1u || length > limit
        || address > ADDRESS_MASK || tag > 0xFFu || (words && !payload) || capacity < total)
        return AWG_ERROR_FRAME;

    frame[0] = AWG_FRAME_SYNC;
    frame[1] = (uint8_t)opcode;
    frame[2] = (uint8_t)tag;
    frame[3] = (uint8_t)length;
    frame[4] = (uint8_t)address;
    frame[5] = (uint8_t)(address >> 8);
    frame[6] = (uint8_t)(address >> 16);
    for (index = 0; index < words; index++)
        put_word(frame + 7u + 4u * index, payload[index]);
    crc = awg_crc16(frame + 1, total - 1u - AWG_FRAME_CRC, 0xFFFFu);
    frame[total - 2u] = (uint8_t)crc;
    frame[total - 1u] = (uint8_t)(crc >> 8);
    *size = total;
    return AWG_OK;
}

/* Words that follow a response header with this opcode and length byte */
static unsigned payload_words(unsigned opcode, unsigned length_byte)
{
    if ((opcode == AWG_OPCODE_READ || opcode == AWG_OPCODE_WINDOW) && length_byte == 0u)
        return AWG_FRAME_MAX_WORDS;
    return length_byte;
}

awg_status awg_frame_response_size(const uint8_t *header, size_t *size)
{
    unsigned opcode = header[1] & ~AWG_FRAME_RESPONSE_FLAG & 0xFFu;

    if (header[0] != AWG_FRAME_SYNC || !(header[1] & AWG_FRAME_RESPONSE_FLAG) || opcode < AWG_OPCODE_WRITE
        || opcode > AWG_OPCODE_WINDOW)
        return AWG_ERROR_FRAME;
    *size = AWG_FRAME_HEADER + 4u * payload_words(opcode, header[4]) + AWG_FRAME_CRC;
    return AWG_OK;
}

awg_status awg_frame_response_decode(const uint8_t *frame, size_t size, awg_response *response)
{
    size_t expected;
    unsigned index;

    if (size < AWG_FRAME_HEADER + AWG_FRAME_CRC || awg_frame_response_size(frame, &expected) != AWG_OK
        || size != expected)
        return AWG_ERROR_FRAME;
    if (awg_crc16(frame + 1, size - 1u - AWG_FRAME_CRC, 0xFFFFu)
        != (uint16_t)(frame[size - 2u] | frame[size - 1u] << 8))
        return AWG_ERROR_FRAME;
    response->opcode = frame[1] & 0x7Fu;
    response->tag = frame[2];
    response->status = frame[3];
    response->count = payload_words(response->opcode, frame[4]);
    for (index = 0; index < response->count; index++)
        response->words[index] = get_word(frame + AWG_FRAME_HEADER + 4u * index);
    return AWG_OK;
}

awg_status awg_frame_response_encode(unsigned opcode, unsigned tag, unsigned status, const uint32_t *words,
                                     unsigned count, uint8_t *frame, size_t capacity, size_t *size)
{
    size_t total = AWG_FRAME_HEADER + 4u * (size_t)count + AWG_FRAME_CRC;
    uint16_t crc;
    unsigned index;

    if (count > AWG_FRAME_MAX_WORDS || capacity < total || tag > 0xFFu || status > 0xFFu)
        return AWG_ERROR_FRAME;
    frame[0] = AWG_FRAME_SYNC;
    frame[1] = (uint8_t)(AWG_FRAME_RESPONSE_FLAG | opcode);
    frame[2] = (uint8_t)tag;
    frame[3] = (uint8_t)status;
    frame[4] = (uint8_t)count;
    for (index = 0; index < count; index++)
        put_word(frame + AWG_FRAME_HEADER + 4u * index, words[index]);
    crc = awg_crc16(frame + 1, total - 1u - AWG_FRAME_CRC, 0xFFFFu);
    frame[total - 2u] = (uint8_t)crc;
    frame[total - 1u] = (uint8_t)(crc >> 8);
    *size = total;
    return AWG_OK;
}

/* Port */

awg_status awg_port_create(awg_stream *stream, awg_port **port)
{
    awg_port *made;

    *port = NULL;
    if (!stream)
        return AWG_ERROR_ARGUMENT;
    made = calloc(1, sizeof *made);
    if (!made)
        return AWG_ERROR_MEMORY;
    made->stream = stream;
    made->timeout = AWG_RESPONSE_TIMEOUT;
    made->attempts = AWG_ATTEMPTS;
    *port = made;
    return AWG_OK;
}

void awg_port_destroy(awg_port *port)
{
    free(port);
}

const char *awg_port_last_error(const awg_port *port)
{
    return port->error;
}

void awg_port_set_stream(awg_port *port, awg_stream *stream)
{
    port->stream = stream;
    port->pending_size = 0;
}

awg_stream *awg_port_stream(awg_port *port)
{
    return port->stream;
}

void awg_port_set_timeout(awg_port *port, double seconds)
{
    port->timeout = seconds > 0 ? seconds : AWG_RESPONSE_TIMEOUT;
}

void awg_port_set_attempts(awg_port *port, unsigned attempts)
{
    port->attempts = attempts ? attempts : AWG_ATTEMPTS;
}

unsigned awg_port_attempts(const awg_port *port)
{
    return port->attempts;
}

void awg_port_counts_get(const awg_port *port, awg_port_counts *counts)
{
    *counts = port->counts;
}

static awg_status stream_failure(awg_port *port, awg_status status, const char *step)
{
    return fail(port, status, "%s: %s (%s)", step, awg_status_text(status), awg_stream_error(port->stream));
}

/* Take exactly count bytes, or fewer when the time-out passes */
static awg_status take(awg_port *port, uint8_t *data, size_t count, size_t *taken)
{
    size_t from_pending = port->pending_size < count ? port->pending_size : count;
    size_t received = 0;
    awg_status status = AWG_OK;

    memcpy(data, port->pending, from_pending);
    memmove(port->pending, port->pending + from_pending, port->pending_size - from_pending);
    port->pending_size -= from_pending;
    if (from_pending < count)
        status = awg_stream_receive(port->stream, data + from_pending, count - from_pending, port->timeout, &received);
    *taken = from_pending + received;
    return status;
}

/* Put bytes back in front of the pending bytes */
static void unread(awg_port *port, const uint8_t *data, size_t count)
{
    if (count + port->pending_size > PENDING_SIZE)
        count = PENDING_SIZE - port->pending_size;
    memmove(port->pending + count, port->pending, port->pending_size);
    memcpy(port->pending, data, count);
    port->pending_size += count;
}

/* Hunt for the response to tag; AWG_ERROR_TIMEOUT when none comes in time */
static awg_status receive_response(awg_port *port, unsigned tag, unsigned opcode, awg_response *response)
{
    uint8_t frame[AWG_FRAME_MAX_SIZE];
    size_t taken, size;
    awg_status status;

    for (;;) {
        if ((status = take(port, frame, 1, &taken)) != AWG_OK)
            return status;
        if (!taken)
            return AWG_ERROR_TIMEOUT;
        if (frame[0] != AWG_FRAME_SYNC)
            continue;

        /* Read the header, and hunt again after the sync byte if it is wrong */
        if ((status = take(port, frame + 1, AWG_FRAME_HEADER - 1u, &taken)) != AWG_OK)
            return status;
        if (taken < AWG_FRAME_HEADER - 1u) {
            unread(port, frame + 1, taken);
            return AWG_ERROR_TIMEOUT;
        }
        if (awg_frame_response_size(frame, &size) != AWG_OK) {
            unread(port, frame + 1, AWG_FRAME_HEADER - 1u);
            continue;
        }

        if ((status = take(port, frame + AWG_FRAME_HEADER, size - AWG_FRAME_HEADER, &taken)) != AWG_OK)
            return status;
        if (taken < size - AWG_FRAME_HEADER) {
            unread(port, frame + 1, AWG_FRAME_HEADER - 1u + taken);
            return AWG_ERROR_TIMEOUT;
        }
        if (awg_frame_response_decode(frame, size, response) != AWG_OK) {
            port->counts.responses_dropped++;
            unread(port, frame + 1, size - 1u);
            continue;
        }
        if (response->tag != tag || response->opcode != opcode) {
            port->counts.responses_dropped++;
            continue;
        }
        return AWG_OK;
    }
}

awg_status awg_port_exchange(awg_port *port, unsigned opcode, unsigned length, uint32_t address,
                             const uint32_t *payload, unsigned attempts, awg_response *response)
{
    uint8_t frame[AWG_FRAME_MAX_SIZE];
    size_t size;
    awg_status status;
    unsigned attempt;

    if (!attempts)
        attempts = port->attempts;
    for (attempt = 0; attempt < attempts; attempt++) {
        port->tag = (uint8_t)(port->tag + 1u);
        if (awg_frame_request(opcode, port->tag, length, address, payload, frame, sizeof frame, &size) != AWG_OK)
            return fail(port, AWG_ERROR_FRAME, "cannot build a frame of opcode %u, length %u at 0x%06x", opcode,
                        length, (unsigned)address);
        if ((status = awg_stream_send(port->stream, frame, size)) != AWG_OK)
            return stream_failure(port, status, "send");
        port->counts.frames_sent++;
        if (attempt)
            port->counts.frames_resent++;
        status = receive_response(port, port->tag, opcode, response);
        if (status == AWG_OK)
            return AWG_OK;
        if (status != AWG_ERROR_TIMEOUT)
            return stream_failure(port, status, "receive");
    }
    return fail(port, AWG_ERROR_LINK, "no response to opcode %u at 0x%06x after %u attempt(s)", opcode,
                (unsigned)address, attempts);
}

static awg_status read_burst(awg_port *port, unsigned opcode, uint32_t address, size_t count, uint32_t *words)
{
    awg_response response;
    bool failed = false;
    size_t offset;
    awg_status status;

    for (offset = 0; offset < count; offset += AWG_FRAME_MAX_WORDS) {
        unsigned length = (unsigned)(count - offset < AWG_FRAME_MAX_WORDS ? count - offset : AWG_FRAME_MAX_WORDS);

        status = awg_port_exchange(port, opcode, length, (uint32_t)(address + offset) & ADDRESS_MASK, NULL, 0,
                                   &response);
        if (status != AWG_OK)
            return status;
        if (response.count != length)
            return fail(port, AWG_ERROR_FRAME, "read of %u words answered with %u", length, response.count);
        memcpy(words + offset, response.words, length * sizeof *words);
        failed |= response.status != 0u;
    }
    if (failed)
        return fail(port, AWG_ERROR_REFUSED, "read of %zu word(s) at 0x%06x got the error response", count,
                    (unsigned)address);
    return AWG_OK;
}

awg_status awg_port_read(awg_port *port, uint32_t address, size_t count, uint32_t *words)
{
    return read_burst(port, AWG_OPCODE_READ, address, count, words);
}

awg_status awg_port_read_window(awg_port *port, unsigned word, size_t count, uint32_t *words)
{
    return read_burst(port, AWG_OPCODE_WINDOW, word, count, words);
}

static awg_status write_burst(awg_port *port, uint32_t address, const uint32_t *words, size_t count,
                              unsigned attempts, bool *repeated)
{
    awg_response response;
    bool failed = false;
    size_t offset;
    uint64_t resent = port->counts.frames_resent;
    awg_status status;

    for (offset = 0; offset < count; offset += AWG_FRAME_MAX_WORDS) {
        unsigned length = (unsigned)(count - offset < AWG_FRAME_MAX_WORDS ? count - offset : AWG_FRAME_MAX_WORDS);

        status = awg_port_exchange(port, AWG_OPCODE_WRITE, length, (uint32_t)(address + offset) & ADDRESS_MASK,
                                   words + offset, attempts, &response);
        if (status != AWG_OK)
            return status;
        failed |= response.status != 0u;
    }
    if (repeated)
        *repeated = port->counts.frames_resent != resent;
    if (failed)
        return fail(port, AWG_ERROR_REFUSED, "write of %zu word(s) at 0x%06x got the error response", count,
                    (unsigned)address);
    return AWG_OK;
}

awg_status awg_port_write(awg_port *port, uint32_t address, const uint32_t *words, size_t count)
{
    return write_burst(port, address, words, count, 0, NULL);
}

awg_status awg_port_write_once(awg_port *port, uint32_t address, uint32_t value)
{
    return write_burst(port, address, &value, 1, 1, NULL);
}

awg_status awg_port_read_trace(awg_port *port, unsigned count, uint32_t *records, size_t *received)
{
    awg_response response;
    awg_status status;

    /* Send a trace read once, because the records of a lost response have left the upload FIFO */
    *received = 0;
    if (count > AWG_FRAME_MAX_RECORDS)
        count = AWG_FRAME_MAX_RECORDS;
    if (count < 1u)
        return AWG_ERROR_ARGUMENT;
    status = awg_port_exchange(port, AWG_OPCODE_TRACE, count, 0, NULL, 1, &response);
    if (status != AWG_OK)
        return status;
    if (response.count > count)
        return fail(port, AWG_ERROR_FRAME, "trace read of %u records answered with %u", count, response.count);
    memcpy(records, response.words, response.count * sizeof *records);
    *received = response.count;
    return AWG_OK;
}

awg_status awg_port_flush(awg_port *port, double quiet, size_t *dropped)
{
    uint8_t buffer[4096];
    size_t total = port->pending_size, received;
    awg_status status;

    port->pending_size = 0;
    for (;;) {
        status = awg_stream_receive(port->stream, buffer, sizeof buffer, quiet > 0 ? quiet : 0.001, &received);
        if (status != AWG_OK)
            return stream_failure(port, status, "flush");
        if (!received)
            break;
        total += received;
    }
    if (dropped)
        *dropped = total;
    return AWG_OK;
}

/* Register access interface */

static awg_status access_read(void *context, uint32_t address, uint32_t *value)
{
    return awg_port_read((awg_port *)context, address, 1, value);
}

static awg_status access_write(void *context, uint32_t address, uint32_t value)
{
    bool repeated = false;
    awg_status status = write_burst((awg_port *)context, address, &value, 1, 0, &repeated);

    return status == AWG_OK && repeated ? AWG_REPEATED : status;
}

awg_access awg_port_access(awg_port *port)
{
    awg_access access;

    access.read = access_read;
    access.write = access_write;
    access.context = port;
    return access;
}

awg_status awg_host_counts_read(awg_port *port, awg_host_counts *counts)
{
    uint32_t host, timeouts;
    awg_status status;

    if ((status = awg_port_read(port, AWG_HOST_STATUS, 1, &host)) != AWG_OK)
        return status;
    if ((status = awg_port_read(port, AWG_HOST_TIMEOUTS, 1, &timeouts)) != AWG_OK)
        return status;
    counts->dropped_frames = (host & AWG_HOST_STATUS_DROPPED_FRAMES_MASK) >> AWG_HOST_STATUS_DROPPED_FRAMES_SHIFT;
    counts->clock_losses = (host & AWG_HOST_STATUS_CLOCK_LOSSES_MASK) >> AWG_HOST_STATUS_CLOCK_LOSSES_SHIFT;
    counts->access_timeouts = (timeouts & AWG_HOST_TIMEOUTS_COUNT_MASK) >> AWG_HOST_TIMEOUTS_COUNT_SHIFT;
    return AWG_OK;
}
