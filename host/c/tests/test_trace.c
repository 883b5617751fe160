/* Trace ring procedure and eye check against the fake board */

#include <stdlib.h>
#include <string.h>

#include "bench.h"
#include "runner.h"

#define SMALL_BATCH 64u

/* True when the reader kept exactly these records, in order */
static bool kept_exactly(const bench *bench, const uint32_t *expected, size_t count)
{
    const uint32_t *records;
    size_t kept;

    awg_trace_records(bench->trace, &records, &kept);
    return kept == count && (!count || memcmp(records, expected, count * sizeof *records) == 0);
}

static size_t kept_count(const bench *bench)
{
    const uint32_t *records;
    size_t kept;

    awg_trace_records(bench->trace, &records, &kept);
    return kept;
}

/* Data words of the HRAM_RETRAIN writes in the order sent, and their count */
static size_t retrain_words(const bench *bench, uint32_t *words, size_t size)
{
    size_t index, count = 0;

    for (index = 0; index < bench->tap.count; index++) {
        const sent_frame *frame = &bench->tap.frames[index];

        if (frame->opcode == AWG_OPCODE_WRITE && frame->address == AWG_HRAM_RETRAIN && count < size)
            words[count++] = frame->first_word;
    }
    return count;
}

/* Open a bench with a reader that has made its first retrain, and push count records of channel 0 */
static bool start(bench *bench, bool eye_check, uint32_t batch, uint32_t *records, size_t count)
{
    awg_trace_options options = reader_options(eye_check, batch);

    options.margin = 8;
    if (!bench_open(bench, &options) || awg_trace_retrain(bench->trace, NULL) != AWG_OK)
        return false;
    make_records(records, count, 0, 0);
    return awg_fake_push_records(bench->fake, records, count) == count;
}

static void drain_keeps_every_record_once(void)
{
    uint32_t records[1000];
    const awg_event *events;
    size_t count;
    bench bench;

    REQUIRE(start(&bench, false, 0, records, 1000));
    CHECK(awg_trace_drain(bench.trace, 0) == AWG_OK);
    CHECK(kept_exactly(&bench, records, 1000));
    CHECK_EQUAL(awg_fake_read_pointer(bench.fake), 1000);
    awg_trace_events(bench.trace, &events, &count);
    CHECK_EQUAL(count, 999);
    CHECK(count == 999 && events[0].code == 1 && events[998].entry == (999u & 0x1FFu));
    bench_close(&bench);
}

/* A lost trace read frame is not sent again, and the ring procedure reads its records again */
static void lost_trace_response_is_read_again(void)
{
    uint32_t records[1000];
    awg_trace_counts counts;
    awg_port_counts port;
    bench bench;

    REQUIRE(start(&bench, false, 0, records, 1000));
    REQUIRE(add_rule(&bench, AWG_OPCODE_TRACE, AWG_FAKE_ANY_ADDRESS, 1, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_trace_drain(bench.trace, 0) == AWG_OK);
    CHECK(kept_exactly(&bench, records, 1000));
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.discarded, 255);
    awg_port_counts_get(bench.port, &port);
    CHECK_EQUAL(port.frames_resent, 0);
    CHECK_EQUAL(awg_fake_rules_pending(bench.fake), 0);
    bench_close(&bench);
}

/* The pointer write was made but no response came, so step 1 finds the read pointer moved and keeps the records */
static void lost_pointer_write_responses_keep_their_records(void)
{
    uint32_t records[1000];
    awg_trace_counts counts;
    bench bench;
    unsigned attempt;

    REQUIRE(start(&bench, false, 0, records, 1000));
    for (attempt = 0; attempt < AWG_ATTEMPTS; attempt++)
        REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_TRACE_READ_POINTER, attempt, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_trace_drain(bench.trace, 0) == AWG_OK);
    CHECK(kept_exactly(&bench, records, 1000));
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.discarded, 0);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_TRACE_READ_POINTER), AWG_ATTEMPTS);
    bench_close(&bench);
}

