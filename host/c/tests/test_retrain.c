/* Read capture retrain procedure against the fake board */

#include <stdio.h>
#include <string.h>

#include "bench.h"
#include "runner.h"

#define RETRAIN_WORD(count) (AWG_HRAM_RETRAIN_START_MASK | (uint32_t)(count) << AWG_HRAM_RETRAIN_TRAININGS_SHIFT)

static unsigned trainings(const bench *bench)
{
    return (peek(bench, AWG_HRAM_CAPTURE) & AWG_HRAM_CAPTURE_TRAININGS_MASK) >> AWG_HRAM_CAPTURE_TRAININGS_SHIFT;
}

static bool open_reader(bench *bench)
{
    awg_trace_options options = reader_options(false, 0);

    return bench_open(bench, &options);
}

static awg_fake_counts fake_counts(const bench *bench)
{
    awg_fake_counts counts;

    awg_fake_counts_get(bench->fake, &counts);
    return counts;
}

/* The write carries the count last read, and a second retrain follows at once with the next count */
static void retrains_carry_the_count_and_are_not_spaced(void)
{
    awg_retrain_result result;
    const sent_frame *first, *second;
    bench bench;
    double ended;

    REQUIRE(open_reader(&bench));
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK_EQUAL(result.attempts, 1);
    CHECK(result.capture_valid && result.capture & AWG_HRAM_CAPTURE_DONE_MASK);
    first = sent_last(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN);
    REQUIRE(first);
    CHECK_EQUAL(first->first_word, RETRAIN_WORD(1));
    CHECK_EQUAL(trainings(&bench), 2);
    ended = awg_fake_now(bench.fake);

    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    second = sent_last(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN);
    REQUIRE(second && second != first);
    CHECK_EQUAL(second->first_word, RETRAIN_WORD(2));
    CHECK(second->time - ended < 80e-6);
    CHECK_EQUAL(trainings(&bench), 3);
    CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 2);
    bench_close(&bench);
}

/* Answer lost and the write made: HRAM_CAPTURE shows the count moved on, so it is not sent again */
static void lost_answer_of_a_made_retrain_is_not_sent_again(void)
{
    awg_retrain_result result;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN, 0, AWG_FAKE_LOSE_RESPONSE));
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 1);
    CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 1);
    CHECK_EQUAL(trainings(&bench), 2);
    bench_close(&bench);
}

/* Answer lost and the write not made (count c, done): it is sent again once */
static void lost_request_of_a_retrain_is_sent_again(void)
{
    awg_retrain_result result;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN, 0, AWG_FAKE_LOSE_REQUEST));
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 2);
    CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 1);
    CHECK_EQUAL(trainings(&bench), 2);
    bench_close(&bench);
}

/* Step 2: the retrain with c = 1 is made and its answer lost, then a clk_hram reset trains the count back to 1.
   A resend would start a retrain that nobody asked for. */
static void lost_answer_across_a_ring_reset_is_not_sent_again(void)
{
    awg_retrain_result result;
    awg_trace_status status;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN, 0,
                     AWG_FAKE_LOSE_RESPONSE | AWG_FAKE_HRAM_RESET_AFTER));
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK(result.ring_reset);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 1);
    CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 1);
    CHECK_EQUAL(trainings(&bench), 1);
    awg_trace_status_decode(peek(&bench, AWG_TRACE_STATUS), &status);
    CHECK(!status.ring_reset);

    /* The same with the reset before the write, which the training after the reset ignores */
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN, 0,
                     AWG_FAKE_LOSE_RESPONSE | AWG_FAKE_HRAM_RESET_BEFORE));
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.ring_reset);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 2);
    CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 1);
    CHECK_EQUAL(fake_counts(&bench).retrains_ignored, 1);
    CHECK_EQUAL(trainings(&bench), 1);
    bench_close(&bench);
}

