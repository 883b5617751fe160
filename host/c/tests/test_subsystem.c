/* Subsystem layer against the register map */

#include <string.h>

#include "bench.h"
#include "runner.h"

#define CHANNEL_ADDRESS(channel, offset) ((uint32_t)AWG_CHANNEL_BASE(channel) + (offset))

/* Entries and their payloads as Entry.pack() of the Python library gives them */
static const struct {
    awg_entry entry;
    uint64_t payload;
} packed_entries[] = {
    {{0, 64, 1, 511, 0, 0, 0, 1, 0}, 0x000ff800807e0001ull},
    {{100, 101, 2, 1, 3, 1, 2, 1, 0}, 0x0030080100c80c93ull},
    {{4095, 16384, 4095, 511, 279, 2, 1, 0, 0}, 0x117fffffffffffecull},
    {{5, 143, 0, 0, 0, 0, 0, 1, 5}, 0xa0000000011c00a1ull},
};

/* Samples 0, 1, -1, 32767, -32768, 0x1234 and -2 as pack_samples() gives them, the last word padded */
static const int16_t samples[] = {0, 1, -1, 32767, -32768, 0x1234, -2};
static const uint64_t sample_payloads[] = {0x7fffffff00010000ull, 0x0000fffe12348000ull};

static void table_entries_pack_as_the_python_library(void)
{
    size_t index;

    for (index = 0; index < sizeof packed_entries / sizeof packed_entries[0]; index++) {
        uint64_t payload = 0;
        awg_entry back;

        CHECK(awg_entry_pack(&packed_entries[index].entry, &payload) == AWG_OK);
        CHECK_EQUAL(payload, packed_entries[index].payload);
        memset(&back, 0xFF, sizeof back);
        awg_entry_unpack(packed_entries[index].payload, &back);
        CHECK(memcmp(&back, &packed_entries[index].entry, sizeof back) == 0);
    }
}

/* A field that does not fit is refused, as put() of the Python library refuses it */
static void table_entry_fields_that_do_not_fit_are_refused(void)
{
    awg_entry entry = awg_entry_make(0, 64, 1, AWG_END);
    uint64_t payload;

    entry.start_word = 4096;
    CHECK(awg_entry_pack(&entry, &payload) == AWG_ERROR_ARGUMENT);
    entry = awg_entry_make(0, 16385, 1, AWG_END);
    CHECK(awg_entry_pack(&entry, &payload) == AWG_ERROR_ARGUMENT);
    entry = awg_entry_make(0, 0, 1, AWG_END);
    CHECK(awg_entry_pack(&entry, &payload) == AWG_ERROR_ARGUMENT);
    entry = awg_entry_make(0, 64, 4096, AWG_END);
    CHECK(awg_entry_pack(&entry, &payload) == AWG_ERROR_ARGUMENT);
    entry = awg_entry_make(0, 64, 1, 512);
    CHECK(awg_entry_pack(&entry, &payload) == AWG_ERROR_ARGUMENT);
    entry = awg_entry_make(0, 64, 1, AWG_END);
    entry.mode_1 = 4;
    CHECK(awg_entry_pack(&entry, &payload) == AWG_ERROR_ARGUMENT);
    entry.mode_1 = 3;
    CHECK(awg_entry_pack(&entry, &payload) == AWG_OK);
    entry.reserved = 8;
    CHECK(awg_entry_pack(&entry, &payload) == AWG_ERROR_ARGUMENT);
}

static void waveform_words_pack_as_the_python_library(void)
{
    uint64_t payloads[2] = {1, 1};

    CHECK_EQUAL(awg_waveform_words(7), 2);
    CHECK_EQUAL(awg_waveform_words(8), 2);
    CHECK_EQUAL(awg_waveform_words(9), 3);
    awg_waveform_pack(samples, 7, payloads);
    CHECK_EQUAL(payloads[0], sample_payloads[0]);
    CHECK_EQUAL(payloads[1], sample_payloads[1]);
}