/* A refused pointer write sends the procedure back to step 1, which reads the records again */
static void refused_pointer_write_reads_the_records_again(void)
{
    uint32_t records[1000];
    awg_trace_counts counts;
    bench bench;

    REQUIRE(start(&bench, false, 0, records, 1000));
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_TRACE_READ_POINTER, 0, AWG_FAKE_ERROR_RESPONSE));
    CHECK(awg_trace_drain(bench.trace, 0) == AWG_OK);
    CHECK(kept_exactly(&bench, records, 1000));
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.discarded, 1000);
    bench_close(&bench);
}

/* A clk_hram reset empties the ring, so the pending records are lost and later ones are kept */
static void ring_reset_loses_the_pending_records(void)
{
    uint32_t records[300], later[100];
    awg_trace_counts counts;
    uint64_t resets;
    size_t received = 0;
    bool kept = true;
    bench bench;

    REQUIRE(start(&bench, false, 0, records, 300));
    awg_trace_counts_get(bench.trace, &counts);
    resets = counts.ring_resets;
    CHECK(awg_trace_read_records(bench.trace, 255, &received) == AWG_OK);
    CHECK_EQUAL(received, 255);
    awg_fake_hram_reset(bench.fake);
    CHECK(awg_trace_validate(bench.trace, true, &kept) == AWG_OK);
    CHECK(!kept);
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.lost, 255);
    CHECK_EQUAL(counts.ring_resets, resets + 1u);
    CHECK(!(peek(&bench, AWG_TRACE_STATUS) & AWG_TRACE_STATUS_RING_RESET_MASK));

    make_records(later, 100, 1, 500);
    REQUIRE(awg_fake_push_records(bench.fake, later, 100) == 100);
    CHECK(awg_trace_drain(bench.trace, 0) == AWG_OK);
    CHECK(kept_exactly(&bench, later, 100));
    bench_close(&bench);
}

/* With the check, a batch is kept when the new passing run holds its setting with the margin */
static void eye_check_keeps_a_batch_inside_the_margin(void)
{
    uint32_t records[SMALL_BATCH];
    awg_trace_counts counts;
    bench bench;

    REQUIRE(start(&bench, true, SMALL_BATCH, records, SMALL_BATCH));
    CHECK(awg_trace_drain(bench.trace, 0) == AWG_OK);
    CHECK(kept_exactly(&bench, records, SMALL_BATCH));
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.checks, 1);
    CHECK_EQUAL(counts.rereads, 0);
    CHECK_EQUAL(counts.setting, 68);
    bench_close(&bench);
}

/* Records uploaded with the setting outside the eye arrive inverted, and the check sends them back */
static void eye_check_reads_a_batch_again(void)
{
    uint32_t records[SMALL_BATCH];
    awg_trace_counts counts;
    size_t received = 0;
    bool kept = true;
    bench bench;
    awg_trace_options options = reader_options(true, SMALL_BATCH);

    options.margin = 8;
    REQUIRE(bench_open(&bench, &options));
    REQUIRE(awg_trace_retrain(bench.trace, NULL) == AWG_OK);
    awg_fake_move_eye_off(bench.fake);
    awg_fake_set_eye(bench.fake, 44, 72);
    make_records(records, SMALL_BATCH, 0, 0);
    REQUIRE(awg_fake_push_records(bench.fake, records, SMALL_BATCH) == SMALL_BATCH);

    CHECK(awg_trace_read_records(bench.trace, 255, &received) == AWG_OK);
    CHECK_EQUAL(received, SMALL_BATCH);
    CHECK(awg_trace_validate(bench.trace, true, &kept) == AWG_OK);
    CHECK(!kept);
    CHECK_EQUAL(kept_count(&bench), 0);
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.rereads, 1);
    CHECK_EQUAL(counts.reread_records, SMALL_BATCH);
    CHECK_EQUAL(counts.setting, 56);

    /* Read at the new setting, which the same eye holds with the margin */
    CHECK(awg_trace_drain(bench.trace, 0) == AWG_OK);
    CHECK(kept_exactly(&bench, records, SMALL_BATCH));
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.checks, 2);
    CHECK_EQUAL(counts.rereads, 1);
    bench_close(&bench);
}