/* A held retrain reads bits 30 and 31 as 0 with bit 25 set, and is polled through hold and training */
static void held_retrain_is_polled_until_its_training_ends(void)
{
    awg_fake_times times = {10e-6, 2521.0 / 40e6, 60e-6, 90e-6};
    awg_retrain_result result;
    bench bench;

    REQUIRE(open_reader(&bench));
    awg_fake_set_times(bench.fake, &times);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK(result.held_polls > 0);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 1);
    CHECK_EQUAL(fake_counts(&bench).retrains_ignored, 0);
    CHECK_EQUAL(trainings(&bench), 2);
    bench_close(&bench);
}

/* Step 1 waits out a retrain that another client holds, and then sends its own with the new count */
static void step_one_waits_for_a_held_retrain(void)
{
    awg_fake_times times = {10e-6, 2521.0 / 40e6, 60e-6, 200e-6};
    awg_retrain_result result;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(awg_trace_resynchronize(bench.trace, NULL) == AWG_OK);
    awg_fake_set_times(bench.fake, &times);
    REQUIRE(awg_port_write_once(bench.port, AWG_HRAM_RETRAIN, RETRAIN_WORD(1)) == AWG_OK);
    CHECK(peek(&bench, AWG_HRAM_CAPTURE) & AWG_HRAM_CAPTURE_HELD_MASK);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK_EQUAL(sent_last(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN)->first_word, RETRAIN_WORD(2));
    CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 2);
    CHECK_EQUAL(fake_counts(&bench).retrains_ignored, 0);
    CHECK_EQUAL(trainings(&bench), 3);
    bench_close(&bench);
}

/* An error response with room, after a core reset cleared TRACE_CONTROL: capture is enabled and the write sent again */
static void refusal_after_a_core_reset_restarts_capture(void)
{
    awg_retrain_result result;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(awg_trace_start_capture(bench.trace) == AWG_OK);
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN, 0,
                     AWG_FAKE_ERROR_RESPONSE | AWG_FAKE_CORE_RESET_AFTER));
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK(result.capture_restarted);
    CHECK_EQUAL(peek(&bench, AWG_TRACE_CONTROL), 1);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 2);
    CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 1);

    /* Capture is on again before the write is sent again, so the retrain loses no record */
    CHECK(sent_index(&bench, AWG_OPCODE_WRITE, AWG_TRACE_CONTROL, 1)
          < sent_index(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN, 1));
    bench_close(&bench);
}

/* Step 4: a core reset during an accepted retrain is found by TRACE_CONTROL, and a stopped capture stays stopped */
static void core_reset_during_a_retrain_enables_capture_again(void)
{
    awg_retrain_result result;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(awg_trace_start_capture(bench.trace) == AWG_OK);
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN, 0, AWG_FAKE_CORE_RESET_AFTER));
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed && result.capture_restarted);
    CHECK_EQUAL(peek(&bench, AWG_TRACE_CONTROL), 1);

    REQUIRE(awg_trace_stop_capture(bench.trace) == AWG_OK);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed && !result.capture_restarted);
    CHECK_EQUAL(peek(&bench, AWG_TRACE_CONTROL), 0);
    bench_close(&bench);
}

/* Step 5: three failed retrains disable capture, and the reader then reads nothing by itself */
static void three_failed_retrains_stop_capture(void)
{
    awg_retrain_result result;
    awg_trace_counts counts;
    size_t received = 9;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(awg_trace_start_capture(bench.trace) == AWG_OK);
    awg_fake_fail_trainings(bench.fake, 3);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_ERROR_TRAINING_FAILED);
    CHECK(!result.passed);
    CHECK_EQUAL(result.attempts, AWG_RETRAIN_ATTEMPTS);
    CHECK(result.capture & AWG_HRAM_CAPTURE_FAILED_MASK);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 3);
    CHECK_EQUAL(peek(&bench, AWG_TRACE_CONTROL), 0);
    awg_trace_counts_get(bench.trace, &counts);
    CHECK(counts.training_failed);

    CHECK(awg_trace_read_records(bench.trace, 255, &received) == AWG_ERROR_TRAINING_FAILED);
    CHECK_EQUAL(received, 0);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_TRACE, AWG_FAKE_ANY_ADDRESS), 0);

    /* A retrain on the user's command that passes lifts the stop */
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(awg_trace_read_records(bench.trace, 255, &received) == AWG_OK);
    bench_close(&bench);
}

