/* Subsystem layer */

#include <stdarg.h>
#include <stdio.h>
#include <string.h>

#include "holm_awg.h"

#define WAVE_WORDS AWG_CHANNEL_WAVE_LENGTH
#define TABLE_DEPTH AWG_CHANNEL_TABLE_LENGTH

static const char *const status_texts[] = {
    "success",
    "write made, possibly twice",
    "argument outside its range",
    "error response to a register access",
    "condition not reached within the poll limit",
    "no valid response from the host port",
    "bridge unplugged",
    "command refused by the channel",
    "COMMIT failed",
    "HyperRAM read capture training failed",
    "trace ring procedure stopped",
    "malformed frame",
    "out of memory",
    "file, pipe or process error",
    "simulation error",
    "USB bridge error",
    "not supported by this back end",
    "not allowed in the current state",
};

static const char *const commit_reasons[] = {
    "passed",
    "entry 0 is not valid",
    "length below 64 or above 16,384 samples",
    "segment does not end inside the waveform memory",
    "successor or jump target not below the table depth",
    "successor or jump target names an entry that is not valid",
    "non-zero reserved field, or mode_0 or mode_1 of 3",
    "entry 0 has an uncorrectable error",
};

const char *awg_status_text(awg_status status)
{
    int index = status >= 0 ? (int)status : 1 - (int)status;

    if (index < 0 || index >= (int)(sizeof status_texts / sizeof status_texts[0]))
        return "unknown status";
    return status_texts[index];
}

const char *awg_commit_reason_text(unsigned reason)
{
    return reason < 8u ? commit_reasons[reason] : "unknown reason";
}

static awg_status fail(awg_handle *awg, awg_status status, const char *format, ...)
{
    va_list arguments;

    va_start(arguments, format);
    vsnprintf(awg->error, sizeof awg->error, format, arguments);
    va_end(arguments);
    return status;
}

const char *awg_last_error(const awg_handle *awg)
{
    return awg->error;
}

awg_status awg_init(awg_handle *awg, const awg_access *access)
{
    if (!awg)
        return AWG_ERROR_ARGUMENT;
    memset(awg, 0, sizeof *awg);
    if (!access || !access->read || !access->write)
        return fail(awg, AWG_ERROR_ARGUMENT, "the register access needs a read and a write function");
    awg->access = *access;
    awg->commit_polls = AWG_COMMIT_POLLS;
    awg->window_polls = AWG_WINDOW_POLLS;
    return AWG_OK;
}

void awg_set_poll_limits(awg_handle *awg, unsigned commit_polls, unsigned window_polls)
{
    awg->commit_polls = commit_polls ? commit_polls : AWG_COMMIT_POLLS;
    awg->window_polls = window_polls ? window_polls : AWG_WINDOW_POLLS;
}

/* Registers */

awg_status awg_register_read(awg_handle *awg, uint32_t address, uint32_t *value)
{
    awg_status status = awg->access.read(awg->access.context, address, value);

    if (status == AWG_ERROR_REFUSED)
        return fail(awg, status, "read of 0x%06x got the error response", (unsigned)address);
    if (AWG_FAILED(status))
        return fail(awg, status, "read of 0x%06x: %s", (unsigned)address, awg_status_text(status));
    return AWG_OK;
}

/* Return AWG_REPEATED as it comes, for COMMIT and the RUN commands */
static awg_status write_register(awg_handle *awg, uint32_t address, uint32_t value)
{
    awg_status status = awg->access.write(awg->access.context, address, value);

    if (status == AWG_ERROR_REFUSED)
        return fail(awg, status, "write of 0x%08x to 0x%06x got the error response", (unsigned)value,
                    (unsigned)address);
    if (AWG_FAILED(status))
        return fail(awg, status, "write of 0x%08x to 0x%06x: %s", (unsigned)value, (unsigned)address,
                    awg_status_text(status));
    return status;
}

awg_status awg_register_write(awg_handle *awg, uint32_t address, uint32_t value)
{
    awg_status status = write_register(awg, address, value);

    return AWG_FAILED(status) ? status : AWG_OK;
}

