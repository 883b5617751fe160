/* Trace records and register fields */

#include <stdio.h>
#include <string.h>

#include "holm_awg_proto.h"
#include "runner.h"

/* Words fed in this order to EventDecoder(origin=1000) of the Python library, with its event lines */
static const struct {
    uint32_t word;
    const char *line;
} decoded[] = {
    {0x80000005u, NULL},
    {0x00000123u, "21771 0 0 0 0 0 0"},
    {0x2000ABCDu, NULL},
    {0xA0000001u, NULL},
    {0x3FFFFFFFu, "9191 1 7 511 3 3 1"},
    {0x1C0F5ABCu, "24228 0 7 7 2 2 1"},
    {0x14227FFFu, "25575 0 5 17 0 3 1"},
    {0x9FFFFFFFu, NULL},
    {0x04000001u, "2199023252457 0 1 0 0 0 0"},
    {0x80000000u, NULL},
    {0x08000002u, "2199023256554 0 2 0 0 0 0"},
};

/* Fields as decode_record() of the Python library gives them */
static void records_decode_as_the_python_library(void)
{
    awg_record record;

    awg_record_decode(0x2000ABCDu, &record);
    CHECK(!record.extension);
    CHECK_EQUAL(record.channel, 1);
    CHECK_EQUAL(record.code, 0);
    CHECK_EQUAL(record.entry, 0);
    CHECK_EQUAL(record.offset, 1);
    CHECK_EQUAL(record.ecc, 1);
    CHECK_EQUAL(record.condition, 0);
    CHECK_EQUAL(record.low, 3021);

    awg_record_decode(0x1C0F5ABCu, &record);
    CHECK_EQUAL(record.channel, 0);
    CHECK_EQUAL(record.code, 7);
    CHECK_EQUAL(record.entry, 7);
    CHECK_EQUAL(record.offset, 2);
    CHECK_EQUAL(record.ecc, 2);
    CHECK_EQUAL(record.condition, 1);
    CHECK_EQUAL(record.low, 2748);

    awg_record_decode(0x14227FFFu, &record);
    CHECK_EQUAL(record.code, 5);
    CHECK_EQUAL(record.entry, 17);
    CHECK_EQUAL(record.offset, 0);
    CHECK_EQUAL(record.ecc, 3);
    CHECK_EQUAL(record.condition, 1);
    CHECK_EQUAL(record.low, 4095);

    awg_record_decode(0xA0000001u, &record);
    CHECK(record.extension);
    CHECK_EQUAL(record.channel, 1);
    CHECK_EQUAL(record.upper, 1);
    awg_record_decode(0x9FFFFFFFu, &record);
    CHECK(record.extension);
    CHECK_EQUAL(record.channel, 0);
    CHECK_EQUAL(record.upper, 0x1FFFFFFFu);
}

/* Dating, the undated record, the 41-bit wrap and the event lines */
static void events_are_dated_as_the_python_library(void)
{
    awg_decoder decoder;
    size_t index;

    awg_decoder_init(&decoder, 1000);
    for (index = 0; index < sizeof decoded / sizeof decoded[0]; index++) {
        awg_event event;
        char line[128] = "";
        bool made = awg_decoder_feed(&decoder, decoded[index].word, &event);

        CHECK_EQUAL(made, decoded[index].line != NULL);
        if (!made || !decoded[index].line)
            continue;
        awg_event_line(&event, line, sizeof line);
        if (strcmp(line, decoded[index].line) != 0) {
            check_failed(__FILE__, __LINE__, decoded[index].line);
            check_failed(__FILE__, __LINE__, line);
        }
    }
    CHECK_EQUAL(decoder.undated, 1);
    CHECK_EQUAL(decoder.extensions, 4);

    /* After a ring reset every channel is undated again */
    awg_decoder_ring_reset(&decoder);
    {
        awg_event event;

        CHECK(!awg_decoder_feed(&decoder, 0x00000123u, &event));
        CHECK_EQUAL(decoder.undated, 2);
    }
}

/* HRAM_CAPTURE and TRACE_STATUS fields by the register table */
static void capture_and_status_fields_decode(void)
{
    awg_capture capture;
    awg_trace_status status;

    awg_capture_decode(0x4c602c44u, &capture);
    CHECK_EQUAL(capture.setting, 68);
    CHECK_EQUAL(capture.first_setting, 44);
    CHECK_EQUAL(capture.last_setting, 96);
    CHECK_EQUAL(capture.trainings, 3);
    CHECK(capture.done && !capture.failed && !capture.held && !capture.no_edge);

    awg_capture_decode(0x3F7F7F44u, &capture);
    CHECK(capture.held && capture.no_edge && !capture.done && !capture.failed);
    CHECK_EQUAL(capture.trainings, 15);
    CHECK_EQUAL(capture.first_setting, 127);

    awg_capture_decode(0x02000000u, &capture);
    CHECK(capture.held && !capture.no_edge && !capture.done);

    awg_capture_decode(0x80000000u, &capture);
    CHECK(capture.failed && !capture.done && !capture.held);

    awg_trace_status_decode(0xE03FFFFFu, &status);
    CHECK_EQUAL(status.read_pointer, 0x3FFFFFu);
    CHECK(status.ring_reset && status.read_timeout && status.training_failed);
    awg_trace_status_decode(0x00000010u, &status);
    CHECK_EQUAL(status.read_pointer, 16);
    CHECK(!status.ring_reset && !status.read_timeout && !status.training_failed);
}

/* Done or failed ends a training only with bit 25 clear, because a held retrain counts as running */
static void training_ends_only_with_no_retrain_held(void)
{
    static const struct {
        uint32_t value;
        bool ended;
    } polls[] = {
        {0x40000000u, true}, {0x80000000u, true}, {0x4c602c44u, true}, {0x817f7f44u, true},
        {0x00000000u, false}, {0x02000000u, false}, {0x04602c44u, false},
        {0x42000000u, false}, {0x82000000u, false}, {0x4e602c44u, false}, {0x837f7f44u, false},
    };
    awg_capture capture;
    size_t index;

    for (index = 0; index < sizeof polls / sizeof polls[0]; index++) {
        awg_capture_decode(polls[index].value, &capture);
        if (awg_training_ended(&capture) != polls[index].ended)
            printf("    HRAM_CAPTURE 0x%08x\n", (unsigned)polls[index].value);
        CHECK_EQUAL(awg_training_ended(&capture), polls[index].ended);
    }
}

static const test_case cases[] = {
    {"records: records_decode_as_the_python_library", records_decode_as_the_python_library},
    {"records: events_are_dated_as_the_python_library", events_are_dated_as_the_python_library},
    {"records: capture_and_status_fields_decode", capture_and_status_fields_decode},
    {"records: training_ends_only_with_no_retrain_held", training_ends_only_with_no_retrain_held},
};

const test_group record_tests = GROUP(cases);
