/* Port against the fake board */

#include <string.h>

#include "bench.h"
#include "runner.h"

#define TIMEOUT AWG_RESPONSE_TIMEOUT

static void single_read_and_write(void)
{
    bench bench;
    uint32_t value = 0;
    awg_port_counts counts;

    REQUIRE(bench_open(&bench, NULL));
    CHECK(awg_port_write(bench.port, AWG_SCRATCH, (const uint32_t[]){0xCAFEF00Du}, 1) == AWG_OK);
    CHECK(awg_port_read(bench.port, AWG_SCRATCH, 1, &value) == AWG_OK);
    CHECK_EQUAL(value, 0xCAFEF00Du);
    CHECK(awg_check_id(&bench.awg) == AWG_OK);
    awg_port_counts_get(bench.port, &counts);
    CHECK_EQUAL(counts.frames_sent, 4);
    CHECK_EQUAL(counts.frames_resent, 0);
    CHECK_EQUAL(sent_total(&bench), 4);
    bench_close(&bench);
}

/* A lost request is sent again after the time-out with a new tag */
static void lost_request_is_sent_again_with_a_new_tag(void)
{
    bench bench;
    uint32_t value = 0;
    awg_port_counts counts;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(awg_port_write(bench.port, AWG_SCRATCH, (const uint32_t[]){0x1234u}, 1) == AWG_OK);
    REQUIRE(add_rule(&bench, AWG_OPCODE_READ, AWG_SCRATCH, 0, AWG_FAKE_LOSE_REQUEST));
    CHECK(awg_port_read(bench.port, AWG_SCRATCH, 1, &value) == AWG_OK);
    CHECK_EQUAL(value, 0x1234u);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_READ, AWG_SCRATCH), 2);
    REQUIRE(bench.tap.count == 3);
    CHECK(bench.tap.frames[1].tag != bench.tap.frames[2].tag);
    CHECK(awg_fake_now(bench.fake) >= TIMEOUT);
    awg_port_counts_get(bench.port, &counts);
    CHECK_EQUAL(counts.frames_resent, 1);
    bench_close(&bench);
}

/* A lost response is sent again, so the write is made twice and the access interface says so */
static void lost_response_is_sent_again_with_a_new_tag(void)
{
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_SCRATCH, 0, AWG_FAKE_LOSE_RESPONSE));
    CHECK(bench.awg.access.write(bench.awg.access.context, AWG_SCRATCH, 0x55u) == AWG_REPEATED);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, AWG_SCRATCH), 2);
    CHECK_EQUAL(peek(&bench, AWG_SCRATCH), 0x55u);
    REQUIRE(bench.tap.count == 2);
    CHECK(bench.tap.frames[0].tag != bench.tap.frames[1].tag);
    CHECK(awg_fake_now(bench.fake) >= TIMEOUT);
    CHECK(awg_register_write(&bench.awg, AWG_SCRATCH, 0x56u) == AWG_OK);
    bench_close(&bench);
}

/* The response of the first copy comes after the resend and must not answer the next request */
static void late_response_with_an_old_tag_is_dropped(void)
{
    bench bench;
    awg_fake_rule rule;
    awg_port_counts counts;
    uint32_t value = 0;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(awg_port_write(bench.port, AWG_SCRATCH, (const uint32_t[]){0xBADu}, 1) == AWG_OK);
    memset(&rule, 0, sizeof rule);
    rule.opcode = AWG_OPCODE_READ;
    rule.address = AWG_SCRATCH;
    rule.actions = AWG_FAKE_DELAY_RESPONSE;
    rule.delay = 1.5 * TIMEOUT;
    REQUIRE(awg_fake_add_rule(bench.fake, &rule) == AWG_OK);
    CHECK(awg_port_read(bench.port, AWG_SCRATCH, 1, &value) == AWG_OK);
    CHECK_EQUAL(value, 0xBADu);
    CHECK(awg_port_read(bench.port, AWG_ID, 1, &value) == AWG_OK);
    CHECK_EQUAL(value, AWG_ID_RESET);
    awg_port_counts_get(bench.port, &counts);
    CHECK_EQUAL(counts.responses_dropped, 1);
    CHECK_EQUAL(counts.frames_resent, 1);
    bench_close(&bench);
}