awg_status awg_check_id(awg_handle *awg)
{
    uint32_t id, config;
    awg_status status;

    if ((status = awg_register_read(awg, AWG_ID, &id)) != AWG_OK)
        return status;
    if ((status = awg_register_read(awg, AWG_CONFIG, &config)) != AWG_OK)
        return status;
    if (id != AWG_ID_RESET || config != AWG_CONFIG_RESET)
        return fail(awg, AWG_ERROR_STATE, "ID 0x%08x and CONFIG 0x%08x, this library is built for 0x%08x and 0x%08x",
                    (unsigned)id, (unsigned)config, (unsigned)AWG_ID_RESET, (unsigned)AWG_CONFIG_RESET);
    return AWG_OK;
}

awg_status awg_cycle_read(awg_handle *awg, uint64_t *cycle)
{
    uint32_t low, high;
    awg_status status;

    /* Read CYCLE_LOW first, which latches the upper half */
    if ((status = awg_register_read(awg, AWG_CYCLE_LOW, &low)) != AWG_OK)
        return status;
    if ((status = awg_register_read(awg, AWG_CYCLE_HIGH, &high)) != AWG_OK)
        return status;
    *cycle = (uint64_t)high << 32 | low;
    return AWG_OK;
}

static awg_status check_channel(awg_handle *awg, unsigned channel)
{
    if (channel >= AWG_CHANNEL_COUNT)
        return fail(awg, AWG_ERROR_ARGUMENT, "channel %u outside 0 to %u", channel, AWG_CHANNEL_COUNT - 1u);
    return AWG_OK;
}

static awg_status check_mask(awg_handle *awg, unsigned channels)
{
    if (channels >> AWG_CHANNEL_COUNT)
        return fail(awg, AWG_ERROR_ARGUMENT, "channel mask 0x%x names channels above %u", channels,
                    AWG_CHANNEL_COUNT - 1u);
    return AWG_OK;
}

/* Sequence table entries */

awg_entry awg_entry_make(uint32_t start_word, uint32_t length, uint32_t passes, uint32_t successor)
{
    awg_entry entry;

    memset(&entry, 0, sizeof entry);
    entry.start_word = start_word;
    entry.length = length;
    entry.passes = passes;
    entry.successor = successor;
    entry.valid = 1;
    return entry;
}

/* Reserved bits are those that no field of the entry uses */
#define RESERVED_MASK ~(AWG_CHANNEL_TABLE_VALID_MASK | AWG_CHANNEL_TABLE_MODE_0_MASK | AWG_CHANNEL_TABLE_MODE_1_MASK \
                        | AWG_CHANNEL_TABLE_START_WORD_MASK | AWG_CHANNEL_TABLE_LENGTH_MINUS_ONE_MASK             \
                        | AWG_CHANNEL_TABLE_PASSES_MASK | AWG_CHANNEL_TABLE_SUCCESSOR_MASK                       \
                        | AWG_CHANNEL_TABLE_JUMP_TARGET_MASK)

static unsigned lowest_bit(uint64_t mask)
{
    unsigned shift = 0;

    while (shift < 63u && !(mask >> shift & 1u))
        shift++;
    return shift;
}

static bool place(uint64_t *payload, uint64_t value, unsigned shift, uint64_t mask)
{
    if ((value << shift) & ~mask || value > (mask >> shift))
        return false;
    *payload |= value << shift;
    return true;
}

awg_status awg_entry_pack(const awg_entry *entry, uint64_t *payload)
{
    uint64_t packed = 0;

    *payload = 0;
    if (entry->length < 1u)
        return AWG_ERROR_ARGUMENT;
    if (!place(&packed, entry->valid, AWG_CHANNEL_TABLE_VALID_SHIFT, AWG_CHANNEL_TABLE_VALID_MASK)
        || !place(&packed, entry->mode_0, AWG_CHANNEL_TABLE_MODE_0_SHIFT, AWG_CHANNEL_TABLE_MODE_0_MASK)
        || !place(&packed, entry->mode_1, AWG_CHANNEL_TABLE_MODE_1_SHIFT, AWG_CHANNEL_TABLE_MODE_1_MASK)
        || !place(&packed, entry->start_word, AWG_CHANNEL_TABLE_START_WORD_SHIFT, AWG_CHANNEL_TABLE_START_WORD_MASK)
        || !place(&packed, entry->length - 1u, AWG_CHANNEL_TABLE_LENGTH_MINUS_ONE_SHIFT,
                  AWG_CHANNEL_TABLE_LENGTH_MINUS_ONE_MASK)
        || !place(&packed, entry->passes, AWG_CHANNEL_TABLE_PASSES_SHIFT, AWG_CHANNEL_TABLE_PASSES_MASK)
        || !place(&packed, entry->successor, AWG_CHANNEL_TABLE_SUCCESSOR_SHIFT, AWG_CHANNEL_TABLE_SUCCESSOR_MASK)
        || !place(&packed, entry->jump_target, AWG_CHANNEL_TABLE_JUMP_TARGET_SHIFT,
                  AWG_CHANNEL_TABLE_JUMP_TARGET_MASK)
        || !place(&packed, entry->reserved, lowest_bit(RESERVED_MASK), RESERVED_MASK))
        return AWG_ERROR_ARGUMENT;
    *payload = packed;
    return AWG_OK;
}