/* Each word is written low register first, at 0x2000 + 2w of its channel block */
static void waveform_write_reaches_the_register_map(void)
{
    static const uint32_t expected[][2] = {
        {0x2014u, 0x00010000u}, {0x2015u, 0x7fffffffu}, {0x2016u, 0x12348000u}, {0x2017u, 0x0000fffeu},
    };
    bench bench;
    size_t index;

    REQUIRE(bench_open(&bench, NULL));
    CHECK(awg_waveform_write(&bench.awg, 2, 10, samples, 7) == AWG_OK);
    CHECK_EQUAL(awg_fake_waveform_word(bench.fake, 2, 10), sample_payloads[0]);
    CHECK_EQUAL(awg_fake_waveform_word(bench.fake, 2, 11), sample_payloads[1]);
    CHECK_EQUAL(awg_fake_waveform_word(bench.fake, 1, 10), 0);
    REQUIRE(bench.tap.count == 4);
    for (index = 0; index < 4; index++) {
        CHECK_EQUAL(bench.tap.frames[index].address, CHANNEL_ADDRESS(2, expected[index][0]));
        CHECK_EQUAL(bench.tap.frames[index].first_word, expected[index][1]);
    }

    /* The last word of the memory is 4095 */
    CHECK(awg_waveform_write(&bench.awg, 0, 4094, samples, 7) == AWG_OK);
    CHECK(awg_waveform_write(&bench.awg, 0, 4095, samples, 7) == AWG_ERROR_ARGUMENT);
    CHECK(awg_waveform_write(&bench.awg, 4, 0, samples, 7) == AWG_ERROR_ARGUMENT);
    CHECK_EQUAL(awg_fake_waveform_word(bench.fake, 0, 4095), sample_payloads[1]);
    bench_close(&bench);
}

/* Entries go to 0x0400 + 2e, and entry 280 is unmapped */
static void table_write_reaches_the_register_map(void)
{
    awg_entry entries[2];
    bench bench;
    uint64_t payload;

    REQUIRE(bench_open(&bench, NULL));
    entries[0] = packed_entries[1].entry;
    entries[1] = packed_entries[2].entry;
    CHECK(awg_table_write(&bench.awg, 1, 278, entries, 2) == AWG_OK);
    CHECK_EQUAL(awg_fake_table_entry(bench.fake, 1, 278), packed_entries[1].payload);
    CHECK_EQUAL(awg_fake_table_entry(bench.fake, 1, 279), packed_entries[2].payload);
    REQUIRE(bench.tap.count == 4);
    CHECK_EQUAL(bench.tap.frames[0].address, CHANNEL_ADDRESS(1, 0x0400u + 2u * 278u));
    CHECK_EQUAL(bench.tap.frames[0].first_word, (uint32_t)packed_entries[1].payload);
    CHECK_EQUAL(bench.tap.frames[3].address, CHANNEL_ADDRESS(1, 0x0401u + 2u * 279u));
    CHECK_EQUAL(bench.tap.frames[3].first_word, (uint32_t)(packed_entries[2].payload >> 32));

    /* The library refuses entry 280, and the board answers it with the error response */
    CHECK(awg_table_write(&bench.awg, 1, 279, entries, 2) == AWG_ERROR_ARGUMENT);
    payload = 1;
    CHECK(awg_table_write_payloads(&bench.awg, 1, 280, &payload, 1) == AWG_ERROR_ARGUMENT);
    CHECK(awg_register_write(&bench.awg, CHANNEL_ADDRESS(1, 0x0400u + 2u * 280u), 1) == AWG_ERROR_REFUSED);
    bench_close(&bench);
}

/* Load a 64-sample segment and one entry into channel 0 */
static bool load(bench *bench, bool valid)
{
    int16_t segment[64];
    awg_entry entry = awg_entry_make(0, 64, 1, AWG_END);
    size_t index;

    for (index = 0; index < 64; index++)
        segment[index] = (int16_t)(index * 100);
    entry.valid = valid;
    return awg_waveform_write(&bench->awg, 0, 0, segment, 64) == AWG_OK
           && awg_table_write(&bench->awg, 0, 0, &entry, 1) == AWG_OK;
}

static void commit_passes_or_fails_with_its_reason(void)
{
    awg_commit_result result;
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(load(&bench, true));
    CHECK(awg_commit(&bench.awg, 0, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, CHANNEL_ADDRESS(0, AWG_CHANNEL_COMMAND)), 1);

    REQUIRE(load(&bench, false));
    CHECK(awg_commit(&bench.awg, 0, &result) == AWG_ERROR_COMMIT_FAILED);
    CHECK(!result.passed);
    CHECK_EQUAL(result.reason, 1);
    CHECK_EQUAL(result.entry, 0);
    bench_close(&bench);
}

/* The resent COMMIT meets the first one still committing and is refused, which is not a failure */
static void commit_with_a_lost_response_passes(void)
{
    awg_fake_times times = {10e-6, 3 * AWG_RESPONSE_TIMEOUT, 60e-6, 0};
    awg_commit_result result;
    awg_channel_state state;
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    awg_fake_set_times(bench.fake, &times);
    awg_set_poll_limits(&bench.awg, 100000u, 0);
    REQUIRE(load(&bench, true));
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, CHANNEL_ADDRESS(0, AWG_CHANNEL_COMMAND), 0, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_commit(&bench.awg, 0, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, CHANNEL_ADDRESS(0, AWG_CHANNEL_COMMAND)), 2);
    CHECK(awg_channel_status(&bench.awg, 0, NULL, &state) == AWG_OK);
    CHECK(!state.refused);
    CHECK(state.commit_passed);

    /* The channel can run after it */
    CHECK(awg_run(&bench.awg, 0) == AWG_OK);
    CHECK(awg_channel_status(&bench.awg, 0, NULL, &state) == AWG_OK);
    CHECK(state.armed && !state.refused);
    bench_close(&bench);
}

