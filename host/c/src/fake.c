/* Fake board */

#include <math.h>
#include <stdlib.h>
#include <string.h>

#include "holm_awg_fake.h"

#define CORE_HZ 40e6
#define ADDRESS_MASK 0xFFFFFFu
#define RING_SLOTS (1u << 21)
#define POSITIONS (1u << 22)
#define RECORD_FIFO 2048u
#define UPLOAD_FIFO 512u
#define ACCESS_TIMEOUT (1024.0 / CORE_HZ)
#define TABLE_DEPTH AWG_CHANNEL_TABLE_LENGTH
#define WAVE_WORDS AWG_CHANNEL_WAVE_LENGTH
#define START_LATENCY 10u
#define BOUNDARIES_PER_UPDATE 100000u
#define EYE_FIRST 44u
#define EYE_LAST 96u
#define NO_SETTING 127u
#define NO_EDGE_LAST 124u
#define INPUT_LIMIT (1u << 20)

enum training { TRAINED, HELD, RUNNING };

typedef struct chunk {
    uint8_t *bytes;
    size_t size;
    size_t taken;
    double ready;
} chunk;

typedef struct rule {
    awg_fake_rule rule;
    uint32_t *records;
} rule;

typedef struct written {
    uint32_t address;
    uint32_t last;
    uint64_t count;
} written;

typedef struct channel {
    uint64_t wave[WAVE_WORDS];
    uint64_t table[TABLE_DEPTH];
    uint32_t wave_low;
    uint32_t table_low;
    uint32_t trigger[2];
    uint32_t idle;
    uint32_t inject;
    uint32_t boundaries;
    bool committing;
    double commit_end;
    unsigned commit_reason;
    unsigned commit_entry;
    bool commit_passed;
    bool commit_failed;
    bool armed;
    bool playing;
    bool written_since_commit;
    bool refused;
    bool uncorrectable;
    bool table_error;
    unsigned entry;
    unsigned pass;
    uint64_t start_cycle;
    uint64_t samples;
    uint64_t boundary_samples;
} channel;

struct awg_fake {
    awg_stream stream;
    bool closed;
    double now;
    awg_fake_times times;
    awg_fake_counts counts;

    /* Link */
    bool unplugged;
    double replug_at;
    uint8_t *input;
    size_t input_size;
    chunk *output;
    size_t output_count;
    rule *rules;
    size_t rule_count;
    uint32_t *after_records;
    size_t after_count;

    /* Subsystem */
    channel channels[AWG_CHANNEL_COUNT];
    uint32_t scratch;
    uint32_t channel_enable;
    uint32_t pin_config[AWG_PIN_CONFIG_LENGTH];
    uint32_t cycle_high;

    /* Shell */
    uint32_t dac_control;
    uint32_t dac_pattern;
    uint32_t dropped_frames;
    uint32_t clock_losses;
    uint32_t host_timeouts;
    uint32_t window_control;
    bool window_armed;
    bool window_started;
    bool window_done;

    /* Trace */
    bool capturing;
    uint64_t capture_start;
    bool owed[AWG_CHANNEL_COUNT];
    uint32_t last_upper[AWG_CHANNEL_COUNT];
    bool stored[AWG_CHANNEL_COUNT];
    uint32_t dropped[AWG_CHANNEL_COUNT];
    uint32_t record_fifo[RECORD_FIFO];
    size_t fifo_head;
    size_t fifo_level;
    uint32_t *slots;
    uint32_t write_position;
    uint32_t read_pointer;
    uint32_t upload_pointer;
    uint32_t upload[UPLOAD_FIFO];
    size_t upload_level;
    bool ring_reset;
    bool read_timeout;
    size_t timed_out_reads;
    bool retrain_wanted;

    /* Read capture */
    enum training training;
    double training_end;
    double hold_end;
    unsigned setting;
    unsigned first_setting;
    unsigned last_setting;
    bool no_edge;
    unsigned trainings;
    bool done;
    bool failed;
    unsigned eye_first;
    unsigned eye_last;
    unsigned fail_next;
    bool eye_off;

    written *writes;
    size_t write_count;
    size_t write_capacity;
};

static uint64_t cycle_now(const awg_fake *fake)
{
    return (uint64_t)llround(fake->now * CORE_HZ);
}

static uint32_t distance(uint32_t from, uint32_t to)
{
    return (to - from) % POSITIONS;
}

/* Write bookkeeping */

static written *find_write(const awg_fake *fake, uint32_t address)
{
    size_t index;

    for (index = 0; index < fake->write_count; index++)
        if (fake->writes[index].address == address)
            return &fake->writes[index];
    return NULL;
}

static void note_write(awg_fake *fake, uint32_t address, uint32_t value)
{
    written *entry = find_write(fake, address);

    fake->counts.writes_made++;
    if (!entry) {
        if (fake->write_count == fake->write_capacity) {
            size_t capacity = fake->write_capacity ? 2u * fake->write_capacity : 256u;
            written *larger = realloc(fake->writes, capacity * sizeof *larger);

            if (!larger)
                return;
            fake->writes = larger;
            fake->write_capacity = capacity;
        }
        entry = &fake->writes[fake->write_count++];
        entry->address = address;
        entry->count = 0;
    }
    entry->count++;
    entry->last = value;
}

/* Record writer */

static uint32_t boundary_record(unsigned channel_index, unsigned code, unsigned entry, unsigned offset,
                                unsigned condition, uint64_t timestamp)
{
    return (uint32_t)channel_index << 29 | (uint32_t)code << 26 | (uint32_t)(entry & 0x1FFu) << 17
           | (uint32_t)offset << 15 | (uint32_t)condition << 12 | (uint32_t)(timestamp & 0xFFFu);
}

static void owe_all(awg_fake *fake)
{
    unsigned index;

    for (index = 0; index < AWG_CHANNEL_COUNT; index++)
        fake->owed[index] = true;
}

/* Put one record into the record FIFO, or drop and count it */
static bool store(awg_fake *fake, uint32_t record)
{
    unsigned channel_index = record >> 29 & 3u;

    if (fake->fifo_level == RECORD_FIFO) {
        fake->dropped[channel_index]++;
        owe_all(fake);
        return false;
    }
    fake->record_fifo[(fake->fifo_head + fake->fifo_level) % RECORD_FIFO] = record;
    fake->fifo_level++;
    return true;
}

/* Store a boundary record behind the extension it needs */
static void record_boundary(awg_fake *fake, unsigned channel_index, unsigned code, unsigned entry, unsigned offset,
                            unsigned condition, uint64_t cycle)
{
    uint64_t timestamp;
    uint32_t upper;

    if (!fake->capturing || cycle < fake->capture_start)
        return;
    timestamp = cycle - fake->capture_start;
    upper = (uint32_t)(timestamp >> 12) & 0x1FFFFFFFu;
    if (fake->owed[channel_index] || !fake->stored[channel_index] || upper != fake->last_upper[channel_index]) {
        if (!store(fake, 1u << 31 | (uint32_t)channel_index << 29 | upper)) {
            fake->dropped[channel_index]++;
            return;
        }
        fake->owed[channel_index] = false;
        fake->stored[channel_index] = true;
        fake->last_upper[channel_index] = upper;
    }
    store(fake, boundary_record(channel_index, code, entry, offset, condition, timestamp));
}