static uint32_t take(uint64_t payload, unsigned shift, uint64_t mask)
{
    return (uint32_t)((payload & mask) >> shift);
}

void awg_entry_unpack(uint64_t payload, awg_entry *entry)
{
    entry->valid = take(payload, AWG_CHANNEL_TABLE_VALID_SHIFT, AWG_CHANNEL_TABLE_VALID_MASK);
    entry->mode_0 = take(payload, AWG_CHANNEL_TABLE_MODE_0_SHIFT, AWG_CHANNEL_TABLE_MODE_0_MASK);
    entry->mode_1 = take(payload, AWG_CHANNEL_TABLE_MODE_1_SHIFT, AWG_CHANNEL_TABLE_MODE_1_MASK);
    entry->start_word = take(payload, AWG_CHANNEL_TABLE_START_WORD_SHIFT, AWG_CHANNEL_TABLE_START_WORD_MASK);
    entry->length = take(payload, AWG_CHANNEL_TABLE_LENGTH_MINUS_ONE_SHIFT,
                         AWG_CHANNEL_TABLE_LENGTH_MINUS_ONE_MASK) + 1u;
    entry->passes = take(payload, AWG_CHANNEL_TABLE_PASSES_SHIFT, AWG_CHANNEL_TABLE_PASSES_MASK);
    entry->successor = take(payload, AWG_CHANNEL_TABLE_SUCCESSOR_SHIFT, AWG_CHANNEL_TABLE_SUCCESSOR_MASK);
    entry->jump_target = take(payload, AWG_CHANNEL_TABLE_JUMP_TARGET_SHIFT, AWG_CHANNEL_TABLE_JUMP_TARGET_MASK);
    entry->reserved = take(payload, lowest_bit(RESERVED_MASK), RESERVED_MASK);
}

/* Waveform words */

size_t awg_waveform_words(size_t samples)
{
    return (samples + AWG_WORD_SAMPLES - 1u) / AWG_WORD_SAMPLES;
}

void awg_waveform_pack(const int16_t *samples, size_t count, uint64_t *payloads)
{
    static const unsigned shifts[AWG_WORD_SAMPLES] = {
        AWG_CHANNEL_WAVE_SAMPLE_0_SHIFT, AWG_CHANNEL_WAVE_SAMPLE_1_SHIFT,
        AWG_CHANNEL_WAVE_SAMPLE_2_SHIFT, AWG_CHANNEL_WAVE_SAMPLE_3_SHIFT,
    };
    size_t word, lane;

    for (word = 0; word < awg_waveform_words(count); word++) {
        uint64_t payload = 0;

        for (lane = 0; lane < AWG_WORD_SAMPLES && word * AWG_WORD_SAMPLES + lane < count; lane++)
            payload |= (uint64_t)(uint16_t)samples[word * AWG_WORD_SAMPLES + lane] << shifts[lane];
        payloads[word] = payload;
    }
}

/* Write one 64-bit payload as its low and then its high register, which encodes and writes it */
static awg_status write_pair(awg_handle *awg, uint32_t address, uint64_t payload)
{
    awg_status status = awg_register_write(awg, address, (uint32_t)payload);
    if (status == AWG_OK)
        status = awg_register_write(awg, address + 1u, (uint32_t)(payload >> 32));
    return status;
}