static void retrain_after_two_failures_passes(void)
{
    awg_retrain_result result;
    bench bench;

    REQUIRE(open_reader(&bench));
    awg_fake_fail_trainings(bench.fake, 2);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK_EQUAL(result.attempts, 3);
    CHECK_EQUAL(trainings(&bench), 4);
    bench_close(&bench);
}

/* Step 3: no result within 1 ms is handled as three failed retrains, with no further write */
static void retrain_without_a_result_in_1_ms_stops_capture(void)
{
    awg_fake_times times = {10e-6, 2521.0 / 40e6, 5e-3, 0};
    awg_retrain_result result;
    bench bench;
    double sent;

    REQUIRE(open_reader(&bench));
    REQUIRE(awg_trace_resynchronize(bench.trace, NULL) == AWG_OK);
    REQUIRE(awg_trace_start_capture(bench.trace) == AWG_OK);
    awg_fake_set_times(bench.fake, &times);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_ERROR_TRAINING_FAILED);
    CHECK(!result.passed);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 1);
    CHECK_EQUAL(peek(&bench, AWG_TRACE_CONTROL), 0);
    REQUIRE(sent_last(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN));
    sent = sent_last(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN)->time;
    CHECK(awg_fake_now(bench.fake) - sent >= AWG_RETRAIN_LIMIT);
    printf("    gave up %.2f ms after the HRAM_RETRAIN write\n", (awg_fake_now(bench.fake) - sent) * 1e3);
    bench_close(&bench);
}

/* A failed first training after a clk_hram reset is retrained by the same steps */
static void failed_first_training_is_retrained(void)
{
    awg_retrain_result result;
    awg_trace_status status;
    bench bench;

    REQUIRE(open_reader(&bench));
    awg_fake_fail_trainings(bench.fake, 1);
    awg_fake_hram_reset(bench.fake);
    CHECK(awg_trace_resynchronize(bench.trace, NULL) == AWG_ERROR_TRAINING_FAILED);
    CHECK(awg_recover_after_failed_training(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK_EQUAL(trainings(&bench), 2);
    CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 1);
    awg_trace_status_decode(peek(&bench, AWG_TRACE_STATUS), &status);
    CHECK(!status.ring_reset && !status.training_failed);
    bench_close(&bench);
}

#define HELD_DONE (AWG_HRAM_CAPTURE_HELD_MASK | AWG_HRAM_CAPTURE_DONE_MASK)
#define HELD_FAILED (AWG_HRAM_CAPTURE_HELD_MASK | AWG_HRAM_CAPTURE_FAILED_MASK)

static awg_capture capture_now(const bench *bench)
{
    awg_capture capture;

    awg_capture_decode(peek(bench, AWG_HRAM_CAPTURE), &capture);
    return capture;
}

/* Step 3: polls of the hold and of the training that show a result beside bit 25 are polled on */
static void held_poll_with_a_result_is_polled_on_in_step_3(void)
{
    static const uint32_t changes[] = {HELD_DONE, HELD_FAILED};
    awg_fake_times times = {10e-6, 2521.0 / 40e6, 60e-6, 100e-6};
    size_t index;

    for (index = 0; index < sizeof changes / sizeof changes[0]; index++) {
        awg_retrain_result result;
        awg_capture capture;
        bench bench;

        REQUIRE(open_reader(&bench));
        REQUIRE(awg_trace_resynchronize(bench.trace, NULL) == AWG_OK);
        awg_fake_set_times(bench.fake, &times);
        set_capture_bits(&bench, changes[index]);
        CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
        CHECK(result.passed);
        CHECK(bench.tap.captures_changed >= 5u);
        CHECK_EQUAL(result.held_polls, bench.tap.captures_changed);
        awg_capture_decode(result.capture, &capture);
        CHECK(capture.done && !capture.held && capture.trainings == 2u);
        CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 1);
        CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 1);
        CHECK_EQUAL(trainings(&bench), 2);
        printf("    0x%08x set in %zu polls, all counted as held\n", (unsigned)changes[index],
               bench.tap.captures_changed);
        bench_close(&bench);
    }
}