/* Ring writer and read engine */

static uint32_t ring_room(const awg_fake *fake)
{
    uint32_t used = distance(fake->read_pointer, fake->write_position);
    bool keep_room = fake->retrain_wanted || fake->training == HELD || fake->failed;
    uint32_t limit = keep_room ? RING_SLOTS - AWG_RETRAIN_ROOM : RING_SLOTS;

    return used < limit ? limit - used : 0;
}

static bool ensure_slots(awg_fake *fake)
{
    if (!fake->slots)
        fake->slots = calloc(RING_SLOTS, sizeof *fake->slots);
    return fake->slots != NULL;
}

static void move_records(awg_fake *fake)
{
    bool outside;

    /* Write records into the ring unless a training runs; writes complete at once */
    if (fake->training != RUNNING && ensure_slots(fake)) {
        while (fake->fifo_level && ring_room(fake)) {
            fake->slots[fake->write_position % RING_SLOTS] = fake->record_fifo[fake->fifo_head];
            fake->fifo_head = (fake->fifo_head + 1u) % RECORD_FIFO;
            fake->fifo_level--;
            fake->write_position = (fake->write_position + 1u) % POSITIONS;
        }
    }

    /* Read ahead into the upload FIFO unless a training runs or the last one failed */
    if (fake->training == RUNNING || fake->failed || !fake->slots)
        return;
    outside = fake->eye_off || fake->setting < fake->eye_first || fake->setting > fake->eye_last;
    while (fake->upload_level < UPLOAD_FIFO && fake->upload_pointer != fake->write_position) {
        uint32_t record = fake->slots[fake->upload_pointer % RING_SLOTS];

        /* Give the fill of a timed-out read, all ones, and set the read time-out bit with it */
        if (fake->timed_out_reads) {
            fake->timed_out_reads--;
            fake->read_timeout = true;
            record = 0xFFFFFFFFu;
        } else if (outside) {
            record = ~record;
        }
        fake->upload[fake->upload_level++] = record;
        fake->upload_pointer = (fake->upload_pointer + 1u) % POSITIONS;
    }
}

/* Read capture training */

static void start_training(awg_fake *fake)
{
    fake->training = RUNNING;
    fake->training_end = fake->now + fake->times.training;
}

static void end_training(awg_fake *fake)
{
    fake->training = TRAINED;
    fake->trainings = (fake->trainings + 1u) % AWG_TRAINING_COUNT_MODULO;
    fake->counts.trainings++;
    if (fake->fail_next || fake->eye_first > fake->eye_last) {
        if (fake->fail_next)
            fake->fail_next--;
        fake->done = false;
        fake->failed = true;
        fake->first_setting = fake->last_setting = NO_SETTING;
        fake->no_edge = false;
        return;
    }
    fake->done = true;
    fake->failed = false;
    fake->no_edge = fake->eye_first == 0u && fake->eye_last >= NO_EDGE_LAST;
    fake->first_setting = fake->eye_first;
    fake->last_setting = fake->eye_last;
    fake->setting = fake->eye_first + (fake->eye_last - fake->eye_first) / 8u * 4u;
    fake->eye_off = false;
}

/* Playback */

static unsigned entry_field(uint64_t payload, unsigned shift, uint64_t mask)
{
    return (unsigned)((payload & mask) >> shift);
}

static unsigned entry_length(uint64_t payload)
{
    return entry_field(payload, AWG_CHANNEL_TABLE_LENGTH_MINUS_ONE_SHIFT, AWG_CHANNEL_TABLE_LENGTH_MINUS_ONE_MASK) + 1u;
}

static void play_boundaries(awg_fake *fake, unsigned index, uint64_t until)
{
    channel *state = &fake->channels[index];
    unsigned steps;

    for (steps = 0; state->playing && steps < BOUNDARIES_PER_UPDATE; steps++) {
        uint64_t payload = state->table[state->entry];
        unsigned passes = entry_field(payload, AWG_CHANNEL_TABLE_PASSES_SHIFT, AWG_CHANNEL_TABLE_PASSES_MASK);
        unsigned successor = entry_field(payload, AWG_CHANNEL_TABLE_SUCCESSOR_SHIFT, AWG_CHANNEL_TABLE_SUCCESSOR_MASK);
        uint64_t samples = state->boundary_samples + entry_length(payload);
        uint64_t cycle = state->start_cycle + samples / 4u;
        unsigned offset = (unsigned)(samples % 4u);

        if (cycle > until)
            return;
        state->boundary_samples = samples;
        state->boundaries++;
        if (passes == 0u || state->pass < passes) {
            state->pass++;
            record_boundary(fake, index, 1, state->entry, offset, 0, cycle);
        } else if (successor == AWG_END || successor >= TABLE_DEPTH) {
            record_boundary(fake, index, 5, state->entry, offset, 0, cycle);
            state->playing = false;
        } else {
            state->entry = successor;
            state->pass = 1;
            record_boundary(fake, index, 2, state->entry, offset, 0, cycle);
        }
    }
}

static void trigger_channel(awg_fake *fake, unsigned index, unsigned condition)
{
    channel *state = &fake->channels[index];

    if (!state->armed)
        return;
    state->armed = false;
    state->playing = true;
    state->entry = 0;
    state->pass = 1;
    state->start_cycle = cycle_now(fake) + START_LATENCY;
    state->boundary_samples = 0;
    state->boundaries = 1;
    record_boundary(fake, index, 0, 0, 0, condition, state->start_cycle);
    if (fake->window_armed && fake->window_control & AWG_WINDOW_CONTROL_START_ON_EVENT_MASK
        && (fake->window_control & AWG_WINDOW_CONTROL_CHANNEL_MASK) == index) {
        fake->window_armed = false;
        fake->window_started = fake->window_done = true;
    }
}

/* Bring the board up to the fake clock */
static void update(awg_fake *fake)
{
    uint64_t cycle = cycle_now(fake);
    unsigned index;

    if (fake->unplugged && fake->replug_at > 0 && fake->now >= fake->replug_at)
        awg_fake_replug(fake);
    for (index = 0; index < AWG_CHANNEL_COUNT; index++) {
        channel *state = &fake->channels[index];

        if (state->committing && fake->now >= state->commit_end) {
            state->committing = false;
            state->commit_passed = state->commit_reason == 0u;
            state->commit_failed = !state->commit_passed;
        }
        if (state->playing)
            play_boundaries(fake, index, cycle);
    }

    /* Hold the retrain until the record FIFO is written down, then train */
    move_records(fake);
    if (fake->training == HELD && fake->now >= fake->hold_end)
        start_training(fake);
    if (fake->training == RUNNING && fake->now >= fake->training_end) {
        end_training(fake);
        move_records(fake);
    }
}