awg_status awg_waveform_write_payloads(awg_handle *awg, unsigned channel, unsigned start_word,
                                       const uint64_t *payloads, size_t count)
{
    uint32_t address;
    awg_status status;
    size_t word;

    if ((status = check_channel(awg, channel)) != AWG_OK)
        return status;
    if (start_word > WAVE_WORDS || count > WAVE_WORDS - start_word)
        return fail(awg, AWG_ERROR_ARGUMENT, "%zu words from word %u leave the waveform memory", count, start_word);
    address = AWG_CHANNEL_BASE(channel) + AWG_CHANNEL_WAVE + AWG_CHANNEL_WAVE_STRIDE * start_word;
    for (word = 0; word < count; word++)
        if ((status = write_pair(awg, address + AWG_CHANNEL_WAVE_STRIDE * (uint32_t)word, payloads[word])) != AWG_OK)
            return status;
    return AWG_OK;
}

awg_status awg_waveform_write(awg_handle *awg, unsigned channel, unsigned start_word, const int16_t *samples,
                              size_t count)
{
    uint64_t payloads[64];
    awg_status status;
    size_t first;

    /* Pack and write 256 samples at a time, so that no buffer grows with the segment */
    for (first = 0; first < count; first += 64u * AWG_WORD_SAMPLES) {
        size_t chunk = count - first < 64u * AWG_WORD_SAMPLES ? count - first : 64u * AWG_WORD_SAMPLES;
        size_t words = awg_waveform_words(chunk);

        if (start_word + first / AWG_WORD_SAMPLES + words > WAVE_WORDS)
            return fail(awg, AWG_ERROR_ARGUMENT, "%zu samples from word %u leave the waveform memory", count,
                        start_word);
        awg_waveform_pack(samples + first, chunk, payloads);
        status = awg_waveform_write_payloads(awg, channel, start_word + (unsigned)(first / AWG_WORD_SAMPLES),
                                             payloads, words);
        if (status != AWG_OK)
            return status;
    }
    return AWG_OK;
}

awg_status awg_table_write_payloads(awg_handle *awg, unsigned channel, unsigned first, const uint64_t *payloads,
                                    size_t count)
{
    uint32_t address;
    awg_status status;
    size_t index;

    if ((status = check_channel(awg, channel)) != AWG_OK)
        return status;
    if (first > TABLE_DEPTH || count > TABLE_DEPTH - first)
        return fail(awg, AWG_ERROR_ARGUMENT, "%zu entries from entry %u leave the table of %u", count, first,
                    TABLE_DEPTH);
    address = AWG_CHANNEL_BASE(channel) + AWG_CHANNEL_TABLE + AWG_CHANNEL_TABLE_STRIDE * first;
    for (index = 0; index < count; index++)
        if ((status = write_pair(awg, address + AWG_CHANNEL_TABLE_STRIDE * (uint32_t)index, payloads[index])) != AWG_OK)
            return status;
    return AWG_OK;
}

awg_status awg_table_write(awg_handle *awg, unsigned channel, unsigned first, const awg_entry *entries,
                           size_t count)
{
    awg_status status;
    size_t index;

    for (index = 0; index < count; index++) {
        uint64_t payload;

        if (awg_entry_pack(&entries[index], &payload) != AWG_OK)
            return fail(awg, AWG_ERROR_ARGUMENT, "entry %zu has a field that does not fit", first + index);
        if ((status = awg_table_write_payloads(awg, channel, first + (unsigned)index, &payload, 1)) != AWG_OK)
            return status;
    }
    return AWG_OK;
}

/* Channel status */

void awg_channel_state_decode(uint32_t value, awg_channel_state *state)
{
    state->committing = value & AWG_CHANNEL_STATUS_COMMITTING_MASK;
    state->commit_passed = value & AWG_CHANNEL_STATUS_COMMIT_PASSED_MASK;
    state->armed = value & AWG_CHANNEL_STATUS_ARMED_MASK;
    state->playing = value & AWG_CHANNEL_STATUS_PLAYING_MASK;
    state->written_since_commit = value & AWG_CHANNEL_STATUS_WRITTEN_SINCE_COMMIT_MASK;
    state->refused = value & AWG_CHANNEL_STATUS_REFUSED_MASK;
    state->uncorrectable = value & AWG_CHANNEL_STATUS_UNCORRECTABLE_MASK;
    state->table_error = value & AWG_CHANNEL_STATUS_TABLE_ERROR_MASK;
    state->commit_failed = value & AWG_CHANNEL_STATUS_COMMIT_FAILED_MASK;
}