/* Step 1: a retrain of another client whose polls show done beside bit 25 is waited out before the count is kept */
static void held_poll_with_a_result_is_waited_out_in_step_1(void)
{
    awg_fake_times times = {10e-6, 2521.0 / 40e6, 60e-6, 200e-6};
    awg_retrain_result result;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(awg_trace_resynchronize(bench.trace, NULL) == AWG_OK);
    awg_fake_set_times(bench.fake, &times);
    REQUIRE(awg_port_write_once(bench.port, AWG_HRAM_RETRAIN, RETRAIN_WORD(1)) == AWG_OK);
    set_capture_bits(&bench, HELD_DONE);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK(bench.tap.captures_changed > 0u);
    CHECK_EQUAL(sent_last(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN)->first_word, RETRAIN_WORD(2));
    CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 2);
    CHECK_EQUAL(fake_counts(&bench).retrains_ignored, 0);
    CHECK_EQUAL(trainings(&bench), 3);
    bench_close(&bench);
}

/* Step 2: after a lost answer, a poll that shows done beside bit 25 with the old count shows the write made */
static void held_poll_with_a_result_shows_a_lost_write_made(void)
{
    awg_fake_times times = {10e-6, 2521.0 / 40e6, 60e-6, AWG_RESPONSE_TIMEOUT + 500e-6};
    awg_retrain_result result;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(awg_trace_resynchronize(bench.trace, NULL) == AWG_OK);
    awg_fake_set_times(bench.fake, &times);
    REQUIRE(add_rule(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN, 0, AWG_FAKE_LOSE_RESPONSE));
    set_capture_bits(&bench, HELD_DONE);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    CHECK(result.passed);
    CHECK(bench.tap.captures_changed > 0u);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 1);
    CHECK_EQUAL(fake_counts(&bench).retrains_accepted, 1);
    CHECK_EQUAL(fake_counts(&bench).retrains_ignored, 0);
    CHECK_EQUAL(trainings(&bench), 2);
    bench_close(&bench);
}

/* The first training after a ring reset is waited for while its polls show done or failed beside bit 25 */
static void held_poll_with_a_result_holds_the_first_training(void)
{
    static const uint32_t changes[] = {HELD_DONE, HELD_FAILED};
    awg_fake_times times = {10e-6, 2521.0 / 40e6, 200e-6, 0};
    size_t index;

    for (index = 0; index < sizeof changes / sizeof changes[0]; index++) {
        awg_trace_counts counts;
        awg_capture capture;
        bench bench;

        REQUIRE(open_reader(&bench));
        REQUIRE(awg_trace_resynchronize(bench.trace, NULL) == AWG_OK);
        awg_fake_set_times(bench.fake, &times);
        awg_fake_hram_reset(bench.fake);
        set_capture_bits(&bench, changes[index]);
        CHECK(awg_trace_resynchronize(bench.trace, NULL) == AWG_OK);
        CHECK(bench.tap.captures_changed >= 5u);
        capture = capture_now(&bench);
        CHECK(capture.done && capture.trainings == 1u);
        awg_trace_counts_get(bench.trace, &counts);
        CHECK_EQUAL(counts.setting, 68);
        CHECK(!(peek(&bench, AWG_TRACE_STATUS) & AWG_TRACE_STATUS_RING_RESET_MASK));
        bench_close(&bench);
    }
}

/* Step 3 on a link whose reads take 40 us: the limit runs on the stream's clock, so the procedure gives up
   after 1 ms and before 1 ms plus two reads and one poll wait from the write (the answer to the write, the read
   in flight at the limit and the wait before it), 1.085 ms */