/* A lost COMMIT request is sent again and made once */
static void commit_with_a_lost_request_passes(void)
{
    awg_commit_result result;
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(load(&bench, true));
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, CHANNEL_ADDRESS(0, AWG_CHANNEL_COMMAND), 0, AWG_FAKE_LOSE_REQUEST));
    CHECK(awg_commit(&bench.awg, 0, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, CHANNEL_ADDRESS(0, AWG_CHANNEL_COMMAND)), 1);
    bench_close(&bench);
}

/* COMMIT and memory writes while armed are refused and set REFUSED, the memory unchanged */
static void commit_and_memory_writes_while_armed_are_refused(void)
{
    awg_commit_result result;
    awg_channel_state state;
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(load(&bench, true));
    REQUIRE(awg_commit(&bench.awg, 0, &result) == AWG_OK);
    REQUIRE(awg_run(&bench.awg, 0) == AWG_OK);
    CHECK(awg_commit(&bench.awg, 0, &result) == AWG_ERROR_COMMAND);

    CHECK(awg_channel_status_clear(&bench.awg, 0, AWG_STICKY_ALL) == AWG_OK);
    CHECK(awg_waveform_write(&bench.awg, 0, 0, samples, 7) == AWG_OK);
    CHECK(awg_fake_waveform_word(bench.fake, 0, 0) != sample_payloads[0]);
    CHECK(awg_channel_status(&bench.awg, 0, NULL, &state) == AWG_OK);
    CHECK(state.refused && state.armed);
    CHECK(awg_channel_status_clear(&bench.awg, 0, 1u << 4) == AWG_ERROR_ARGUMENT);
    bench_close(&bench);
}

/* A software trigger starts an armed channel, and CHANNEL_ENABLE keeps its clock */
static void trigger_plays_and_enable_keeps_a_busy_channel(void)
{
    awg_commit_result result;
    awg_channel_state state;
    unsigned running = 0;
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(load(&bench, true));
    REQUIRE(awg_commit(&bench.awg, 0, &result) == AWG_OK);
    CHECK(awg_trigger_set(&bench.awg, 0, 0, AWG_CHANNEL_TRIGGER_SOURCE_SOFTWARE, 16) == AWG_OK);
    CHECK_EQUAL(peek(&bench, CHANNEL_ADDRESS(0, AWG_CHANNEL_TRIGGER)), 1u | 16u << 8);
    CHECK(awg_sync_run(&bench.awg, 1u) == AWG_OK);
    CHECK(awg_channel_enable(&bench.awg, 0x2u, &running) == AWG_OK);
    CHECK_EQUAL(running, 0x3u);
    CHECK(awg_channel_status(&bench.awg, 0, NULL, &state) == AWG_OK);
    CHECK(state.armed && state.refused);

    /* The 64-sample entry plays once and ends long before the next frame */
    CHECK(awg_software_trigger(&bench.awg, 1u, 0) == AWG_OK);
    CHECK(awg_channel_status(&bench.awg, 0, NULL, &state) == AWG_OK);
    CHECK(!state.armed && !state.playing);
    CHECK_EQUAL(peek(&bench, CHANNEL_ADDRESS(0, AWG_CHANNEL_BOUNDARY_COUNT)), 2);
    CHECK(awg_sync_run(&bench.awg, 0x10u) == AWG_ERROR_ARGUMENT);
    bench_close(&bench);
}

