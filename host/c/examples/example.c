/* Two segments on a pin trigger */

#define _POSIX_C_SOURCE 200809L

#include <inttypes.h>
#include <math.h>
#include <signal.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "holm_awg.h"
#include "holm_awg_fake.h"
#include "holm_awg_proto.h"

#define CHANNEL 0u
#define PIN 0u
#define FIRST_LENGTH 101u
#define SECOND_LENGTH 143u
#define FIRST_PASSES 2u
#define WINDOW_DEPTH 16u
#define PLAY_POLLS 2000u
#define DEVICE_POLLS 100000u

typedef struct session {
    awg_stream *stream;
    awg_fake *fake;
    awg_port *port;
    awg_handle awg;
    awg_trace *trace;
    const char *out;
} session;

static void usage(void)
{
    fprintf(stderr, "usage: holm_awg_example (--sim BINARY | --device [DESCRIPTION] | --fake) [--out DIR]\n");
}

static int stop(session *run, const char *step, awg_status status, const char *detail)
{
    printf("example: FAIL %s: %s (%s)\n", step, awg_status_text(status), detail);
    if (run->trace)
        awg_trace_destroy(run->trace);
    if (run->port)
        awg_port_destroy(run->port);
    if (run->fake)
        awg_fake_destroy(run->fake);
    else
        awg_stream_close(run->stream);
    return 1;
}

#define CHECK(step, call, detail)                          \
    do {                                                   \
        awg_status checked = (call);                       \
        if (checked != AWG_OK)                             \
            return stop(&run, step, checked, detail);      \
    } while (0)

static awg_status open_back_end(session *run, int argc, char **argv, char *error, size_t size)
{
    int index;

    for (index = 1; index < argc; index++) {
        if (strcmp(argv[index], "--out") == 0 && index + 1 < argc) {
            run->out = argv[++index];
        } else if (strcmp(argv[index], "--sim") == 0 && index + 1 < argc && !run->stream) {
            awg_simulation_options options;

            memset(&options, 0, sizeof options);
            options.binary = argv[++index];
            printf("example: starting the simulation %s\n", options.binary);
            if (awg_simulation_open(&options, &run->stream, error, size) != AWG_OK)
                return AWG_ERROR_SIMULATION;
        } else if (strcmp(argv[index], "--device") == 0 && !run->stream) {
            const char *description = index + 1 < argc && argv[index + 1][0] != '-' ? argv[++index] : NULL;

            printf("example: opening the USB bridge %s\n", description ? description : AWG_DEVICE_DEFAULT);
            if (awg_device_open(description, AWG_DEVICE_LATENCY_MS, &run->stream, error, size) != AWG_OK)
                return AWG_ERROR_DEVICE;
        } else if (strcmp(argv[index], "--fake") == 0 && !run->stream) {
            printf("example: using the fake board\n");
            if (awg_fake_create(&run->fake) != AWG_OK)
                return AWG_ERROR_MEMORY;
            run->stream = awg_fake_stream(run->fake);
        } else {
            return AWG_ERROR_ARGUMENT;
        }
    }
    return run->stream ? AWG_OK : AWG_ERROR_ARGUMENT;
}

/* Make the segments: a ramp and a sine, with the marker on the first sample of each */
static void make_segments(int16_t *first, int16_t *second)
{
    unsigned index;

    for (index = 0; index < FIRST_LENGTH; index++)
        first[index] = (int16_t)((-6000 + 120 * (int)index) & ~1);
    for (index = 0; index < SECOND_LENGTH; index++)
        second[index] = (int16_t)((int)lround(7000.0 * sin(2.0 * 3.14159265358979 * 3.0 * index / SECOND_LENGTH)) & ~1);
    first[0] |= 1;
    second[0] |= 1;
}

/* Pulse the trigger pin, or ask for a pulse on a board */
static awg_status pulse(session *run)
{
    uint64_t cycle;
    awg_status status;

    if (run->fake) {
        awg_fake_pin(run->fake, PIN);
        return AWG_OK;
    }
    if (awg_is_simulation(run->stream)) {
        if ((status = awg_simulation_time(run->stream, NULL, &cycle)) != AWG_OK)
            return status;
        return awg_simulation_pulse_pin(run->stream, PIN, cycle + 100u, 4u);
    }
    printf("example: pulse trigger pin %u of the board now\n", PIN);
    return AWG_OK;
}