size_t awg_channel_state_describe(uint32_t value, char *text, size_t size)
{
    static const char *const names[] = {
        "committing", "commit_passed", "armed", "playing", "written_since_commit", "refused", "uncorrectable",
        "table_error", "commit_failed",
    };
    size_t used = 0;
    unsigned bit;

    if (size)
        text[0] = '\0';
    for (bit = 0; bit < sizeof names / sizeof names[0]; bit++) {
        int put;

        if (!(value >> bit & 1u))
            continue;
        put = snprintf(text + used, size > used ? size - used : 0, "%s%s", used ? " " : "", names[bit]);
        used += put > 0 ? (size_t)put : 0;
    }
    return used;
}

awg_status awg_channel_status(awg_handle *awg, unsigned channel, uint32_t *value, awg_channel_state *state)
{
    uint32_t word;
    awg_status status;

    if ((status = check_channel(awg, channel)) != AWG_OK)
        return status;
    if ((status = awg_register_read(awg, AWG_CHANNEL_BASE(channel) + AWG_CHANNEL_STATUS, &word)) != AWG_OK)
        return status;
    if (value)
        *value = word;
    if (state)
        awg_channel_state_decode(word, state);
    return AWG_OK;
}

awg_status awg_channel_status_clear(awg_handle *awg, unsigned channel, uint32_t bits)
{
    awg_status status = check_channel(awg, channel);

    if (status != AWG_OK)
        return status;
    if (bits & ~(uint32_t)AWG_STICKY_ALL)
        return fail(awg, AWG_ERROR_ARGUMENT, "STATUS_CLEAR bits 0x%x are not sticky bits", (unsigned)bits);
    return awg_register_write(awg, AWG_CHANNEL_BASE(channel) + AWG_CHANNEL_STATUS_CLEAR, bits);
}

awg_status awg_channel_counts_read(awg_handle *awg, unsigned channel, awg_channel_counts *counts)
{
    uint32_t base;
    awg_status status;

    if ((status = check_channel(awg, channel)) != AWG_OK)
        return status;
    base = AWG_CHANNEL_BASE(channel);
    if ((status = awg_register_read(awg, base + AWG_CHANNEL_CORRECTED_COUNT, &counts->corrected)) != AWG_OK)
        return status;
    if ((status = awg_register_read(awg, base + AWG_CHANNEL_UNCORRECTABLE_COUNT, &counts->uncorrectable)) != AWG_OK)
        return status;
    return awg_register_read(awg, base + AWG_CHANNEL_BOUNDARY_COUNT, &counts->boundaries);
}

/* COMMIT */

void awg_commit_result_decode(uint32_t value, awg_commit_result *result)
{
    result->reason = (value & AWG_CHANNEL_COMMIT_RESULT_REASON_MASK) >> AWG_CHANNEL_COMMIT_RESULT_REASON_SHIFT;
    result->entry = (value & AWG_CHANNEL_COMMIT_RESULT_ENTRY_MASK) >> AWG_CHANNEL_COMMIT_RESULT_ENTRY_SHIFT;
    result->passed = result->reason == 0u;
}

awg_status awg_commit(awg_handle *awg, unsigned channel, awg_commit_result *result)
{
    const uint32_t done = AWG_CHANNEL_STATUS_COMMIT_PASSED_MASK | AWG_CHANNEL_STATUS_COMMIT_FAILED_MASK;
    uint32_t base, value = 0, word;
    awg_status status;
    bool repeated;
    unsigned polls;

    if ((status = check_channel(awg, channel)) != AWG_OK)
        return status;
    base = AWG_CHANNEL_BASE(channel);
    if ((status = awg_channel_status_clear(awg, channel, AWG_STICKY_ALL)) != AWG_OK)
        return status;
    status = write_register(awg, base + AWG_CHANNEL_COMMAND, AWG_CHANNEL_COMMAND_COMMAND_COMMIT);
    if (AWG_FAILED(status))
        return status;

    /* A COMMIT sent again after a lost response is refused by the running one */
    repeated = status == AWG_REPEATED;
    for (polls = 0;; polls++) {
        if ((status = awg_register_read(awg, base + AWG_CHANNEL_STATUS, &value)) != AWG_OK)
            return status;
        if (value & AWG_CHANNEL_STATUS_REFUSED_MASK && repeated) {
            status = awg_channel_status_clear(awg, channel, AWG_CHANNEL_STATUS_CLEAR_REFUSED_MASK);
            if (status != AWG_OK)
                return status;
            repeated = false;
            continue;
        }
        if (value & AWG_CHANNEL_STATUS_REFUSED_MASK)
            return fail(awg, AWG_ERROR_COMMAND, "channel %u refused COMMIT (STATUS 0x%03x)", channel,
                        (unsigned)value);
        if (!(value & AWG_CHANNEL_STATUS_COMMITTING_MASK) && value & done)
            break;
        if (polls >= awg->commit_polls)
            return fail(awg, AWG_ERROR_TIMEOUT, "channel %u COMMIT not finished after %u STATUS reads (STATUS 0x%03x)",
                        channel, polls, (unsigned)value);
    }

    if ((status = awg_register_read(awg, base + AWG_CHANNEL_COMMIT_RESULT, &word)) != AWG_OK)
        return status;
    awg_commit_result_decode(word, result);
    if (!result->passed)
        return fail(awg, AWG_ERROR_COMMIT_FAILED, "channel %u COMMIT failed at entry %u: %s (reason %u)", channel,
                    result->entry, awg_commit_reason_text(result->reason), result->reason);
    return AWG_OK;
}