/* COMMIT check of the entries reachable from entry 0 */
static void commit_check(channel *state)
{
    bool reach[TABLE_DEPTH] = {false};
    unsigned index;
    bool grew = true;

    state->commit_reason = 0;
    state->commit_entry = 0;
    if (!(state->table[0] & AWG_CHANNEL_TABLE_VALID_MASK)) {
        state->commit_reason = 1;
        return;
    }
    reach[0] = true;
    while (grew) {
        grew = false;
        for (index = 0; index < TABLE_DEPTH; index++) {
            uint64_t payload = state->table[index];
            unsigned targets[2], target;

            if (!reach[index] || !(payload & AWG_CHANNEL_TABLE_VALID_MASK))
                continue;
            targets[0] = entry_field(payload, AWG_CHANNEL_TABLE_SUCCESSOR_SHIFT, AWG_CHANNEL_TABLE_SUCCESSOR_MASK);
            targets[1] = entry_field(payload, AWG_CHANNEL_TABLE_JUMP_TARGET_SHIFT, AWG_CHANNEL_TABLE_JUMP_TARGET_MASK);
            for (target = 0; target < 2u; target++)
                if (targets[target] < TABLE_DEPTH && !reach[targets[target]])
                    reach[targets[target]] = grew = true;
        }
    }

    for (index = 0; index < TABLE_DEPTH; index++) {
        uint64_t payload = state->table[index];
        unsigned length = entry_length(payload);
        unsigned start = entry_field(payload, AWG_CHANNEL_TABLE_START_WORD_SHIFT, AWG_CHANNEL_TABLE_START_WORD_MASK);
        unsigned successor = entry_field(payload, AWG_CHANNEL_TABLE_SUCCESSOR_SHIFT, AWG_CHANNEL_TABLE_SUCCESSOR_MASK);
        unsigned jump = entry_field(payload, AWG_CHANNEL_TABLE_JUMP_TARGET_SHIFT, AWG_CHANNEL_TABLE_JUMP_TARGET_MASK);
        unsigned reason = 0;

        if (!reach[index])
            continue;
        if (!(payload & AWG_CHANNEL_TABLE_VALID_MASK))
            continue;
        if (length < AWG_SEGMENT_MIN)
            reason = 2;
        else if (start + (length + 3u) / 4u > WAVE_WORDS)
            reason = 3;
        else if ((successor != AWG_END && successor >= TABLE_DEPTH) || jump >= TABLE_DEPTH)
            reason = 4;
        else if ((successor != AWG_END && !(state->table[successor] & AWG_CHANNEL_TABLE_VALID_MASK))
                 || !(state->table[jump] & AWG_CHANNEL_TABLE_VALID_MASK))
            reason = 5;
        else if (payload >> 61 || entry_field(payload, AWG_CHANNEL_TABLE_MODE_0_SHIFT, AWG_CHANNEL_TABLE_MODE_0_MASK) == 3u
                 || entry_field(payload, AWG_CHANNEL_TABLE_MODE_1_SHIFT, AWG_CHANNEL_TABLE_MODE_1_MASK) == 3u)
            reason = 6;
        if (reason) {
            state->commit_reason = reason;
            state->commit_entry = index;
            return;
        }
    }
}

/* Register map */

static bool busy(const channel *state)
{
    return state->armed || state->playing || state->committing;
}

static void channel_command(awg_fake *fake, unsigned index, uint32_t value)
{
    channel *state = &fake->channels[index];

    switch (value) {
    case 1:
        if (busy(state)) {
            state->refused = true;
            return;
        }
        commit_check(state);
        state->committing = true;
        state->commit_end = fake->now + fake->times.commit;
        state->commit_passed = state->commit_failed = false;
        state->written_since_commit = false;
        return;
    case 2:
        if (busy(state) || !state->commit_passed || state->written_since_commit) {
            state->refused = true;
            return;
        }
        state->armed = true;
        state->boundaries = 0;
        return;
    case 3:
        if (state->playing)
            record_boundary(fake, index, 7, state->entry, 0, 0, cycle_now(fake));
        state->playing = state->armed = state->committing = false;
        return;
    default:
        return;
    }
}

static bool memory_write(awg_fake *fake, unsigned index, uint32_t offset, uint32_t value)
{
    channel *state = &fake->channels[index];
    bool table = offset < AWG_CHANNEL_WAVE;
    uint32_t word = (offset - (table ? AWG_CHANNEL_TABLE : AWG_CHANNEL_WAVE)) / 2u;

    if (!(offset & 1u)) {
        *(table ? &state->table_low : &state->wave_low) = value;
        return true;
    }
    if (state->armed || state->playing) {
        state->refused = true;
        return true;
    }
    if (table)
        state->table[word] = (uint64_t)value << 32 | state->table_low;
    else
        state->wave[word] = (uint64_t)value << 32 | state->wave_low;
    state->written_since_commit = true;
    return true;
}

static uint32_t channel_status(const channel *state)
{
    return (uint32_t)state->committing << AWG_CHANNEL_STATUS_COMMITTING_SHIFT
           | (uint32_t)state->commit_passed << AWG_CHANNEL_STATUS_COMMIT_PASSED_SHIFT
           | (uint32_t)state->armed << AWG_CHANNEL_STATUS_ARMED_SHIFT
           | (uint32_t)state->playing << AWG_CHANNEL_STATUS_PLAYING_SHIFT
           | (uint32_t)state->written_since_commit << AWG_CHANNEL_STATUS_WRITTEN_SINCE_COMMIT_SHIFT
           | (uint32_t)state->refused << AWG_CHANNEL_STATUS_REFUSED_SHIFT
           | (uint32_t)state->uncorrectable << AWG_CHANNEL_STATUS_UNCORRECTABLE_SHIFT
           | (uint32_t)state->table_error << AWG_CHANNEL_STATUS_TABLE_ERROR_SHIFT
           | (uint32_t)state->commit_failed << AWG_CHANNEL_STATUS_COMMIT_FAILED_SHIFT;
}

static uint32_t capture_value(const awg_fake *fake)
{
    bool training = fake->training != TRAINED;

    return fake->setting << AWG_HRAM_CAPTURE_SETTING_SHIFT | fake->first_setting << AWG_HRAM_CAPTURE_FIRST_SETTING_SHIFT
           | fake->last_setting << AWG_HRAM_CAPTURE_LAST_SETTING_SHIFT
           | (uint32_t)fake->no_edge << AWG_HRAM_CAPTURE_NO_EDGE_SHIFT
           | (uint32_t)(fake->training == HELD) << AWG_HRAM_CAPTURE_HELD_SHIFT
           | fake->trainings << AWG_HRAM_CAPTURE_TRAININGS_SHIFT
           | (uint32_t)(fake->done && !training) << AWG_HRAM_CAPTURE_DONE_SHIFT
           | (uint32_t)(fake->failed && !training) << AWG_HRAM_CAPTURE_FAILED_SHIFT;
}