static void retrain_poll_limit_counts_the_time_of_the_reads(void)
{
    awg_fake_times times = {40e-6, 2521.0 / 40e6, 50e-3, 0};
    awg_retrain_result result;
    const sent_frame *write, *stop;
    double bound = AWG_RETRAIN_LIMIT + 2.0 * times.frame + AWG_TRAINING_POLL;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(awg_trace_resynchronize(bench.trace, NULL) == AWG_OK);
    REQUIRE(awg_trace_start_capture(bench.trace) == AWG_OK);
    awg_fake_set_times(bench.fake, &times);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_ERROR_TRAINING_FAILED);
    CHECK(!result.passed);
    CHECK_EQUAL(sent_count(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN), 1);
    CHECK_EQUAL(peek(&bench, AWG_TRACE_CONTROL), 0);
    write = sent_last(&bench, AWG_OPCODE_WRITE, AWG_HRAM_RETRAIN);
    stop = sent_last(&bench, AWG_OPCODE_WRITE, AWG_TRACE_CONTROL);
    REQUIRE(write && stop && stop->first_word == 0u);
    CHECK(stop->time - write->time >= AWG_RETRAIN_LIMIT);
    CHECK(stop->time - write->time < bound);
    printf("    gave up %.3f ms after the HRAM_RETRAIN write, bound %.3f ms\n", (stop->time - write->time) * 1e3,
           bound * 1e3);
    bench_close(&bench);
}

/* The first training after a ring reset, by the same rule with its own limit, from the TRACE_STATUS read that
   showed ring_reset: after 2 ms and before 2.085 ms */
static void first_training_poll_limit_counts_the_time_of_the_reads(void)
{
    awg_fake_times times = {40e-6, 2521.0 / 40e6, 50e-3, 0};
    const sent_frame *status;
    double bound = AWG_FIRST_TRAINING_LIMIT + 2.0 * times.frame + AWG_TRAINING_POLL, waited;
    bench bench;

    REQUIRE(open_reader(&bench));
    REQUIRE(awg_trace_resynchronize(bench.trace, NULL) == AWG_OK);
    awg_fake_set_times(bench.fake, &times);
    awg_fake_hram_reset(bench.fake);
    CHECK(awg_trace_resynchronize(bench.trace, NULL) == AWG_ERROR_TRACE);
    status = sent_last(&bench, AWG_OPCODE_READ, AWG_TRACE_STATUS);
    REQUIRE(status);
    waited = awg_fake_now(bench.fake) - status->time;
    CHECK(waited >= AWG_FIRST_TRAINING_LIMIT);
    CHECK(waited < bound);
    CHECK(sent_count(&bench, AWG_OPCODE_READ, AWG_HRAM_CAPTURE) > 0u);
    printf("    gave up %.3f ms after the TRACE_STATUS read, bound %.3f ms\n", waited * 1e3, bound * 1e3);
    bench_close(&bench);
}