/* Playback */

static awg_status command(awg_handle *awg, unsigned channel, uint32_t value)
{
    awg_status status = check_channel(awg, channel);

    if (status != AWG_OK)
        return status;
    return awg_register_write(awg, AWG_CHANNEL_BASE(channel) + AWG_CHANNEL_COMMAND, value);
}

/* Pass AWG_REPEATED on, because a second RUN arms a channel that has already ended */
awg_status awg_run(awg_handle *awg, unsigned channel)
{
    awg_status status = check_channel(awg, channel);

    if (status != AWG_OK)
        return status;
    return write_register(awg, AWG_CHANNEL_BASE(channel) + AWG_CHANNEL_COMMAND, AWG_CHANNEL_COMMAND_COMMAND_RUN);
}

awg_status awg_stop(awg_handle *awg, unsigned channel)
{
    return command(awg, channel, AWG_CHANNEL_COMMAND_COMMAND_STOP);
}

awg_status awg_sync_run(awg_handle *awg, unsigned channels)
{
    awg_status status = check_mask(awg, channels);

    if (status != AWG_OK)
        return status;
    return write_register(awg, AWG_SYNC_RUN, channels << AWG_SYNC_RUN_CHANNELS_SHIFT);
}

awg_status awg_sync_stop(awg_handle *awg, unsigned channels)
{
    awg_status status = check_mask(awg, channels);

    if (status != AWG_OK)
        return status;
    return awg_register_write(awg, AWG_SYNC_STOP, channels << AWG_SYNC_STOP_CHANNELS_SHIFT);
}

awg_status awg_software_trigger(awg_handle *awg, unsigned condition_0, unsigned condition_1)
{
    awg_status status = check_mask(awg, condition_0 | condition_1);

    if (status != AWG_OK)
        return status;
    return awg_register_write(awg, AWG_SYNC_TRIGGER, condition_0 << AWG_SYNC_TRIGGER_CONDITION_0_SHIFT
                                                         | condition_1 << AWG_SYNC_TRIGGER_CONDITION_1_SHIFT);
}

awg_status awg_channel_enable(awg_handle *awg, unsigned channels, unsigned *running)
{
    uint32_t value;
    awg_status status = check_mask(awg, channels);

    if (status != AWG_OK)
        return status;
    if ((status = awg_register_write(awg, AWG_CHANNEL_ENABLE, channels << AWG_CHANNEL_ENABLE_CHANNELS_SHIFT)) != AWG_OK)
        return status;

    /* Read back, because a channel that is armed, playing or committing keeps its clock */
    if ((status = awg_register_read(awg, AWG_CHANNEL_ENABLE, &value)) != AWG_OK)
        return status;
    if (running)
        *running = (value & AWG_CHANNEL_ENABLE_CHANNELS_MASK) >> AWG_CHANNEL_ENABLE_CHANNELS_SHIFT;
    return AWG_OK;
}

/* Settings */