/* Read one register; false for the error response */
static bool read_register(awg_fake *fake, uint32_t address, uint32_t *value, bool peek)
{
    *value = 0;
    if (address >= AWG_CHANNEL_BASE(0) && address < AWG_CHANNEL_BASE(AWG_CHANNEL_COUNT)) {
        unsigned index = (address >> 16) - 1u;
        uint32_t offset = address & 0xFFFFu;
        channel *state = &fake->channels[index];

        switch (offset) {
        case AWG_CHANNEL_COMMAND: case AWG_CHANNEL_STATUS_CLEAR: return true;
        case AWG_CHANNEL_STATUS: *value = channel_status(state); return true;
        case AWG_CHANNEL_COMMIT_RESULT:
            *value = state->commit_entry << AWG_CHANNEL_COMMIT_RESULT_ENTRY_SHIFT
                     | state->commit_reason << AWG_CHANNEL_COMMIT_RESULT_REASON_SHIFT;
            return true;
        case AWG_CHANNEL_TRIGGER: *value = state->trigger[0]; return true;
        case AWG_CHANNEL_TRIGGER_1: *value = state->trigger[1]; return true;
        case AWG_CHANNEL_IDLE_VALUE: *value = state->idle; return true;
        case AWG_CHANNEL_INJECT: *value = state->inject; return true;
        case AWG_CHANNEL_CORRECTED_COUNT: case AWG_CHANNEL_UNCORRECTABLE_COUNT: return true;
        case AWG_CHANNEL_BOUNDARY_COUNT: *value = state->boundaries; return true;
        default:
            return (offset >= AWG_CHANNEL_TABLE && offset < AWG_CHANNEL_TABLE + 2u * TABLE_DEPTH)
                   || (offset >= AWG_CHANNEL_WAVE && offset < AWG_CHANNEL_WAVE + 2u * WAVE_WORDS);
        }
    }
    if (address >= AWG_WINDOW && address < AWG_WINDOW + AWG_WINDOW_LENGTH) {
        uint32_t idle = fake->channels[fake->window_control & AWG_WINDOW_CONTROL_CHANNEL_MASK].idle & 0xFFFFu;

        if (!fake->window_done)
            return false;
        *value = (address - AWG_WINDOW) % AWG_WINDOW_ENTRY_WORDS == 4u ? 0u : idle | idle << 16;
        return true;
    }
    if (address >= AWG_PIN_CONFIG && address < AWG_PIN_CONFIG + AWG_PIN_CONFIG_LENGTH) {
        *value = fake->pin_config[address - AWG_PIN_CONFIG];
        return true;
    }
    if (address >= AWG_TRACE_DROPPED && address < AWG_TRACE_DROPPED + AWG_TRACE_DROPPED_LENGTH) {
        *value = fake->dropped[address - AWG_TRACE_DROPPED];
        return true;
    }
    switch (address) {
    case AWG_ID: *value = AWG_ID_RESET; return true;
    case AWG_CONFIG: *value = AWG_CONFIG_RESET; return true;
    case AWG_SCRATCH: *value = fake->scratch; return true;
    case AWG_SYNC_RUN: case AWG_SYNC_TRIGGER: case AWG_SYNC_STOP: return true;
    case AWG_CHANNEL_ENABLE: *value = fake->channel_enable; return true;
    case AWG_CYCLE_LOW:
        *value = (uint32_t)cycle_now(fake);
        if (!peek)
            fake->cycle_high = (uint32_t)(cycle_now(fake) >> 32);
        return true;
    case AWG_CYCLE_HIGH: *value = fake->cycle_high; return true;
    case AWG_SHELL_ID: *value = AWG_SHELL_ID_RESET; return true;
    case AWG_CLOCK_STATUS:
        *value = AWG_CLOCK_STATUS_PLL_A_LOCKED_MASK | AWG_CLOCK_STATUS_PLL_B_LOCKED_MASK
                 | AWG_CLOCK_STATUS_WORD_PHASE_PASSED_MASK | 1u << AWG_CLOCK_STATUS_STARTUP_ATTEMPTS_SHIFT;
        return true;
    case AWG_DAC_CONTROL: *value = fake->dac_control; return true;
    case AWG_DAC_PATTERN: *value = fake->dac_pattern; return true;
    case AWG_HOST_STATUS:
        *value = fake->dropped_frames << AWG_HOST_STATUS_DROPPED_FRAMES_SHIFT
                 | fake->clock_losses << AWG_HOST_STATUS_CLOCK_LOSSES_SHIFT;
        return true;
    case AWG_HOST_TIMEOUTS: *value = fake->host_timeouts & 0xFFFFu; return true;
    case AWG_TRACE_CONTROL: *value = fake->capturing; return true;
    case AWG_TRACE_STATUS:
        *value = fake->read_pointer << AWG_TRACE_STATUS_READ_POINTER_SHIFT
                 | (uint32_t)(fake->failed && fake->training == TRAINED) << AWG_TRACE_STATUS_TRAINING_FAILED_SHIFT
                 | (uint32_t)fake->read_timeout << AWG_TRACE_STATUS_READ_TIMEOUT_SHIFT
                 | (uint32_t)fake->ring_reset << AWG_TRACE_STATUS_RING_RESET_SHIFT;
        return true;
    case AWG_TRACE_STATUS_CLEAR: case AWG_TRACE_READ_POINTER: case AWG_TRACE_REWIND: case AWG_HRAM_RETRAIN:
        return true;
    case AWG_TRACE_WRITE_POINTER: *value = fake->write_position; return true;
    case AWG_HRAM_CAPTURE: *value = capture_value(fake); return true;
    case AWG_WINDOW_CONTROL: *value = fake->window_control; return true;
    case AWG_WINDOW_COMMAND: return true;
    case AWG_WINDOW_STATUS:
        *value = (uint32_t)fake->window_armed << AWG_WINDOW_STATUS_ARMED_SHIFT
                 | (uint32_t)fake->window_started << AWG_WINDOW_STATUS_STARTED_SHIFT
                 | (uint32_t)fake->window_done << AWG_WINDOW_STATUS_DONE_SHIFT;
        return true;
    default:
        return false;
    }
}

static void rewind_upload(awg_fake *fake)
{
    fake->upload_level = 0;
    fake->upload_pointer = fake->read_pointer;
}

