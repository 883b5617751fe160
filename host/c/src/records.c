/* Trace records and the event list */

#include <inttypes.h>
#include <stdio.h>
#include <string.h>

#include "holm_awg_proto.h"

void awg_record_decode(uint32_t word, awg_record *record)
{
    memset(record, 0, sizeof *record);
    record->channel = word >> 29 & 0x3u;
    if (word >> 31) {
        record->extension = true;
        record->upper = word & 0x1FFFFFFFu;
        return;
    }
    record->code = word >> 26 & 0x7u;
    record->entry = word >> 17 & 0x1FFu;
    record->offset = word >> 15 & 0x3u;
    record->ecc = word >> 13 & 0x3u;
    record->condition = word >> 12 & 0x1u;
    record->low = word & 0xFFFu;
}

void awg_decoder_init(awg_decoder *decoder, int64_t origin)
{
    memset(decoder, 0, sizeof *decoder);
    decoder->origin = origin;
}

void awg_decoder_ring_reset(awg_decoder *decoder)
{
    memset(decoder->dated, 0, sizeof decoder->dated);
    memset(decoder->upper, 0, sizeof decoder->upper);
}

bool awg_decoder_feed(awg_decoder *decoder, uint32_t word, awg_event *event)
{
    const int64_t half = (int64_t)1 << (AWG_TIMESTAMP_BITS - 1u);
    awg_record record;
    int64_t timestamp;

    awg_record_decode(word, &record);
    if (record.extension) {
        decoder->upper[record.channel] = record.upper;
        decoder->dated[record.channel] = true;
        decoder->extensions++;
        return false;
    }
    if (!decoder->dated[record.channel]) {
        decoder->undated++;
        return false;
    }
    timestamp = (int64_t)decoder->upper[record.channel] << AWG_TIMESTAMP_LOW_BITS | record.low;

    /* Step the epoch when the 41-bit count wraps from its upper half to its lower */
    if (decoder->has_last && decoder->last >= half && half > timestamp)
        decoder->epoch += (int64_t)1 << AWG_TIMESTAMP_BITS;
    decoder->last = timestamp;
    decoder->has_last = true;

    event->cycle = decoder->origin + decoder->epoch + timestamp;
    event->channel = record.channel;
    event->code = record.code;
    event->entry = record.entry;
    event->offset = record.offset;
    event->ecc = record.ecc;
    event->condition = record.condition;
    return true;
}

int awg_event_line(const awg_event *event, char *text, size_t size)
{
    return snprintf(text, size, "%" PRId64 " %u %u %u %u %u %u", event->cycle, event->channel, event->code,
                    event->entry, event->offset, event->ecc, event->condition);
}

awg_status awg_events_write(const char *path, const awg_event *events, size_t count)
{
    FILE *out = fopen(path, "w");
    char line[128];
    size_t index;
    int closed;

    if (!out)
        return AWG_ERROR_IO;
    for (index = 0; index < count; index++) {
        awg_event_line(&events[index], line, sizeof line);
        fprintf(out, "%s\n", line);
    }
    closed = ferror(out) | fclose(out);
    return closed ? AWG_ERROR_IO : AWG_OK;
}

awg_status awg_window_write_file(const char *path, const int16_t *samples, const uint8_t *markers, size_t count)
{
    FILE *out = fopen(path, "w");
    size_t first, lane;
    int closed;

    if (!out)
        return AWG_ERROR_IO;
    for (first = 0; first < count; first += AWG_WINDOW_ENTRY_SAMPLES) {
        unsigned flags = 0;

        for (lane = 0; lane < AWG_WINDOW_ENTRY_SAMPLES && first + lane < count; lane++) {
            fprintf(out, "%s%d", lane ? " " : "", samples[first + lane]);
            flags |= (unsigned)(markers[first + lane] & 1u) << lane;
        }
        fprintf(out, " %02x\n", flags);
    }
    closed = ferror(out) | fclose(out);
    return closed ? AWG_ERROR_IO : AWG_OK;
}

void awg_trace_status_decode(uint32_t value, awg_trace_status *status)
{
    status->read_pointer = (value & AWG_TRACE_STATUS_READ_POINTER_MASK) >> AWG_TRACE_STATUS_READ_POINTER_SHIFT;
    status->training_failed = value & AWG_TRACE_STATUS_TRAINING_FAILED_MASK;
    status->read_timeout = value & AWG_TRACE_STATUS_READ_TIMEOUT_MASK;
    status->ring_reset = value & AWG_TRACE_STATUS_RING_RESET_MASK;
}

void awg_capture_decode(uint32_t value, awg_capture *capture)
{
    capture->setting = (value & AWG_HRAM_CAPTURE_SETTING_MASK) >> AWG_HRAM_CAPTURE_SETTING_SHIFT;
    capture->first_setting = (value & AWG_HRAM_CAPTURE_FIRST_SETTING_MASK) >> AWG_HRAM_CAPTURE_FIRST_SETTING_SHIFT;
    capture->last_setting = (value & AWG_HRAM_CAPTURE_LAST_SETTING_MASK) >> AWG_HRAM_CAPTURE_LAST_SETTING_SHIFT;
    capture->no_edge = value & AWG_HRAM_CAPTURE_NO_EDGE_MASK;
    capture->held = value & AWG_HRAM_CAPTURE_HELD_MASK;
    capture->trainings = (value & AWG_HRAM_CAPTURE_TRAININGS_MASK) >> AWG_HRAM_CAPTURE_TRAININGS_SHIFT;
    capture->done = value & AWG_HRAM_CAPTURE_DONE_MASK;
    capture->failed = value & AWG_HRAM_CAPTURE_FAILED_MASK;
}

bool awg_training_ended(const awg_capture *capture)
{
    return (capture->done || capture->failed) && !capture->held;
}