/* No response after every attempt is a link error, and the port goes on after it */
static void lost_responses_on_every_attempt_give_a_link_error(void)
{
    bench bench;
    uint32_t value = 7;
    unsigned attempt;

    REQUIRE(bench_open(&bench, NULL));
    for (attempt = 0; attempt < AWG_ATTEMPTS; attempt++)
        REQUIRE(add_rule(&bench, AWG_OPCODE_READ, AWG_ID, attempt, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_port_read(bench.port, AWG_ID, 1, &value) == AWG_ERROR_LINK);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_READ, AWG_ID), AWG_ATTEMPTS);
    CHECK(awg_fake_now(bench.fake) >= AWG_ATTEMPTS * TIMEOUT);
    CHECK(awg_fake_now(bench.fake) < (AWG_ATTEMPTS + 1u) * TIMEOUT);
    CHECK(awg_port_read(bench.port, AWG_ID, 1, &value) == AWG_OK);
    CHECK_EQUAL(value, AWG_ID_RESET);
    bench_close(&bench);
}

/* An error response is an answer, so the frame is not sent again */
static void refused_accesses_are_not_sent_again(void)
{
    bench bench;
    uint32_t value = 7;
    awg_port_counts counts;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(awg_port_write(bench.port, AWG_SCRATCH, (const uint32_t[]){0x11u}, 1) == AWG_OK);

    /* Read-only register, unmapped address and a scripted error response */
    CHECK(awg_port_write(bench.port, AWG_ID, (const uint32_t[]){1u}, 1) == AWG_ERROR_REFUSED);
    CHECK(awg_port_read(bench.port, 0x000007u, 1, &value) == AWG_ERROR_REFUSED);
    CHECK_EQUAL(value, 0);
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_SCRATCH, 0, AWG_FAKE_ERROR_RESPONSE));
    CHECK(awg_register_write(&bench.awg, AWG_SCRATCH, 0x22u) == AWG_ERROR_REFUSED);
    CHECK_EQUAL(peek(&bench, AWG_SCRATCH), 0x11u);
    awg_port_counts_get(bench.port, &counts);
    CHECK_EQUAL(counts.frames_resent, 0);
    CHECK_EQUAL(sent_total(&bench), 4);

    /* A write-only register reads 0 without an error */
    CHECK(awg_port_read(bench.port, AWG_SYNC_RUN, 1, &value) == AWG_OK);
    CHECK_EQUAL(value, 0);
    bench_close(&bench);
}

/* An error response in a burst gives 0 for its word, and the burst goes on */
static void error_response_in_a_burst_reads_zero(void)
{
    bench bench;
    uint32_t words[4] = {9, 9, 9, 9};

    REQUIRE(bench_open(&bench, NULL));
    CHECK(awg_port_read(bench.port, AWG_SYNC_STOP, 4, words) == AWG_ERROR_REFUSED);
    CHECK_EQUAL(words[0], 0);
    CHECK_EQUAL(words[1], AWG_CHANNEL_ENABLE_RESET);
    CHECK_EQUAL(words[2], 0);
    CHECK_EQUAL(words[3], 0);
    CHECK_EQUAL(sent_total(&bench), 1);
    bench_close(&bench);
}

/* A write that times out in the shell gets the error response, counts in HOST_TIMEOUTS and can still land */
static void access_time_out_is_refused_and_counted(void)
{
    bench bench;
    awg_host_counts host;
    uint32_t value = 0;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_SCRATCH, 0, AWG_FAKE_ACCESS_TIMEOUT));
    CHECK(awg_port_write(bench.port, AWG_SCRATCH, (const uint32_t[]){0x77u}, 1) == AWG_ERROR_REFUSED);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_SCRATCH), 1);
    CHECK(awg_host_counts_read(bench.port, &host) == AWG_OK);
    CHECK_EQUAL(host.access_timeouts, 1);
    CHECK(awg_port_read(bench.port, AWG_SCRATCH, 1, &value) == AWG_OK);
    CHECK_EQUAL(value, 0x77u);
    bench_close(&bench);
}

/* Trace read frames and awg_port_write_once go out once, whatever happens to their answer */
static void trace_reads_and_single_writes_are_sent_once(void)
{
    bench bench;
    uint32_t records[AWG_FRAME_MAX_RECORDS];
    size_t received = 99;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(add_rule(&bench, AWG_OPCODE_TRACE, AWG_FAKE_ANY_ADDRESS, 0, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_port_read_trace(bench.port, 255, records, &received) == AWG_ERROR_LINK);
    CHECK_EQUAL(received, 0);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_TRACE, AWG_FAKE_ANY_ADDRESS), 1);

    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_SCRATCH, 0, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_port_write_once(bench.port, AWG_SCRATCH, 0x99u) == AWG_ERROR_LINK);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_SCRATCH), 1);
    CHECK_EQUAL(awg_fake_writes_at(bench.fake, AWG_SCRATCH), 1);

    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_SCRATCH, 0, AWG_FAKE_LOSE_REQUEST));
    CHECK(awg_port_write_once(bench.port, AWG_SCRATCH, 0x9Au) == AWG_ERROR_LINK);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_SCRATCH), 2);
    CHECK_EQUAL(peek(&bench, AWG_SCRATCH), 0x99u);
    bench_close(&bench);
}