static bool write_retrain(awg_fake *fake, uint32_t value)
{
    if (!(value & AWG_HRAM_RETRAIN_START_MASK))
        return true;
    if (fake->training != TRAINED
        || (value & AWG_HRAM_RETRAIN_TRAININGS_MASK) >> AWG_HRAM_RETRAIN_TRAININGS_SHIFT != fake->trainings) {
        fake->counts.retrains_ignored++;
        return true;
    }
    if (distance(fake->read_pointer, fake->write_position) > RING_SLOTS - AWG_RETRAIN_ROOM) {
        fake->retrain_wanted = true;
        fake->counts.retrains_refused++;
        return false;
    }
    fake->counts.retrains_accepted++;
    fake->retrain_wanted = false;
    fake->training = HELD;
    fake->hold_end = fake->now + fake->times.hold;
    if (fake->times.hold <= 0)
        start_training(fake);
    return true;
}

/* Write one register; false for the error response */
static bool write_register(awg_fake *fake, uint32_t address, uint32_t value)
{
    unsigned index;

    if (address >= AWG_CHANNEL_BASE(0) && address < AWG_CHANNEL_BASE(AWG_CHANNEL_COUNT)) {
        uint32_t offset = address & 0xFFFFu;
        channel *state;

        index = (address >> 16) - 1u;
        state = &fake->channels[index];
        switch (offset) {
        case AWG_CHANNEL_COMMAND: channel_command(fake, index, value); return true;
        case AWG_CHANNEL_STATUS_CLEAR:
            state->refused &= !(value & AWG_CHANNEL_STATUS_CLEAR_REFUSED_MASK);
            state->uncorrectable &= !(value & AWG_CHANNEL_STATUS_CLEAR_UNCORRECTABLE_MASK);
            state->table_error &= !(value & AWG_CHANNEL_STATUS_CLEAR_TABLE_ERROR_MASK);
            return true;
        case AWG_CHANNEL_TRIGGER:
            state->trigger[0] = value & (AWG_CHANNEL_TRIGGER_SOURCE_MASK | AWG_CHANNEL_TRIGGER_HOLDOFF_MASK);
            return true;
        case AWG_CHANNEL_TRIGGER_1:
            state->trigger[1] = value & (AWG_CHANNEL_TRIGGER_SOURCE_MASK | AWG_CHANNEL_TRIGGER_HOLDOFF_MASK);
            return true;
        case AWG_CHANNEL_IDLE_VALUE: state->idle = value & AWG_CHANNEL_IDLE_VALUE_SAMPLE_MASK; return true;
        case AWG_CHANNEL_INJECT:
            state->inject = value & (AWG_CHANNEL_INJECT_BIT_A_MASK | AWG_CHANNEL_INJECT_BIT_B_MASK
                                     | AWG_CHANNEL_INJECT_BIT_B_ENABLE_MASK | AWG_CHANNEL_INJECT_ARM_WAVE_MASK
                                     | AWG_CHANNEL_INJECT_ARM_TABLE_MASK);
            return true;
        default:
            if ((offset >= AWG_CHANNEL_TABLE && offset < AWG_CHANNEL_TABLE + 2u * TABLE_DEPTH)
                || (offset >= AWG_CHANNEL_WAVE && offset < AWG_CHANNEL_WAVE + 2u * WAVE_WORDS))
                return memory_write(fake, index, offset, value);
            return false;
        }
    }
    if (address >= AWG_PIN_CONFIG && address < AWG_PIN_CONFIG + AWG_PIN_CONFIG_LENGTH) {
        fake->pin_config[address - AWG_PIN_CONFIG] = value & (AWG_PIN_CONFIG_EDGE_MASK | AWG_PIN_CONFIG_FILTER_LENGTH_MASK);
        return true;
    }
    switch (address) {
    case AWG_SCRATCH: fake->scratch = value; return true;
    case AWG_SYNC_RUN: case AWG_SYNC_STOP:
        for (index = 0; index < AWG_CHANNEL_COUNT; index++)
            if (value >> index & 1u)
                channel_command(fake, index, address == AWG_SYNC_RUN ? 2u : 3u);
        return true;
    case AWG_SYNC_TRIGGER:
        for (index = 0; index < AWG_CHANNEL_COUNT; index++) {
            unsigned condition;

            for (condition = 0; condition < 2u; condition++)
                if (value >> (index + 4u * condition) & 1u
                    && (fake->channels[index].trigger[condition] & AWG_CHANNEL_TRIGGER_SOURCE_MASK)
                           == AWG_CHANNEL_TRIGGER_SOURCE_SOFTWARE) {
                    trigger_channel(fake, index, condition);
                    break;
                }
        }
        return true;
    case AWG_CHANNEL_ENABLE:
        for (index = 0; index < AWG_CHANNEL_COUNT; index++) {
            bool keep = busy(&fake->channels[index]) && !(value >> index & 1u);

            if (keep) {
                fake->channels[index].refused = true;
                value |= 1u << index;
            }
        }
        fake->channel_enable = value & AWG_CHANNEL_ENABLE_CHANNELS_MASK;
        return true;
    case AWG_DAC_CONTROL:
        fake->dac_control = value & (AWG_DAC_CONTROL_DAC_A_CHANNEL_MASK | AWG_DAC_CONTROL_DAC_B_CHANNEL_MASK
                                     | AWG_DAC_CONTROL_MODE_MASK);
        return true;
    case AWG_DAC_PATTERN: fake->dac_pattern = value & AWG_DAC_PATTERN_SAMPLE_MASK; return true;
    case AWG_TRACE_CONTROL:
        fake->capturing = value & AWG_TRACE_CONTROL_CAPTURE_ENABLE_MASK;
        if (fake->capturing) {
            fake->capture_start = cycle_now(fake);
            owe_all(fake);
        }
        return true;
    case AWG_TRACE_STATUS_CLEAR:
        if (value & AWG_TRACE_STATUS_CLEAR_RING_RESET_MASK)
            fake->ring_reset = false;
        if (value & AWG_TRACE_STATUS_CLEAR_READ_TIMEOUT_MASK)
            fake->read_timeout = false;
        return true;
    case AWG_TRACE_READ_POINTER:
        value &= AWG_TRACE_READ_POINTER_POINTER_MASK;
        if (fake->ring_reset || distance(fake->read_pointer, value) > distance(fake->read_pointer, fake->write_position))
            return false;
        if (distance(fake->read_pointer, value) > distance(fake->read_pointer, fake->upload_pointer))
            rewind_upload(fake);
        fake->read_pointer = value;
        if (distance(fake->read_pointer, fake->upload_pointer) > distance(fake->read_pointer, fake->write_position))
            rewind_upload(fake);
        return true;
    case AWG_TRACE_REWIND: rewind_upload(fake); return true;
    case AWG_HRAM_RETRAIN: return write_retrain(fake, value);
    case AWG_WINDOW_CONTROL:
        fake->window_control = value & (AWG_WINDOW_CONTROL_CHANNEL_MASK | AWG_WINDOW_CONTROL_START_ON_EVENT_MASK
                                        | AWG_WINDOW_CONTROL_DEPTH_MASK);
        return true;
    case AWG_WINDOW_COMMAND:
        if (value == AWG_WINDOW_COMMAND_COMMAND_ARM) {
            fake->window_armed = true;
            fake->window_started = fake->window_done = false;
        } else if (value == AWG_WINDOW_COMMAND_COMMAND_START && fake->window_armed) {
            fake->window_armed = false;
            fake->window_started = fake->window_done = true;
        }
        return true;
    default:
        return false;
    }
}