/* first + m <= s <= last - m at s = 68 and m = 8, on both edges */
static void eye_check_margin_boundary(void)
{
    static const struct {
        unsigned first, last;
        bool kept;
    } cases[] = {{60, 76, true}, {64, 76, false}, {60, 72, false}, {44, 96, true}};
    size_t index;

    for (index = 0; index < sizeof cases / sizeof cases[0]; index++) {
        uint32_t records[SMALL_BATCH];
        awg_trace_counts counts;
        size_t received = 0;
        bool kept = !cases[index].kept;
        bench bench;

        REQUIRE(start(&bench, true, SMALL_BATCH, records, SMALL_BATCH));
        CHECK(awg_trace_read_records(bench.trace, 255, &received) == AWG_OK);
        awg_fake_set_eye(bench.fake, cases[index].first, cases[index].last);
        CHECK(awg_trace_validate(bench.trace, true, &kept) == AWG_OK);
        CHECK_EQUAL(kept, cases[index].kept);
        awg_trace_counts_get(bench.trace, &counts);
        CHECK_EQUAL(counts.rereads, cases[index].kept ? 0u : 1u);
        CHECK_EQUAL(kept_count(&bench), cases[index].kept ? SMALL_BATCH : 0u);
        bench_close(&bench);
    }
}

/* On a full ring the check's retrain is refused for room, 16 records are released unchecked and it is sent again */
static void full_ring_releases_exactly_16_records_unchecked(void)
{
    uint32_t records[SMALL_BATCH], words[4];
    const awg_range *ranges;
    awg_fake_counts fake;
    awg_trace_counts counts;
    size_t received = 0, range_count = 0;
    bool kept = false;
    bench bench;

    REQUIRE(start(&bench, true, 0, records, SMALL_BATCH));
    CHECK(awg_trace_read_records(bench.trace, 255, &received) == AWG_OK);
    CHECK_EQUAL(received, SMALL_BATCH);
    CHECK(awg_fake_fill_ring(bench.fake, 0) > 0);

    CHECK(awg_trace_validate(bench.trace, true, &kept) == AWG_OK);
    CHECK(kept);
    CHECK(kept_exactly(&bench, records, SMALL_BATCH));
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.unchecked, AWG_RETRAIN_ROOM);
    CHECK_EQUAL(counts.checks, 1);
    awg_trace_unchecked_ranges(bench.trace, &ranges, &range_count);
    CHECK_EQUAL(range_count, 1);
    CHECK(range_count == 1 && ranges[0].first == 0 && ranges[0].count == AWG_RETRAIN_ROOM);
    awg_fake_counts_get(bench.fake, &fake);
    CHECK_EQUAL(fake.retrains_refused, 1);
    CHECK_EQUAL(fake.retrains_accepted, 2);
    CHECK_EQUAL(awg_fake_read_pointer(bench.fake), SMALL_BATCH);

    /* The write after the release carries the same count as the refused one */
    REQUIRE(retrain_words(&bench, words, 4) == 3);
    CHECK_EQUAL(words[2], words[1]);
    bench_close(&bench);
}