/* Bursts are split into frames of 256 words, and the address wraps at 24 bits */
static void long_burst_is_split_and_wraps(void)
{
    static uint32_t words[300];
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    CHECK(awg_port_read(bench.port, 0xFFFF80u, 257, words) == AWG_ERROR_REFUSED);
    REQUIRE(bench.tap.count == 2);
    CHECK_EQUAL(bench.tap.frames[0].address, 0xFFFF80u);
    CHECK_EQUAL(bench.tap.frames[0].length, 256);
    CHECK_EQUAL(bench.tap.frames[1].address, 0x000080u);
    CHECK_EQUAL(bench.tap.frames[1].length, 1);

    /* 300 waveform words written as 256 and 44 */
    CHECK(awg_port_write(bench.port, AWG_CHANNEL_BASE(0) + AWG_CHANNEL_WAVE, words, 300) == AWG_OK);
    REQUIRE(bench.tap.count == 4);
    CHECK_EQUAL(bench.tap.frames[3].address, AWG_CHANNEL_BASE(0) + AWG_CHANNEL_WAVE + 256u);
    CHECK_EQUAL(bench.tap.frames[3].length, 44);
    bench_close(&bench);
}

/* Junk, a response with a bad CRC and a stale response with another tag come before the real one */
static void junk_corrupt_and_stale_responses_are_dropped(void)
{
    static const uint8_t junk[] = {0x00, 0xA5, 0x00, 0x13, 0x5A};
    uint8_t frame[AWG_FRAME_MAX_SIZE];
    awg_port_counts counts;
    uint32_t value = 0;
    size_t size;
    bench bench;

    REQUIRE(bench_open(&bench, NULL));
    REQUIRE(awg_port_write(bench.port, AWG_SCRATCH, (const uint32_t[]){0x600DF00Du}, 1) == AWG_OK);
    put_stale(&bench, junk, sizeof junk);
    REQUIRE(awg_frame_response_encode(AWG_OPCODE_READ, 2, 0, (const uint32_t[]){0xBAD0BAD0u}, 1, frame, sizeof frame,
                                      &size) == AWG_OK);
    frame[6] ^= 0x01u;
    put_stale(&bench, frame, size);
    REQUIRE(awg_frame_response_encode(AWG_OPCODE_READ, 0x80, 0, (const uint32_t[]){0xBAD1BAD1u}, 1, frame, sizeof frame,
                                      &size) == AWG_OK);
    put_stale(&bench, frame, size);

    CHECK(awg_port_read(bench.port, AWG_SCRATCH, 1, &value) == AWG_OK);
    CHECK_EQUAL(value, 0x600DF00Du);
    awg_port_counts_get(bench.port, &counts);
    CHECK_EQUAL(counts.frames_sent, 2);
    CHECK_EQUAL(counts.responses_dropped, 2);
    CHECK_EQUAL(sent_last(&bench, AWG_OPCODE_READ, AWG_SCRATCH)->tag, 2);
    bench_close(&bench);
}

static const test_case cases[] = {
    {"port: single_read_and_write", single_read_and_write},
    {"port: lost_request_is_sent_again_with_a_new_tag", lost_request_is_sent_again_with_a_new_tag},
    {"port: lost_response_is_sent_again_with_a_new_tag", lost_response_is_sent_again_with_a_new_tag},
    {"port: late_response_with_an_old_tag_is_dropped", late_response_with_an_old_tag_is_dropped},
    {"port: lost_responses_on_every_attempt_give_a_link_error", lost_responses_on_every_attempt_give_a_link_error},
    {"port: refused_accesses_are_not_sent_again", refused_accesses_are_not_sent_again},
    {"port: error_response_in_a_burst_reads_zero", error_response_in_a_burst_reads_zero},
    {"port: access_time_out_is_refused_and_counted", access_time_out_is_refused_and_counted},
    {"port: trace_reads_and_single_writes_are_sent_once", trace_reads_and_single_writes_are_sent_once},
    {"port: long_burst_is_split_and_wraps", long_burst_is_split_and_wraps},
    {"port: junk_corrupt_and_stale_responses_are_dropped", junk_corrupt_and_stale_responses_are_dropped},
};

const test_group port_tests = GROUP(cases);