/* Frames */

static void queue_response(awg_fake *fake, const uint8_t *bytes, size_t size, double ready)
{
    chunk *larger = realloc(fake->output, (fake->output_count + 1u) * sizeof *larger);
    uint8_t *copy = malloc(size);

    if (!larger || !copy) {
        free(copy);
        if (larger)
            fake->output = larger;
        return;
    }
    memcpy(copy, bytes, size);

    /* Keep the bridge's order: a late response holds back the ones after it */
    if (fake->output_count && larger[fake->output_count - 1u].ready > ready)
        ready = larger[fake->output_count - 1u].ready;
    fake->output = larger;
    fake->output[fake->output_count].bytes = copy;
    fake->output[fake->output_count].size = size;
    fake->output[fake->output_count].taken = 0;
    fake->output[fake->output_count].ready = ready;
    fake->output_count++;
}

static void clear_output(awg_fake *fake)
{
    size_t index;

    for (index = 0; index < fake->output_count; index++)
        free(fake->output[index].bytes);
    fake->output_count = 0;
}

static bool covers(uint32_t first, unsigned length, uint32_t address)
{
    return ((address - first) & ADDRESS_MASK) < length;
}

/* Collect the actions of the rules that fire on this frame, and the access they name */
static unsigned fire_rules(awg_fake *fake, unsigned opcode, uint32_t address, unsigned length, uint32_t *access,
                           double *delay)
{
    unsigned actions = 0;
    size_t index = 0;

    *access = AWG_FAKE_ANY_ADDRESS;
    while (index < fake->rule_count) {
        rule *candidate = &fake->rules[index];
        bool match = (candidate->rule.opcode == AWG_FAKE_ANY_OPCODE || candidate->rule.opcode == opcode)
                     && (candidate->rule.address == AWG_FAKE_ANY_ADDRESS || opcode == AWG_OPCODE_TRACE
                         || covers(address, length, candidate->rule.address));

        if (!match) {
            index++;
            continue;
        }
        if (candidate->rule.skip) {
            candidate->rule.skip--;
            index++;
            continue;
        }
        actions |= candidate->rule.actions;
        if (candidate->rule.address != AWG_FAKE_ANY_ADDRESS)
            *access = candidate->rule.address;
        if (candidate->rule.actions & AWG_FAKE_DELAY_RESPONSE)
            *delay = candidate->rule.delay;
        if (candidate->rule.actions & (AWG_FAKE_UNPLUG_IN_REQUEST | AWG_FAKE_UNPLUG_IN_RESPONSE))
            fake->replug_at = candidate->rule.delay > 0 ? fake->now + candidate->rule.delay : 0;
        if (candidate->rule.actions & AWG_FAKE_RECORDS_AFTER && candidate->records) {
            free(fake->after_records);
            fake->after_records = candidate->records;
            fake->after_count = candidate->rule.record_count;
        } else {
            free(candidate->records);
        }
        memmove(candidate, candidate + 1, (fake->rule_count - index - 1u) * sizeof *candidate);
        fake->rule_count--;
        fake->counts.rules_fired++;
    }
    return actions;
}

static void unplug_now(awg_fake *fake)
{
    fake->unplugged = true;
    fake->clock_losses = (fake->clock_losses + 1u) & 0xFFFFu;
    fake->input_size = 0;
    clear_output(fake);
    rewind_upload(fake);
}

static void serve_frame(awg_fake *fake, const uint8_t *frame)
{
    unsigned opcode = frame[1], tag = frame[2], length = frame[3] ? frame[3] : 256u;
    uint32_t address = (uint32_t)frame[4] | (uint32_t)frame[5] << 8 | (uint32_t)frame[6] << 16;
    uint32_t words[AWG_FRAME_MAX_WORDS], access;
    uint8_t response[AWG_FRAME_MAX_SIZE];
    unsigned actions, index, count = 0, status = 0;
    bool refused_port = false;
    double delay = 0;
    size_t size;

    fake->counts.frames++;
    fake->now += fake->times.frame;
    update(fake);
    actions = fire_rules(fake, opcode, address, length, &access, &delay);

    if (actions & (AWG_FAKE_LOSE_REQUEST | AWG_FAKE_UNPLUG_IN_REQUEST)) {
        if (actions & AWG_FAKE_UNPLUG_IN_REQUEST)
            unplug_now(fake);
        return;
    }
    if (actions & AWG_FAKE_HRAM_RESET_BEFORE)
        awg_fake_hram_reset(fake);

    /* Carry out every access of the burst */
    if (opcode == AWG_OPCODE_TRACE) {
        if (length > AWG_FRAME_MAX_RECORDS)
            length = AWG_FRAME_MAX_RECORDS;
        count = (unsigned)(fake->upload_level < length ? fake->upload_level : length);
        memcpy(words, fake->upload, count * sizeof *words);
        memmove(fake->upload, fake->upload + count, (fake->upload_level - count) * sizeof *words);
        fake->upload_level -= count;
        fake->counts.records_uploaded += count;
    } else {
        for (index = 0; index < length; index++) {
            uint32_t target = opcode == AWG_OPCODE_WINDOW ? AWG_WINDOW + ((address + index) & ADDRESS_MASK)
                                                          : (address + index) & ADDRESS_MASK;
            bool matched = access == AWG_FAKE_ANY_ADDRESS ? index == 0u : target == access
                           || (opcode == AWG_OPCODE_WINDOW && ((address + index) & ADDRESS_MASK) == access);
            bool answered = true;
            uint32_t value = 0, data = 0;

            if (opcode == AWG_OPCODE_WRITE)
                data = frame[7 + 4 * index] | (uint32_t)frame[8 + 4 * index] << 8
                       | (uint32_t)frame[9 + 4 * index] << 16 | (uint32_t)frame[10 + 4 * index] << 24;

            if (refused_port) {
                answered = false;
            } else if (matched && actions & AWG_FAKE_ERROR_RESPONSE) {
                answered = false;
            } else if (matched && actions & AWG_FAKE_ACCESS_TIMEOUT) {
                fake->now += ACCESS_TIMEOUT;
                fake->host_timeouts = (fake->host_timeouts + 1u) & 0xFFFFu;
                if (opcode == AWG_OPCODE_WRITE && write_register(fake, target, data))
                    note_write(fake, target, data);
                refused_port = true;
                answered = false;
            } else if (opcode == AWG_OPCODE_WRITE) {
                answered = write_register(fake, target, data);
                if (answered)
                    note_write(fake, target, data);
            } else {
                answered = read_register(fake, target, &value, false);
            }
            if (!answered)
                status = 1;
            if (opcode != AWG_OPCODE_WRITE)
                words[count++] = answered ? value : 0u;
            update(fake);
        }
    }

    if (fake->after_records) {
        awg_fake_push_records(fake, fake->after_records, fake->after_count);
        free(fake->after_records);
        fake->after_records = NULL;
    }
    if (actions & AWG_FAKE_HRAM_RESET_AFTER)
        awg_fake_hram_reset(fake);
    if (actions & AWG_FAKE_CORE_RESET_AFTER)
        awg_fake_core_reset(fake);
    if (actions & AWG_FAKE_UNPLUG_IN_RESPONSE) {
        unplug_now(fake);
        return;
    }
    if (actions & AWG_FAKE_LOSE_RESPONSE)
        return;

    awg_frame_response_encode(opcode, tag, status, words, count, response, sizeof response, &size);
    queue_response(fake, response, size, fake->now + (actions & AWG_FAKE_DELAY_RESPONSE ? delay : 0));
    fake->counts.responses++;
}