awg_status awg_trigger_set(awg_handle *awg, unsigned channel, unsigned condition, unsigned source,
                           unsigned holdoff)
{
    uint32_t offset = condition ? AWG_CHANNEL_TRIGGER_1 : AWG_CHANNEL_TRIGGER;
    awg_status status = check_channel(awg, channel);

    if (status != AWG_OK)
        return status;
    if (condition > 1u || source > (AWG_CHANNEL_TRIGGER_SOURCE_MASK >> AWG_CHANNEL_TRIGGER_SOURCE_SHIFT)
        || holdoff > (AWG_CHANNEL_TRIGGER_HOLDOFF_MASK >> AWG_CHANNEL_TRIGGER_HOLDOFF_SHIFT))
        return fail(awg, AWG_ERROR_ARGUMENT, "trigger condition %u, source %u or holdoff %u outside its field",
                    condition, source, holdoff);
    return awg_register_write(awg, AWG_CHANNEL_BASE(channel) + offset,
                              source << AWG_CHANNEL_TRIGGER_SOURCE_SHIFT | holdoff << AWG_CHANNEL_TRIGGER_HOLDOFF_SHIFT);
}

awg_status awg_pin_configure(awg_handle *awg, unsigned pin, unsigned edge, unsigned filter_length)
{
    if (pin >= AWG_PIN_CONFIG_LENGTH || edge > (AWG_PIN_CONFIG_EDGE_MASK >> AWG_PIN_CONFIG_EDGE_SHIFT)
        || filter_length > (AWG_PIN_CONFIG_FILTER_LENGTH_MASK >> AWG_PIN_CONFIG_FILTER_LENGTH_SHIFT))
        return fail(awg, AWG_ERROR_ARGUMENT, "pin %u, edge %u or filter length %u outside its field", pin, edge,
                    filter_length);
    return awg_register_write(awg, AWG_PIN_CONFIG + AWG_PIN_CONFIG_STRIDE * pin,
                              edge << AWG_PIN_CONFIG_EDGE_SHIFT | filter_length << AWG_PIN_CONFIG_FILTER_LENGTH_SHIFT);
}

awg_status awg_idle_set(awg_handle *awg, unsigned channel, int16_t sample)
{
    awg_status status = check_channel(awg, channel);

    if (status != AWG_OK)
        return status;
    return awg_register_write(awg, AWG_CHANNEL_BASE(channel) + AWG_CHANNEL_IDLE_VALUE,
                              (uint32_t)(uint16_t)sample << AWG_CHANNEL_IDLE_VALUE_SAMPLE_SHIFT);
}

awg_status awg_inject(awg_handle *awg, unsigned channel, int bit_a, int bit_b, bool wave, bool table)
{
    const int bits = (int)(AWG_CHANNEL_INJECT_BIT_A_MASK >> AWG_CHANNEL_INJECT_BIT_A_SHIFT);
    uint32_t value;
    awg_status status = check_channel(awg, channel);

    if (status != AWG_OK)
        return status;
    if (bit_a < 0 || bit_a > bits || bit_b > bits)
        return fail(awg, AWG_ERROR_ARGUMENT, "inject bits %d and %d outside 0 to %d", bit_a, bit_b, bits);
    value = (uint32_t)bit_a << AWG_CHANNEL_INJECT_BIT_A_SHIFT;
    if (bit_b >= 0)
        value |= (uint32_t)bit_b << AWG_CHANNEL_INJECT_BIT_B_SHIFT | AWG_CHANNEL_INJECT_BIT_B_ENABLE_MASK;
    if (wave)
        value |= AWG_CHANNEL_INJECT_ARM_WAVE_MASK;
    if (table)
        value |= AWG_CHANNEL_INJECT_ARM_TABLE_MASK;
    return awg_register_write(awg, AWG_CHANNEL_BASE(channel) + AWG_CHANNEL_INJECT, value);
}

/* Window capture */

awg_status awg_window_configure(awg_handle *awg, unsigned channel, bool start_on_event, unsigned depth)
{
    awg_status status = check_channel(awg, channel);

    if (status != AWG_OK)
        return status;
    if (depth > (AWG_WINDOW_CONTROL_DEPTH_MASK >> AWG_WINDOW_CONTROL_DEPTH_SHIFT))
        return fail(awg, AWG_ERROR_ARGUMENT, "pre-trigger depth %u above 2,047", depth);
    return awg_register_write(awg, AWG_WINDOW_CONTROL, channel << AWG_WINDOW_CONTROL_CHANNEL_SHIFT
                                                           | (uint32_t)start_on_event << AWG_WINDOW_CONTROL_START_ON_EVENT_SHIFT
                                                           | depth << AWG_WINDOW_CONTROL_DEPTH_SHIFT);
}