/* An error response with room in the ring came from a core reset or a late answer, so nothing is released */
static void refusal_with_room_releases_nothing(void)
{
    uint32_t records[SMALL_BATCH];
    awg_trace_counts counts;
    size_t received = 0;
    bool kept = false;
    bench bench;

    REQUIRE(start(&bench, true, 0, records, SMALL_BATCH));
    CHECK(awg_trace_read_records(bench.trace, 255, &received) == AWG_OK);
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN, 0, AWG_FAKE_ERROR_RESPONSE));
    CHECK(awg_trace_validate(bench.trace, true, &kept) == AWG_OK);
    CHECK(kept);
    CHECK(kept_exactly(&bench, records, SMALL_BATCH));
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.unchecked, 0);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 3);
    bench_close(&bench);
}

/* Records that a read time-out filled with ones are discarded, the bit is cleared alone and the records read again */
static void read_time_out_resynchronizes_and_keeps_no_fill(void)
{
    uint32_t records[300];
    const uint32_t *kept;
    const sent_frame *clear;
    awg_trace_counts counts;
    size_t count, index, cleared, ones = 0;
    bench bench;

    REQUIRE(start(&bench, false, 0, records, 0));
    awg_fake_time_out_reads(bench.fake, 10);
    make_records(records, 300, 0, 0);
    REQUIRE(awg_fake_push_records(bench.fake, records, 300) == 300);
    CHECK(peek(&bench, AWG_TRACE_STATUS) & AWG_TRACE_STATUS_READ_TIMEOUT_MASK);

    CHECK(awg_trace_drain(bench.trace, 0) == AWG_OK);
    CHECK(kept_exactly(&bench, records, 300));
    awg_trace_records(bench.trace, &kept, &count);
    for (index = 0; index < count; index++)
        ones += kept[index] == 0xFFFFFFFFu;
    CHECK_EQUAL(ones, 0);
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.read_timeouts, 1);
    CHECK_EQUAL(counts.discarded, 300);
    CHECK_EQUAL(counts.received, 600);
    CHECK_EQUAL(awg_fake_read_pointer(bench.fake), 300);

    /* Clear bit 30 alone, ahead of a rewind and of the first read-pointer write */
    CHECK(!(peek(&bench, AWG_TRACE_STATUS) & AWG_TRACE_STATUS_READ_TIMEOUT_MASK));
    clear = sent_last(&bench, AWG_OPCODE_WRITE, AWG_TRACE_STATUS_CLEAR);
    REQUIRE(clear);
    cleared = (size_t)(clear - bench.tap.frames);
    CHECK_EQUAL(clear->first_word, AWG_TRACE_STATUS_CLEAR_READ_TIMEOUT_MASK);
    CHECK(sent_last(&bench, AWG_OPCODE_WRITE, AWG_TRACE_REWIND) > clear);
    CHECK(sent_index(&bench, AWG_OPCODE_WRITE, AWG_TRACE_READ_POINTER, 0) > cleared);
    bench_close(&bench);
}

static const test_case cases[] = {
    {"trace: drain_keeps_every_record_once", drain_keeps_every_record_once},
    {"trace: lost_trace_response_is_read_again", lost_trace_response_is_read_again},
    {"trace: lost_pointer_write_responses_keep_their_records", lost_pointer_write_responses_keep_their_records},
    {"trace: refused_pointer_write_reads_the_records_again", refused_pointer_write_reads_the_records_again},
    {"trace: ring_reset_loses_the_pending_records", ring_reset_loses_the_pending_records},
    {"trace: eye_check_keeps_a_batch_inside_the_margin", eye_check_keeps_a_batch_inside_the_margin},
    {"trace: eye_check_reads_a_batch_again", eye_check_reads_a_batch_again},
    {"trace: eye_check_margin_boundary", eye_check_margin_boundary},
    {"trace: full_ring_releases_exactly_16_records_unchecked", full_ring_releases_exactly_16_records_unchecked},
    {"trace: refusal_with_room_releases_nothing", refusal_with_room_releases_nothing},
    {"trace: read_time_out_resynchronizes_and_keeps_no_fill", read_time_out_resynchronizes_and_keeps_no_fill},
};

const test_group trace_tests = GROUP(cases);