/* Parse the request bytes as the host port does: hunt for sync, check the opcode and CRC */
static void parse_input(awg_fake *fake)
{
    size_t start = 0;

    while (start < fake->input_size && !fake->unplugged) {
        const uint8_t *frame = fake->input + start;
        size_t available = fake->input_size - start, size;
        unsigned length;

        if (frame[0] != AWG_FRAME_SYNC) {
            start++;
            continue;
        }
        if (available < 2u)
            break;
        if (frame[1] < AWG_OPCODE_WRITE || frame[1] > AWG_OPCODE_WINDOW) {
            fake->dropped_frames = (fake->dropped_frames + 1u) & 0xFFFFu;
            fake->counts.bad_frames++;
            start++;
            continue;
        }
        if (available < 7u)
            break;
        length = frame[3] ? frame[3] : 256u;
        size = 7u + (frame[1] == AWG_OPCODE_WRITE ? 4u * length : 0u) + AWG_FRAME_CRC;
        if (available < size)
            break;
        if (awg_crc16(frame + 1, size - 3u, 0xFFFFu) != (uint16_t)(frame[size - 2u] | frame[size - 1u] << 8)) {
            fake->dropped_frames = (fake->dropped_frames + 1u) & 0xFFFFu;
            fake->counts.bad_frames++;
            start++;
            continue;
        }
        serve_frame(fake, frame);
        if (fake->unplugged)
            return;
        start += size;
    }
    memmove(fake->input, fake->input + start, fake->input_size - start);
    fake->input_size -= start;
}

/* Stream */

static awg_status fake_send(void *context, const uint8_t *data, size_t size)
{
    awg_fake *fake = context;
    uint8_t *larger;

    update(fake);
    if (fake->unplugged)
        return AWG_ERROR_UNPLUGGED;
    if (fake->input_size + size > INPUT_LIMIT)
        return AWG_ERROR_IO;
    larger = realloc(fake->input, fake->input_size + size);
    if (!larger)
        return AWG_ERROR_MEMORY;
    fake->input = larger;
    memcpy(fake->input + fake->input_size, data, size);
    fake->input_size += size;
    parse_input(fake);
    return AWG_OK;
}

static awg_status fake_receive(void *context, uint8_t *data, size_t size, double timeout, size_t *received)
{
    awg_fake *fake = context;
    double deadline = fake->now + timeout;

    *received = 0;
    update(fake);
    if (fake->unplugged)
        return AWG_ERROR_UNPLUGGED;
    while (*received < size) {
        chunk *first = fake->output_count ? &fake->output[0] : NULL;
        size_t count;

        /* Let time pass to the next response, or to the deadline */
        if (!first || first->ready > deadline) {
            if (fake->now < deadline)
                fake->now = deadline;
            update(fake);
            break;
        }
        if (first->ready > fake->now) {
            fake->now = first->ready;
            update(fake);
        }

        /* Take the bytes of the oldest response */
        count = first->size - first->taken < size - *received ? first->size - first->taken : size - *received;
        memcpy(data + *received, first->bytes + first->taken, count);
        first->taken += count;
        *received += count;
        if (first->taken == first->size) {
            free(first->bytes);
            memmove(fake->output, fake->output + 1, (fake->output_count - 1u) * sizeof *fake->output);
            fake->output_count--;
        }
    }
    return AWG_OK;
}

static awg_status fake_wait(void *context, double seconds)
{
    awg_fake *fake = context;

    if (seconds > 0)
        fake->now += seconds;
    update(fake);
    return AWG_OK;
}

static double fake_now(void *context)
{
    return ((awg_fake *)context)->now;
}

static const char *fake_error(void *context)
{
    return ((awg_fake *)context)->unplugged ? "the fake bridge is unplugged" : "";
}

static void fake_close(void *context)
{
    ((awg_fake *)context)->closed = true;
}

static const awg_stream_operations fake_operations = {
    fake_send, fake_receive, fake_wait, fake_now, fake_close, fake_error,
};

/* Control */

awg_status awg_fake_create(awg_fake **fake)
{
    awg_fake *made = calloc(1, sizeof *made);

    *fake = NULL;
    if (!made)
        return AWG_ERROR_MEMORY;
    made->stream.operations = &fake_operations;
    made->stream.context = made;
    made->times.frame = 10e-6;
    made->times.commit = 2521.0 / CORE_HZ;
    made->times.training = 60e-6;
    made->times.hold = 0;
    made->channel_enable = AWG_CHANNEL_ENABLE_RESET;
    made->eye_first = EYE_FIRST;
    made->eye_last = EYE_LAST;

    /* Power-up: the ring is reset and its first training has passed */
    made->ring_reset = true;
    owe_all(made);
    end_training(made);
    made->trainings = 1;
    made->counts.trainings = 1;
    *fake = made;
    return AWG_OK;
}

void awg_fake_destroy(awg_fake *fake)
{
    size_t index;

    if (!fake)
        return;
    clear_output(fake);
    for (index = 0; index < fake->rule_count; index++)
        free(fake->rules[index].records);
    free(fake->rules);
    free(fake->output);
    free(fake->input);
    free(fake->slots);
    free(fake->writes);
    free(fake->after_records);
    free(fake);
}

awg_stream *awg_fake_stream(awg_fake *fake)
{
    fake->closed = false;
    return &fake->stream;
}

void awg_fake_set_times(awg_fake *fake, const awg_fake_times *times)
{
    fake->times = *times;
}

double awg_fake_now(const awg_fake *fake)
{
    return fake->now;
}