/* RUN and SYNC_RUN give AWG_REPEATED when a lost frame made them go out twice, and STOP gives AWG_OK */
static void repeated_run_is_reported(void)
{
    uint32_t command = CHANNEL_ADDRESS(0, AWG_CHANNEL_COMMAND);
    awg_commit_result result;
    awg_channel_state state;
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(load(&bench, true));
    REQUIRE(awg_commit(&bench.awg, 0, &result) == AWG_OK);

    /* Send RUN once */
    CHECK(awg_run(&bench.awg, 0) == AWG_OK);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, command), 2);
    CHECK(awg_stop(&bench.awg, 0) == AWG_OK);

    /* Lose the response, so that the second copy finds the channel armed and is refused */
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, command, 0, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_run(&bench.awg, 0) == AWG_REPEATED);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, command), 5);
    CHECK(awg_channel_status(&bench.awg, 0, NULL, &state) == AWG_OK);
    CHECK(state.armed && state.refused);

    /* Lose the response of STOP, whose second copy finds the channel idle */
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, command, 0, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_stop(&bench.awg, 0) == AWG_OK);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, command), 7);
    CHECK(awg_channel_status_clear(&bench.awg, 0, AWG_STICKY_ALL) == AWG_OK);

    /* Lose the request, so that RUN goes out twice and is made once */
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, command, 0, AWG_FAKE_LOSE_REQUEST));
    CHECK(awg_run(&bench.awg, 0) == AWG_REPEATED);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, command), 8);
    CHECK(awg_channel_status(&bench.awg, 0, NULL, &state) == AWG_OK);
    CHECK(state.armed && !state.refused);
    CHECK(awg_stop(&bench.awg, 0) == AWG_OK);

    /* Send SYNC_RUN once, then with its response lost */
    CHECK(awg_sync_run(&bench.awg, 1u) == AWG_OK);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, AWG_SYNC_RUN), 1);
    CHECK(awg_sync_stop(&bench.awg, 1u) == AWG_OK);
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_SYNC_RUN, 0, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_sync_run(&bench.awg, 1u) == AWG_REPEATED);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, AWG_SYNC_RUN), 3);
    CHECK(awg_channel_status(&bench.awg, 0, NULL, &state) == AWG_OK);
    CHECK(state.armed && state.refused);
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_SYNC_STOP, 0, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_sync_stop(&bench.awg, 1u) == AWG_OK);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, AWG_SYNC_STOP), 3);
    bench_close(&bench);
}

/* A COMMIT that never ends stops at the poll limit */
static void commit_poll_limit_gives_a_time_out(void)
{
    awg_fake_times times = {10e-6, 1.0, 60e-6, 0};
    awg_commit_result result;
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    awg_fake_set_times(bench.fake, &times);
    awg_set_poll_limits(&bench.awg, 50, 0);
    REQUIRE(load(&bench, true));
    CHECK(awg_commit(&bench.awg, 0, &result) == AWG_ERROR_TIMEOUT);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_READ, CHANNEL_ADDRESS(0, AWG_CHANNEL_STATUS)), 51);
    bench_close(&bench);
}

/* A window of the idle channel holds its idle sample with bit 0 clear and no marker */
static void window_capture_reads_the_idle_sample(void)
{
    static int16_t window[AWG_WINDOW_SAMPLES];
    static uint8_t markers[AWG_WINDOW_SAMPLES];
    bench bench;
    size_t index, wrong = 0;

    REQUIRE(bench_open(&bench, NULL));
    CHECK(awg_idle_set(&bench.awg, 1, -1234) == AWG_OK);
    memset(markers, 1, sizeof markers);
    CHECK(awg_window_capture(&bench.awg, 1, false, 16, window, markers) == AWG_OK);
    for (index = 0; index < AWG_WINDOW_SAMPLES; index++)
        wrong += window[index] != -1234 || markers[index] != 0;
    CHECK_EQUAL(wrong, 0);
    CHECK_EQUAL(peek(&bench, AWG_WINDOW_CONTROL), 1u | 16u << 16);
    bench_close(&bench);
}

static const test_case cases[] = {
    {"subsystem: table_entries_pack_as_the_python_library", table_entries_pack_as_the_python_library},
    {"subsystem: table_entry_fields_that_do_not_fit_are_refused", table_entry_fields_that_do_not_fit_are_refused},
    {"subsystem: waveform_words_pack_as_the_python_library", waveform_words_pack_as_the_python_library},
    {"subsystem: waveform_write_reaches_the_register_map", waveform_write_reaches_the_register_map},
    {"subsystem: table_write_reaches_the_register_map", table_write_reaches_the_register_map},
    {"subsystem: commit_passes_or_fails_with_its_reason", commit_passes_or_fails_with_its_reason},
    {"subsystem: commit_with_a_lost_response_passes", commit_with_a_lost_response_passes},
    {"subsystem: commit_with_a_lost_request_passes", commit_with_a_lost_request_passes},
    {"subsystem: commit_and_memory_writes_while_armed_are_refused", commit_and_memory_writes_while_armed_are_refused},
    {"subsystem: trigger_plays_and_enable_keeps_a_busy_channel", trigger_plays_and_enable_keeps_a_busy_channel},
    {"subsystem: repeated_run_is_reported", repeated_run_is_reported},
    {"subsystem: commit_poll_limit_gives_a_time_out", commit_poll_limit_gives_a_time_out},
    {"subsystem: window_capture_reads_the_idle_sample", window_capture_reads_the_idle_sample},
};

const test_group subsystem_tests = GROUP(cases);