/* A failed training reads first and last 127 and no-edge 0, and keeps the setting of the last one that passed */
static void failed_training_reads_no_run_and_keeps_its_setting(void)
{
    awg_retrain_result result;
    awg_capture capture;
    bench bench;

    REQUIRE(open_reader(&bench));

    /* Pass with every setting of the sweep, which sets no-edge */
    awg_fake_set_eye(bench.fake, 0, 124);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_OK);
    capture = capture_now(&bench);
    CHECK(capture.done && capture.no_edge);
    CHECK_EQUAL(capture.first_setting, 0);
    CHECK_EQUAL(capture.last_setting, 124);
    CHECK_EQUAL(capture.setting, 60);

    /* Fail three trainings by the fake's control, the eye unchanged */
    awg_fake_fail_trainings(bench.fake, 3);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_ERROR_TRAINING_FAILED);
    CHECK(result.capture_valid);
    CHECK_EQUAL(result.capture, peek(&bench, AWG_HRAM_CAPTURE));
    awg_capture_decode(result.capture, &capture);
    CHECK(capture.failed && !capture.done && !capture.no_edge && !capture.held);
    CHECK_EQUAL(capture.first_setting, 127);
    CHECK_EQUAL(capture.last_setting, 127);
    CHECK_EQUAL(capture.setting, 60);
    CHECK_EQUAL(capture.trainings, 5);

    /* Fail by an eye in which no setting passes */
    awg_fake_set_eye(bench.fake, 1, 0);
    CHECK(awg_trace_retrain(bench.trace, &result) == AWG_ERROR_TRAINING_FAILED);
    capture = capture_now(&bench);
    CHECK(capture.failed && !capture.done && !capture.no_edge);
    CHECK_EQUAL(capture.first_setting, 127);
    CHECK_EQUAL(capture.last_setting, 127);
    CHECK_EQUAL(capture.setting, 60);
    CHECK_EQUAL(capture.trainings, 8);

    /* A failed first training after a reset keeps the setting of 0 that the reset gave */
    awg_fake_set_eye(bench.fake, 0, 124);
    awg_fake_fail_trainings(bench.fake, 1);
    awg_fake_hram_reset(bench.fake);
    CHECK(awg_stream_wait(awg_fake_stream(bench.fake), 100e-6) == AWG_OK);
    capture = capture_now(&bench);
    CHECK(capture.failed && !capture.done && !capture.no_edge);
    CHECK_EQUAL(capture.first_setting, 127);
    CHECK_EQUAL(capture.last_setting, 127);
    CHECK_EQUAL(capture.setting, 0);
    CHECK_EQUAL(capture.trainings, 1);
    bench_close(&bench);
}

static const test_case cases[] = {
    {"retrain: retrains_carry_the_count_and_are_not_spaced", retrains_carry_the_count_and_are_not_spaced},
    {"retrain: lost_answer_of_a_made_retrain_is_not_sent_again", lost_answer_of_a_made_retrain_is_not_sent_again},
    {"retrain: lost_request_of_a_retrain_is_sent_again", lost_request_of_a_retrain_is_sent_again},
    {"retrain: lost_answer_across_a_ring_reset_is_not_sent_again", lost_answer_across_a_ring_reset_is_not_sent_again},
    {"retrain: held_retrain_is_polled_until_its_training_ends", held_retrain_is_polled_until_its_training_ends},
    {"retrain: step_one_waits_for_a_held_retrain", step_one_waits_for_a_held_retrain},
    {"retrain: refusal_after_a_core_reset_restarts_capture", refusal_after_a_core_reset_restarts_capture},
    {"retrain: core_reset_during_a_retrain_enables_capture_again", core_reset_during_a_retrain_enables_capture_again},
    {"retrain: three_failed_retrains_stop_capture", three_failed_retrains_stop_capture},
    {"retrain: retrain_after_two_failures_passes", retrain_after_two_failures_passes},
    {"retrain: retrain_without_a_result_in_1_ms_stops_capture", retrain_without_a_result_in_1_ms_stops_capture},
    {"retrain: failed_first_training_is_retrained", failed_first_training_is_retrained},
    {"retrain: held_poll_with_a_result_is_polled_on_in_step_3", held_poll_with_a_result_is_polled_on_in_step_3},
    {"retrain: held_poll_with_a_result_is_waited_out_in_step_1", held_poll_with_a_result_is_waited_out_in_step_1},
    {"retrain: held_poll_with_a_result_shows_a_lost_write_made", held_poll_with_a_result_shows_a_lost_write_made},
    {"retrain: held_poll_with_a_result_holds_the_first_training", held_poll_with_a_result_holds_the_first_training},
    {"retrain: retrain_poll_limit_counts_the_time_of_the_reads", retrain_poll_limit_counts_the_time_of_the_reads},
    {"retrain: first_training_poll_limit_counts_the_time_of_the_reads",
     first_training_poll_limit_counts_the_time_of_the_reads},
    {"retrain: failed_training_reads_no_run_and_keeps_its_setting", failed_training_reads_no_run_and_keeps_its_setting},
};

const test_group retrain_tests = GROUP(cases);