awg_status awg_window_arm(awg_handle *awg)
{
    return awg_register_write(awg, AWG_WINDOW_COMMAND, AWG_WINDOW_COMMAND_COMMAND_ARM);
}

awg_status awg_window_start(awg_handle *awg)
{
    return awg_register_write(awg, AWG_WINDOW_COMMAND, AWG_WINDOW_COMMAND_COMMAND_START);
}

awg_status awg_window_wait_done(awg_handle *awg, uint32_t *status_value)
{
    uint32_t value = 0;
    awg_status status;
    unsigned polls;

    for (polls = 0;; polls++) {
        if ((status = awg_register_read(awg, AWG_WINDOW_STATUS, &value)) != AWG_OK)
            return status;
        if (value & AWG_WINDOW_STATUS_DONE_MASK)
            break;
        if (polls >= awg->window_polls)
            return fail(awg, AWG_ERROR_TIMEOUT, "window not done after %u WINDOW_STATUS reads (0x%x)", polls,
                        (unsigned)value);
    }
    if (status_value)
        *status_value = value;
    return AWG_OK;
}

awg_status awg_window_read_words(awg_handle *awg, unsigned first, size_t count, uint32_t *words)
{
    awg_status status;
    size_t index;

    if (first > AWG_WINDOW_LENGTH || count > AWG_WINDOW_LENGTH - first)
        return fail(awg, AWG_ERROR_ARGUMENT, "%zu window words from word %u leave the window", count, first);
    for (index = 0; index < count; index++)
        if ((status = awg_register_read(awg, AWG_WINDOW + first + (uint32_t)index, &words[index])) != AWG_OK)
            return status;
    return AWG_OK;
}

awg_status awg_window_decode(const uint32_t *words, size_t count, int16_t *samples, uint8_t *markers)
{
    size_t entry, lane;

    if (count % AWG_WINDOW_ENTRY_WORDS)
        return AWG_ERROR_ARGUMENT;
    for (entry = 0; entry < count / AWG_WINDOW_ENTRY_WORDS; entry++) {
        const uint32_t *group = words + entry * AWG_WINDOW_ENTRY_WORDS;
        int16_t *out = samples + entry * AWG_WINDOW_ENTRY_SAMPLES;

        for (lane = 0; lane < AWG_WINDOW_ENTRY_WORDS - 1u; lane++) {
            out[2 * lane] = (int16_t)(uint16_t)((group[lane] & AWG_WINDOW_LOW_MASK) >> AWG_WINDOW_LOW_SHIFT);
            out[2 * lane + 1] = (int16_t)(uint16_t)((group[lane] & AWG_WINDOW_HIGH_MASK) >> AWG_WINDOW_HIGH_SHIFT);
        }
        for (lane = 0; lane < AWG_WINDOW_ENTRY_SAMPLES; lane++)
            markers[entry * AWG_WINDOW_ENTRY_SAMPLES + lane] = (uint8_t)(group[AWG_WINDOW_ENTRY_WORDS - 1u] >> lane & 1u);
    }
    return AWG_OK;
}

awg_status awg_window_capture(awg_handle *awg, unsigned channel, bool start_on_event, unsigned depth,
                              int16_t *samples, uint8_t *markers)
{
    static const size_t chunk = 32u * AWG_WINDOW_ENTRY_WORDS;
    uint32_t words[32u * AWG_WINDOW_ENTRY_WORDS];
    awg_status status;
    size_t first;

    if ((status = awg_window_configure(awg, channel, start_on_event, depth)) != AWG_OK
        || (status = awg_window_arm(awg)) != AWG_OK
        || (!start_on_event && (status = awg_window_start(awg)) != AWG_OK)
        || (status = awg_window_wait_done(awg, NULL)) != AWG_OK)
        return status;

    /* Read and decode 32 entries at a time */
    for (first = 0; first < AWG_WINDOW_LENGTH; first += chunk) {
        size_t entry = first / AWG_WINDOW_ENTRY_WORDS * AWG_WINDOW_ENTRY_SAMPLES;

        if ((status = awg_window_read_words(awg, (unsigned)first, chunk, words)) != AWG_OK)
            return status;
        awg_window_decode(words, chunk, samples + entry, markers + entry);
    }
    return AWG_OK;
}