/* Wait for the channel to leave armed and playing, which ends the sequence */
static awg_status wait_played(session *run)
{
    unsigned limit = run->fake || awg_is_simulation(run->stream) ? PLAY_POLLS : DEVICE_POLLS;
    awg_channel_state state;
    unsigned polls;
    awg_status status;

    for (polls = 0; polls < limit; polls++) {
        if ((status = awg_channel_status(&run->awg, CHANNEL, NULL, &state)) != AWG_OK)
            return status;
        if (!state.playing && !state.armed)
            return AWG_OK;
        if ((status = awg_stream_wait(run->stream, 2e-6)) != AWG_OK)
            return status;
    }
    return AWG_ERROR_TIMEOUT;
}

int main(int argc, char **argv)
{
    int16_t first[FIRST_LENGTH], second[SECOND_LENGTH];
    static uint32_t words[AWG_WINDOW_LENGTH];
    static int16_t samples[AWG_WINDOW_SAMPLES];
    static uint8_t markers[AWG_WINDOW_SAMPLES];
    char error[AWG_ERROR_TEXT], path[1024], faults[256];
    awg_entry table[2];
    awg_commit_result result;
    awg_retrain_result retrain;
    awg_trace_counts counts;
    awg_port_counts port_counts;
    awg_access access;
    awg_status armed;
    uint32_t dropped[AWG_TRACE_CHANNELS];
    const awg_event *events;
    size_t event_count;
    unsigned second_word, index;
    bool found;
    session run;

    /* Take a simulator that exits as a pipe error, not as a signal */
    signal(SIGPIPE, SIG_IGN);

    memset(&run, 0, sizeof run);
    run.out = ".";
    error[0] = '\0';
    if (open_back_end(&run, argc, argv, error, sizeof error) != AWG_OK) {
        if (error[0])
            printf("example: FAIL %s\n", error);
        else
            usage();
        return 2;
    }
    mkdir(run.out, 0777);

    /* Reach the board through the port and check the build */
    CHECK("port", awg_port_create(run.stream, &run.port), "no memory");
    access = awg_port_access(run.port);
    awg_init(&run.awg, &access);
    CHECK("ID", awg_check_id(&run.awg), awg_last_error(&run.awg));
    printf("example: ID and CONFIG match this build\n");

    /* Load two segments of unaligned length and the table */
    make_segments(first, second);
    second_word = (unsigned)awg_waveform_words(FIRST_LENGTH);
    CHECK("stop", awg_stop(&run.awg, CHANNEL), awg_last_error(&run.awg));
    CHECK("waveform", awg_waveform_write(&run.awg, CHANNEL, 0, first, FIRST_LENGTH), awg_last_error(&run.awg));
    CHECK("waveform", awg_waveform_write(&run.awg, CHANNEL, second_word, second, SECOND_LENGTH),
          awg_last_error(&run.awg));
    table[0] = awg_entry_make(0, FIRST_LENGTH, FIRST_PASSES, 1);
    table[1] = awg_entry_make(second_word, SECOND_LENGTH, 1, AWG_END);
    CHECK("table", awg_table_write(&run.awg, CHANNEL, 0, table, 2), awg_last_error(&run.awg));
    printf("example: loaded %u and %u samples from words 0 and %u, entries 0 and 1\n", FIRST_LENGTH, SECOND_LENGTH,
           second_word);

    /* Start on a rising edge of the trigger pin */
    CHECK("pin", awg_pin_configure(&run.awg, PIN, AWG_PIN_CONFIG_EDGE_RISING, 0), awg_last_error(&run.awg));
    CHECK("trigger", awg_trigger_set(&run.awg, CHANNEL, 0, AWG_CHANNEL_TRIGGER_SOURCE_PIN0, 16),
          awg_last_error(&run.awg));
    CHECK("COMMIT", awg_commit(&run.awg, CHANNEL, &result), awg_last_error(&run.awg));
    printf("example: COMMIT passed\n");

    /* Check the read capture, then start trace at timestamp 0 */
    CHECK("trace", awg_trace_create(run.port, NULL, &run.trace), "no memory");
    CHECK("resynchronize", awg_trace_resynchronize(run.trace, NULL), awg_trace_last_error(run.trace));
    CHECK("retrain", awg_trace_retrain(run.trace, &retrain), awg_trace_last_error(run.trace));
    awg_trace_counts_get(run.trace, &counts);
    printf("example: read capture retrained at setting %d\n", counts.setting);
    CHECK("capture", awg_trace_start_capture(run.trace), awg_trace_last_error(run.trace));

    /* Arm a window on the channel's first boundary, then arm the channel and trigger it */
    CHECK("window", awg_window_configure(&run.awg, CHANNEL, true, WINDOW_DEPTH), awg_last_error(&run.awg));
    CHECK("window", awg_window_arm(&run.awg), awg_last_error(&run.awg));
    armed = awg_sync_run(&run.awg, 1u << CHANNEL);

    /* Clear the refusal of a resent SYNC_RUN, which found the channel armed by the first copy */
    if (armed == AWG_REPEATED) {
        printf("example: SYNC_RUN was sent again after a lost response\n");
        armed = awg_channel_status_clear(&run.awg, CHANNEL, AWG_CHANNEL_STATUS_CLEAR_REFUSED_MASK);
    }
    CHECK("RUN", armed, awg_last_error(&run.awg));
    CHECK("pulse", pulse(&run), awg_stream_error(run.stream));
    printf("example: armed channel %u and pulsed pin %u\n", CHANNEL, PIN);
    CHECK("play", wait_played(&run), "channel still armed or playing");
    printf("example: the sequence has ended\n");

    /* Drain the trace into the event list */
    CHECK("drain", awg_trace_drain(run.trace, 0), awg_trace_last_error(run.trace));
    CHECK("dropped", awg_trace_dropped(run.trace, dropped), awg_trace_last_error(run.trace));
    snprintf(path, sizeof path, "%s/events.txt", run.out);
    CHECK("events", awg_trace_write_events(run.trace, path), path);
    awg_trace_events(run.trace, &events, &event_count);
    awg_trace_counts_get(run.trace, &counts);
    printf("example: %zu events in %s, records dropped %" PRIu32 " %" PRIu32 " %" PRIu32 " %" PRIu32
           ", eye checks %" PRIu64 ", batches read again %" PRIu64 "\n", event_count, path, dropped[0], dropped[1],
           dropped[2], dropped[3], counts.checks, counts.rereads);
    for (index = 0; index < event_count; index++) {
        char line[96];

        awg_event_line(&events[index], line, sizeof line);
        printf("example:   %s\n", line);
    }

    /* Read the window through window read frames */
    CHECK("window", awg_window_wait_done(&run.awg, NULL), awg_last_error(&run.awg));
    CHECK("window", awg_port_read_window(run.port, 0, AWG_WINDOW_LENGTH, words), awg_port_last_error(run.port));
    awg_window_decode(words, AWG_WINDOW_LENGTH, samples, markers);
    snprintf(path, sizeof path, "%s/window.txt", run.out);
    CHECK("window", awg_window_write_file(path, samples, markers, AWG_WINDOW_SAMPLES), path);
    printf("example: window of channel %u in %s, first samples %d %d %d %d\n", CHANNEL, path, samples[0], samples[1],
           samples[2], samples[3]);

    /* Report the link and the simulation's models */
    awg_port_counts_get(run.port, &port_counts);
    printf("example: %" PRIu64 " frames sent, %" PRIu64 " resent, %" PRIu64 " responses dropped\n",
           port_counts.frames_sent, port_counts.frames_resent, port_counts.responses_dropped);
    if (awg_is_simulation(run.stream)) {
        CHECK("faults", awg_simulation_faults(run.stream, faults, sizeof faults, &found), "status");
        if (found)
            return stop(&run, "simulation models", AWG_ERROR_SIMULATION, faults);
    }

    awg_trace_destroy(run.trace);
    awg_port_destroy(run.port);
    if (run.fake)
        awg_fake_destroy(run.fake);
    else
        awg_stream_close(run.stream);
    printf("example: PASS\n");
    return 0;
}