awg_status awg_fake_add_rule(awg_fake *fake, const awg_fake_rule *added)
{
    rule *larger = realloc(fake->rules, (fake->rule_count + 1u) * sizeof *larger);
    rule *entry;

    if (!larger)
        return AWG_ERROR_MEMORY;
    fake->rules = larger;
    entry = &fake->rules[fake->rule_count];
    entry->rule = *added;
    entry->records = NULL;
    if (added->actions & AWG_FAKE_RECORDS_AFTER && added->record_count) {
        entry->records = malloc(added->record_count * sizeof *entry->records);
        if (!entry->records)
            return AWG_ERROR_MEMORY;
        memcpy(entry->records, added->records, added->record_count * sizeof *entry->records);
    }
    entry->rule.records = NULL;
    fake->rule_count++;
    return AWG_OK;
}

size_t awg_fake_rules_pending(const awg_fake *fake)
{
    return fake->rule_count;
}

void awg_fake_clear_rules(awg_fake *fake)
{
    size_t index;

    for (index = 0; index < fake->rule_count; index++)
        free(fake->rules[index].records);
    fake->rule_count = 0;
}

void awg_fake_unplug(awg_fake *fake)
{
    if (!fake->unplugged)
        unplug_now(fake);
    fake->replug_at = 0;
}

void awg_fake_replug(awg_fake *fake)
{
    fake->unplugged = false;
    fake->replug_at = 0;
}

bool awg_fake_unplugged(const awg_fake *fake)
{
    return fake->unplugged;
}

void awg_fake_hram_reset(awg_fake *fake)
{
    fake->write_position = fake->read_pointer = fake->upload_pointer = 0;
    fake->fifo_level = fake->fifo_head = 0;
    fake->upload_level = 0;
    fake->ring_reset = true;
    fake->read_timeout = false;
    fake->timed_out_reads = 0;
    fake->retrain_wanted = false;
    fake->setting = fake->first_setting = fake->last_setting = 0;
    fake->no_edge = fake->done = fake->failed = false;
    fake->trainings = 0;
    owe_all(fake);
    start_training(fake);
}

void awg_fake_core_reset(awg_fake *fake)
{
    unsigned index;

    /* The record FIFO goes without a count, and a held retrain trains at once */
    fake->fifo_level = fake->fifo_head = 0;
    memset(fake->dropped, 0, sizeof fake->dropped);
    fake->capturing = false;
    fake->host_timeouts = 0;
    fake->scratch = 0;
    fake->channel_enable = AWG_CHANNEL_ENABLE_RESET;
    memset(fake->pin_config, 0, sizeof fake->pin_config);
    for (index = 0; index < AWG_CHANNEL_COUNT; index++) {
        channel *state = &fake->channels[index];

        state->committing = state->commit_passed = state->commit_failed = false;
        state->armed = state->playing = state->written_since_commit = false;
        state->refused = state->uncorrectable = state->table_error = false;
        state->trigger[0] = state->trigger[1] = state->idle = state->inject = state->boundaries = 0;
        state->commit_reason = state->commit_entry = 0;
    }
    if (fake->training == HELD)
        start_training(fake);
}

void awg_fake_pin(awg_fake *fake, unsigned pin)
{
    unsigned index, condition;

    update(fake);
    if (pin >= AWG_PIN_CONFIG_LENGTH || !(fake->pin_config[pin] & AWG_PIN_CONFIG_EDGE_MASK))
        return;
    for (index = 0; index < AWG_CHANNEL_COUNT; index++)
        for (condition = 0; condition < 2u; condition++) {
            unsigned source = fake->channels[index].trigger[condition] & AWG_CHANNEL_TRIGGER_SOURCE_MASK;

            if (source == AWG_CHANNEL_TRIGGER_SOURCE_PIN0 + pin || source == AWG_CHANNEL_TRIGGER_SOURCE_ANY) {
                trigger_channel(fake, index, condition);
                break;
            }
        }
}

size_t awg_fake_push_records(awg_fake *fake, const uint32_t *records, size_t count)
{
    size_t index, stored = 0;

    for (index = 0; index < count; index++)
        stored += store(fake, records[index]);
    move_records(fake);
    return stored;
}

size_t awg_fake_fill_ring(awg_fake *fake, uint32_t first_upper)
{
    size_t added = 0;

    if (!ensure_slots(fake))
        return 0;
    move_records(fake);
    while (ring_room(fake)) {
        fake->slots[fake->write_position % RING_SLOTS] = 1u << 31 | ((first_upper + (uint32_t)added) & 0x1FFFFFFFu);
        fake->write_position = (fake->write_position + 1u) % POSITIONS;
        added++;
    }
    move_records(fake);
    return added;
}

void awg_fake_set_eye(awg_fake *fake, unsigned first, unsigned last)
{
    fake->eye_first = first;
    fake->eye_last = last;
}

void awg_fake_fail_trainings(awg_fake *fake, unsigned count)
{
    fake->fail_next = count;
}

void awg_fake_move_eye_off(awg_fake *fake)
{
    fake->eye_off = true;
}

void awg_fake_time_out_reads(awg_fake *fake, size_t count)
{
    fake->timed_out_reads = count;
}

/* Inspection */

uint32_t awg_fake_peek(const awg_fake *fake, uint32_t address)
{
    uint32_t value;

    read_register((awg_fake *)fake, address, &value, true);
    return value;
}

uint64_t awg_fake_writes_at(const awg_fake *fake, uint32_t address)
{
    const written *entry = find_write(fake, address);

    return entry ? entry->count : 0;
}

uint32_t awg_fake_last_write(const awg_fake *fake, uint32_t address)
{
    const written *entry = find_write(fake, address);

    return entry ? entry->last : 0;
}

uint64_t awg_fake_waveform_word(const awg_fake *fake, unsigned channel_index, unsigned word)
{
    return channel_index < AWG_CHANNEL_COUNT && word < WAVE_WORDS ? fake->channels[channel_index].wave[word] : 0;
}

uint64_t awg_fake_table_entry(const awg_fake *fake, unsigned channel_index, unsigned entry)
{
    return channel_index < AWG_CHANNEL_COUNT && entry < TABLE_DEPTH ? fake->channels[channel_index].table[entry] : 0;
}

uint32_t awg_fake_ring_record(const awg_fake *fake, uint32_t position)
{
    return fake->slots ? fake->slots[position % RING_SLOTS] : 0;
}

uint32_t awg_fake_write_pointer(const awg_fake *fake)
{
    return fake->write_position;
}

uint32_t awg_fake_read_pointer(const awg_fake *fake)
{
    return fake->read_pointer;
}

size_t awg_fake_record_fifo_level(const awg_fake *fake)
{
    return fake->fifo_level;
}

bool awg_fake_retrain_wanted(const awg_fake *fake)
{
    return fake->retrain_wanted;
}

void awg_fake_counts_get(const awg_fake *fake, awg_fake_counts *counts)
{
    *counts = fake->counts;
}
