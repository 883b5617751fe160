/* Unplug and reconnection against the fake board */

#include <string.h>

#include "bench.h"
#include "runner.h"

/* The bridge is unplugged during the response of a trace read frame; the records not yet acknowledged are read
   again after the reconnection, which also retrains before the next read */
static void unplug_during_a_trace_read_and_reconnection(void)
{
    uint32_t records[500];
    const uint32_t *kept;
    awg_reconnection report;
    awg_trace_options options = reader_options(false, 0);
    awg_trace_counts counts;
    size_t received = 0, count;
    bench bench;

    REQUIRE(bench_open(&bench, &options));
    REQUIRE(awg_trace_retrain(bench.trace, NULL) == AWG_OK);
    make_records(records, 500, 2, 0);
    REQUIRE(awg_fake_push_records(bench.fake, records, 500) == 500);
    CHECK(awg_trace_read_records(bench.trace, 255, &received) == AWG_OK);
    CHECK_EQUAL(received, 255);

    REQUIRE(add_rule(&bench, AWG_OPCODE_TRACE, AWG_FAKE_ANY_ADDRESS, 0, AWG_FAKE_UNPLUG_IN_RESPONSE));
    CHECK(awg_trace_read_records(bench.trace, 255, &received) == AWG_ERROR_UNPLUGGED);
    CHECK(awg_fake_unplugged(bench.fake));
    CHECK(awg_register_write(&bench.awg, AWG_SCRATCH, 1) == AWG_ERROR_UNPLUGGED);

    awg_fake_replug(bench.fake);
    CHECK(awg_recover_after_unplug(bench.port, bench.trace, &report) == AWG_OK);
    CHECK(report.read_pointer_valid);
    CHECK_EQUAL(report.read_pointer, 0);
    CHECK_EQUAL(report.host.clock_losses, 1);
    awg_trace_counts_get(bench.trace, &counts);
    CHECK(counts.retrain_due);
    CHECK_EQUAL(counts.discarded, 255);

    CHECK(awg_trace_drain(bench.trace, 0) == AWG_OK);
    awg_trace_records(bench.trace, &kept, &count);
    CHECK_EQUAL(count, 500);
    CHECK(count == 500 && memcmp(kept, records, sizeof records) == 0);
    awg_trace_counts_get(bench.trace, &counts);
    CHECK_EQUAL(counts.retrains, 2);
    CHECK(!counts.retrain_due);
    bench_close(&bench);
}

/* A write cut in its request is never made, and one cut in its response was made; the caller sends it again */
static void unplug_in_a_write_and_reconnection(void)
{
    awg_reconnection report;
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_SCRATCH, 0, AWG_FAKE_UNPLUG_IN_REQUEST));
    CHECK(awg_register_write(&bench.awg, AWG_SCRATCH, 0x1111u) == AWG_ERROR_UNPLUGGED);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, AWG_SCRATCH), 0);
    awg_fake_replug(bench.fake);
    CHECK(awg_recover_after_unplug(bench.port, NULL, &report) == AWG_OK);
    CHECK(!report.read_pointer_valid);
    CHECK(awg_register_write(&bench.awg, AWG_SCRATCH, 0x1111u) == AWG_OK);

    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_SCRATCH, 0, AWG_FAKE_UNPLUG_IN_RESPONSE));
    CHECK(awg_register_write(&bench.awg, AWG_SCRATCH, 0x2222u) == AWG_ERROR_UNPLUGGED);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, AWG_SCRATCH), 2);
    awg_fake_replug(bench.fake);
    CHECK(awg_recover_after_unplug(bench.port, NULL, &report) == AWG_OK);
    CHECK_EQUAL(report.host.clock_losses, 2);
    CHECK(awg_register_write(&bench.awg, AWG_SCRATCH, 0x2222u) == AWG_OK);
    CHECK_EQUAL(peek(&bench, AWG_SCRATCH), 0x2222u);
    bench_close(&bench);
}

/* Stale response bytes left in the stream are flushed before SHELL_ID is read */
static void reconnection_flushes_stale_bytes(void)
{
    uint8_t frame[AWG_FRAME_MAX_SIZE];
    awg_reconnection report;
    uint32_t value = 0;
    size_t size;
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(awg_frame_request(AWG_OPCODE_READ, 0x77, 4, AWG_ID, NULL, frame, sizeof frame, &size) == AWG_OK);
    REQUIRE(awg_stream_send(&bench.tap.stream, frame, size) == AWG_OK);
    CHECK(awg_recover_after_unplug(bench.port, NULL, &report) == AWG_OK);
    CHECK_EQUAL(report.bytes_flushed, 5u + 4u * 4u + 2u);
    CHECK(awg_port_read(bench.port, AWG_SCRATCH, 1, &value) == AWG_OK);
    CHECK_EQUAL(value, 0);
    bench_close(&bench);
}

/* A retrain whose write is cut by an unplug goes on in the ring; the next retrain waits for it and uses its count */
static void unplug_during_a_retrain_write(void)
{
    awg_retrain_result result;
    awg_reconnection report;
    awg_trace_options options = reader_options(false, 0);
    awg_fake_counts counts;
    bench bench;

    REQUIRE(bench_open(&bench, &options));
    REQUIRE(awg_trace_resynchronize(bench.trace, NULL) == AWG_OK);
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN, 0, AWG_FAKE_UNPLUG_IN_RESPONSE));
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_ERROR_UNPLUGGED);
    awg_fake_replug(bench.fake);
    CHECK(awg_recover_after_unplug(bench.port, bench.trace, &report) == AWG_OK);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    awg_fake_counts_get(bench.fake, &counts);
    CHECK_EQUAL(counts.retrains_accepted, 2);
    CHECK_EQUAL(counts.retrains_ignored, 0);
    CHECK_EQUAL((peek(&bench, AWG_HRAM_CAPTURE) & AWG_HRAM_CAPTURE_TRAININGS_MASK) >> AWG_HRAM_CAPTURE_TRAININGS_SHIFT, 3);
    bench_close(&bench);
}

static const test_case cases[] = {
    {"unplug: unplug_during_a_trace_read_and_reconnection", unplug_during_a_trace_read_and_reconnection},
    {"unplug: unplug_in_a_write_and_reconnection", unplug_in_a_write_and_reconnection},
    {"unplug: reconnection_flushes_stale_bytes", reconnection_flushes_stale_bytes},
    {"unplug: unplug_during_a_retrain_write", unplug_during_a_retrain_write},
};

const test_group unplug_tests = GROUP(cases);
