/* C library scenario driver */

#define _POSIX_C_SOURCE 200809L

#include <inttypes.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#include "holm_awg.h"
#include "holm_awg_proto.h"

#define CYCLE 25e-9
#define TOKENS 4200
#define LINE 65536
#define TABLE_DEPTH AWG_CHANNEL_TABLE_LENGTH

typedef struct driver {
    awg_stream *stream;
    awg_port *port;
    awg_handle awg;
    awg_trace *trace;
    int64_t origin;
    char bus_log[1024];
    awg_entry table[AWG_TRACE_CHANNELS][TABLE_DEPTH];
    bool given[AWG_TRACE_CHANNELS][TABLE_DEPTH];
    unsigned line;
    size_t moves_made;
} driver;

static double started;

static double seconds(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (double)now.tv_sec + (double)now.tv_nsec * 1e-9 - started;
}

static int say(const char *format, ...)
{
    va_list arguments;

    va_start(arguments, format);
    printf("clib %6.1f s: ", seconds());
    vprintf(format, arguments);
    fputc('\n', stdout);
    va_end(arguments);
    return fflush(stdout);
}

static void result(const char *format, ...)
{
    va_list arguments;

    va_start(arguments, format);
    fputs("result ", stdout);
    vprintf(format, arguments);
    fputc('\n', stdout);
    va_end(arguments);
    fflush(stdout);
}

/* Stop the script on the first failed step, with the texts of the layers that keep one */
static int failed(driver *run, const char *step, awg_status status)
{
    say("FAIL line %u, %s: %s", run->line, step, awg_status_text(status));
    if (run->awg.access.read && awg_last_error(&run->awg)[0])
        say("  subsystem: %s", awg_last_error(&run->awg));
    if (run->port && awg_port_last_error(run->port)[0])
        say("  port: %s", awg_port_last_error(run->port));
    if (run->trace && awg_trace_last_error(run->trace)[0])
        say("  trace: %s", awg_trace_last_error(run->trace));
    if (run->stream && awg_stream_error(run->stream) && awg_stream_error(run->stream)[0])
        say("  stream: %s", awg_stream_error(run->stream));
    return 1;
}

#define CALL(step, call)                                    \
    do {                                                    \
        awg_status called = (call);                         \
        if (called != AWG_OK)                               \
            return failed(run, step, called);               \
    } while (0)

static int64_t cycle_now(driver *run)
{
    uint64_t cycle = 0;

    awg_simulation_time(run->stream, NULL, &cycle);
    return (int64_t)cycle;
}

static int64_t model_cycle(driver *run)
{
    return cycle_now(run) - run->origin;
}

/* Records that the reader holds but has not acknowledged */
static uint64_t pending(driver *run)
{
    awg_trace_counts counts;
    const uint32_t *records;
    size_t count;

    awg_trace_counts_get(run->trace, &counts);
    awg_trace_records(run->trace, &records, &count);
    return counts.received - count - counts.discarded - counts.lost - counts.reread_records;
}

/* Date trace timestamp 0 by the last acknowledged TRACE_CONTROL enable in the bus log */
static int trace_start(driver *run, int64_t *start)
{
    char faults[256], text[256];
    unsigned long long cycle, address, data;
    bool found = false, any;
    FILE *log;
    int error;

    CALL("status", awg_simulation_faults(run->stream, faults, sizeof faults, &any));
    log = fopen(run->bus_log, "r");
    if (!log) {
        say("FAIL no bus log at %s", run->bus_log);
        return 1;
    }
    while (fgets(text, sizeof text, log))
        if (sscanf(text, "%llu %llx %llx %d", &cycle, &address, &data, &error) == 4 && address == AWG_TRACE_CONTROL
            && data & AWG_TRACE_CONTROL_CAPTURE_ENABLE_MASK) {
            *start = (int64_t)cycle + 1 - run->origin;
            found = true;
        }
    fclose(log);
    if (!found) {
        say("FAIL no TRACE_CONTROL enable in %s", run->bus_log);
        return 1;
    }
    return 0;
}

static int write_records(driver *run, const char *path)
{
    const uint32_t *records;
    size_t count, index;
    FILE *out = fopen(path, "w");

    if (!out) {
        say("FAIL cannot write %s", path);
        return 1;
    }
    awg_trace_records(run->trace, &records, &count);
    for (index = 0; index < count; index++)
        fprintf(out, "%08" PRIx32 "\n", records[index]);
    fclose(out);
    result("records %zu", count);
    return 0;
}

static void report_counts(driver *run)
{
    awg_trace_counts counts;
    uint32_t totals[AWG_TRACE_CHANNELS];

    awg_trace_counts_get(run->trace, &counts);
    awg_trace_retrain_dropped(run->trace, 0, totals);
    result("counts setting %d received %" PRIu64 " checks %" PRIu64 " rereads %" PRIu64 " reread_records %" PRIu64
           " unchecked %" PRIu64 " lost %" PRIu64 " discarded %" PRIu64 " ring_resets %" PRIu64 " read_timeouts %"
           PRIu64 " resyncs %" PRIu64 " undated %" PRIu64 " retrains %zu retrain_dropped %u",
           counts.setting, counts.received, counts.checks, counts.rereads, counts.reread_records, counts.unchecked,
           counts.lost, counts.discarded, counts.ring_resets, counts.read_timeouts, counts.resyncs, counts.undated,
           counts.retrains, (unsigned)(totals[0] + totals[1] + totals[2] + totals[3]));
}

static void report_retrains(driver *run)
{
    const awg_retrain_result *results;
    awg_capture capture;
    size_t count, index;

    awg_trace_retrains(run->trace, &results, &count);
    for (index = 0; index < count; index++) {
        awg_capture_decode(results[index].capture, &capture);
        result("retrain %zu passed %d setting %u first %u last %u", index, results[index].passed, capture.setting,
               capture.first_setting, capture.last_setting);
    }
}

/* Read while the channels play until a model cycle, validating each whole batch and moving the eye */
static int read_in_play(driver *run, int64_t until, uint32_t batch, size_t move_after, double shift)
{
    awg_trace_counts counts;
    size_t received, total = 0;

    while (model_cycle(run) < until) {
        CALL("trace read", awg_trace_read_records(run->trace, AWG_FRAME_MAX_RECORDS, &received));
        total += received;
        if (move_after && !run->moves_made && total >= move_after) {
            CALL("move eye", awg_simulation_move_eye(run->stream, shift));
            run->moves_made++;
            say("eye moved to %+.2f ns after %zu records received, model cycle %" PRId64, shift, total,
                model_cycle(run));
        }
        if (pending(run) >= batch)
            CALL("validate", awg_trace_validate(run->trace, false, NULL));
    }
    awg_trace_counts_get(run->trace, &counts);
    result("in_play received %zu checks %" PRIu64 " rereads %" PRIu64 " moves %zu", total, counts.checks,
           counts.rereads, run->moves_made);
    return 0;
}

/* Arm an unplug on a byte count, make the transfer that it cuts, then recover by the host procedure */
static int unplug(driver *run, long bytes, double duration, bool request)
{
    uint32_t words[2];
    awg_reconnection report;
    size_t received = 0;
    awg_status status;
    int64_t start;

    /* Let a trace read fill a whole frame first, so that the cut falls inside a long response */
    if (!request) {
        for (;;) {
            CALL("trace read", awg_trace_read_records(run->trace, AWG_FRAME_MAX_RECORDS, &received));
            if (received == AWG_FRAME_MAX_RECORDS)
                break;
            CALL("wait", awg_stream_wait(run->stream, 10e-6));
        }
    }
    CALL("unplug", awg_simulation_unplug_after(run->stream, bytes, duration, request));
    start = model_cycle(run);
    if (request)
        status = awg_port_read(run->port, AWG_CHANNEL_BASE(2) + AWG_CHANNEL_STATUS, 2, words);
    else
        status = awg_trace_read_records(run->trace, AWG_FRAME_MAX_RECORDS, &received);
    if (status == AWG_OK) {
        awg_simulation_cancel_unplug(run->stream);
        say("FAIL line %u: the transfer ended before the unplug", run->line);
        return 1;
    }
    if (status != AWG_ERROR_UNPLUGGED)
        return failed(run, "unplugged transfer", status);
    say("the transfer ended with: %s, unplugged at model cycle %" PRId64 " (%" PRId64 " cycles in)",
        awg_status_text(status), model_cycle(run), model_cycle(run) - start);
    CALL("wait plugged", awg_simulation_wait_plugged(run->stream, 1e-3));
    CALL("recover", awg_recover_after_unplug(run->port, run->trace, &report));
    say("plugged in at model cycle %" PRId64 ", %zu bytes flushed, clock losses %u, read pointer %" PRIu32,
        model_cycle(run), report.bytes_flushed, report.host.clock_losses, report.read_pointer);
    result("recovered %s clock_losses %u dropped_frames %u timeouts %u flushed %zu", request ? "request" : "trace",
           report.host.clock_losses, report.host.dropped_frames, report.host.access_timeouts, report.bytes_flushed);
    return 0;
}

static int window_read(driver *run, size_t count, const char *path)
{
    static uint32_t words[AWG_WINDOW_LENGTH], check[AWG_WINDOW_ENTRY_WORDS * 8u];
    static int16_t samples[AWG_WINDOW_SAMPLES];
    static uint8_t markers[AWG_WINDOW_SAMPLES];
    size_t samples_read = count / AWG_WINDOW_ENTRY_WORDS * AWG_WINDOW_ENTRY_SAMPLES;
    uint32_t value;

    CALL("window wait", awg_window_wait_done(&run->awg, &value));
    say("window done at model cycle %" PRId64, model_cycle(run));
    CALL("window read", awg_port_read_window(run->port, 0, count, words));
    say("window frames read at model cycle %" PRId64, model_cycle(run));

    /* Read the first entries again through single register reads, which must agree */
    CALL("window registers", awg_window_read_words(&run->awg, 0, sizeof check / sizeof check[0], check));
    if (memcmp(words, check, sizeof check) != 0) {
        say("FAIL window words read by register differ from the window read frames");
        return 1;
    }
    say("window registers read at model cycle %" PRId64, model_cycle(run));
    CALL("window decode", awg_window_decode(words, count, samples, markers));
    CALL("window file", awg_window_write_file(path, samples, markers, samples_read));
    result("window %s entries %zu done_model_cycle %" PRId64, path, count / AWG_WINDOW_ENTRY_WORDS, model_cycle(run));
    return 0;
}

/* One script line */
static int step(driver *run, char **token, int count)
{
    const char *name = token[0];
    unsigned channel;

    if (strcmp(name, "open") == 0 && count >= 3) {
        awg_simulation_options options;
        char error[AWG_ERROR_TEXT];

        memset(&options, 0, sizeof options);
        options.binary = token[1];
        options.directory = token[2];
        token[count] = NULL;
        options.arguments = count > 3 ? (const char *const *)&token[3] : NULL;
        if (awg_simulation_open(&options, &run->stream, error, sizeof error) != AWG_OK) {
            say("FAIL simulation: %s", error);
            return 1;
        }
        CALL("port", awg_port_create(run->stream, &run->port));
        {
            awg_access access = awg_port_access(run->port);

            CALL("init", awg_init(&run->awg, &access));
        }
        say("powered up at cycle %" PRId64, cycle_now(run));
    } else if (strcmp(name, "bringup") == 0) {
        uint32_t clocks = 0;
        unsigned poll;

        CALL("ID", awg_check_id(&run->awg));
        for (poll = 0; poll < 40; poll++) {
            CALL("CLOCK_STATUS", awg_register_read(&run->awg, AWG_CLOCK_STATUS, &clocks));
            if ((clocks & 0x7u) == 0x7u)
                break;
            CALL("wait", awg_stream_wait(run->stream, 5e-6));
        }
        say("ID and CONFIG match, CLOCK_STATUS 0x%08" PRIx32, clocks);
        if ((clocks & 0x7u) != 0x7u) {
            say("FAIL PLLs not locked or word-clock phase check not passed");
            return 1;
        }
    } else if (strcmp(name, "buslog") == 0 && count == 2) {
        snprintf(run->bus_log, sizeof run->bus_log, "%s", token[1]);
        CALL("bus log", awg_simulation_bus_log(run->stream, token[1]));
    } else if (strcmp(name, "pin") == 0 && count == 4) {
        CALL("pin", awg_pin_configure(&run->awg, (unsigned)atoi(token[1]), (unsigned)atoi(token[2]),
                                      (unsigned)atoi(token[3])));
    } else if (strcmp(name, "channel") == 0 && count == 7) {
        channel = (unsigned)atoi(token[1]);
        CALL("stop", awg_stop(&run->awg, channel));
        CALL("idle", awg_idle_set(&run->awg, channel, (int16_t)atoi(token[2])));
        CALL("trigger", awg_trigger_set(&run->awg, channel, 0, (unsigned)atoi(token[3]), (unsigned)atoi(token[4])));
        CALL("trigger", awg_trigger_set(&run->awg, channel, 1, (unsigned)atoi(token[5]), (unsigned)atoi(token[6])));
        memset(run->given[channel], 0, sizeof run->given[channel]);
    } else if (strcmp(name, "wave") == 0 && count >= 4) {
        static int16_t samples[TOKENS];
        int index, length = atoi(token[3]);

        if (length != count - 4) {
            say("FAIL line %u: %d samples given, %d announced", run->line, count - 4, length);
            return 1;
        }
        for (index = 0; index < length; index++)
            samples[index] = (int16_t)atoi(token[4 + index]);
        CALL("waveform", awg_waveform_write(&run->awg, (unsigned)atoi(token[1]), (unsigned)atoi(token[2]), samples,
                                            (size_t)length));
    } else if (strcmp(name, "entry") == 0 && count == 11) {
        unsigned index = (unsigned)atoi(token[2]);
        awg_entry *entry;

        channel = (unsigned)atoi(token[1]);
        if (channel >= AWG_TRACE_CHANNELS || index >= TABLE_DEPTH) {
            say("FAIL line %u: channel %u or entry %u out of range", run->line, channel, index);
            return 1;
        }
        entry = &run->table[channel][index];
        *entry = awg_entry_make((uint32_t)atol(token[3]), (uint32_t)atol(token[4]), (uint32_t)atol(token[5]),
                                (uint32_t)atol(token[6]));
        entry->jump_target = (uint32_t)atol(token[7]);
        entry->mode_0 = (uint32_t)atol(token[8]);
        entry->mode_1 = (uint32_t)atol(token[9]);
        entry->valid = (uint32_t)atol(token[10]);
        run->given[channel][index] = true;
    } else if (strcmp(name, "table") == 0 && count == 2) {
        unsigned index;

        /* Write the given entries alone, since the table holds zeros (no valid entry) after power-up */
        channel = (unsigned)atoi(token[1]);
        for (index = 0; index < TABLE_DEPTH; index++)
            if (run->given[channel][index])
                CALL("table", awg_table_write(&run->awg, channel, index, &run->table[channel][index], 1));
    } else if (strcmp(name, "commit") == 0 && count == 2) {
        awg_commit_result commit;

        channel = (unsigned)atoi(token[1]);
        CALL("COMMIT", awg_commit(&run->awg, channel, &commit));
        say("channel %u: COMMIT passed", channel);
        result("commit %u passed %d entry %u reason %u", channel, commit.passed, commit.entry, commit.reason);
    } else if (strcmp(name, "dac") == 0 && count == 3) {
        CALL("DAC_CONTROL", awg_register_write(&run->awg, AWG_DAC_CONTROL,
                                               (uint32_t)atoi(token[1]) << AWG_DAC_CONTROL_DAC_A_CHANNEL_SHIFT
                                               | (uint32_t)atoi(token[2]) << AWG_DAC_CONTROL_DAC_B_CHANNEL_SHIFT));
    } else if (strcmp(name, "trace") == 0 && count == 4) {
        awg_trace_options options;
        awg_retrain_result retrain;

        awg_trace_options_default(&options);
        options.eye_check = atoi(token[1]) != 0;
        if (atol(token[2]) > 0)
            options.batch = (uint32_t)atol(token[2]);
        if (atoi(token[3]) > 0)
            options.margin = (unsigned)atoi(token[3]);
        CALL("trace", awg_trace_create(run->port, &options, &run->trace));
        CALL("resynchronize", awg_trace_resynchronize(run->trace, NULL));
        CALL("retrain", awg_trace_retrain(run->trace, &retrain));
        CALL("capture", awg_trace_start_capture(run->trace));
        say("trace capture on, eye check %s, batch %" PRIu32, options.eye_check ? "on" : "off", options.batch);
    } else if (strcmp(name, "dropped") == 0 && count == 2) {
        uint32_t dropped[AWG_TRACE_CHANNELS];

        CALL("TRACE_DROPPED", awg_trace_dropped(run->trace, dropped));
        result("dropped %s %" PRIu32 " %" PRIu32 " %" PRIu32 " %" PRIu32, token[1], dropped[0], dropped[1], dropped[2],
               dropped[3]);
    } else if (strcmp(name, "run") == 0 && count == 3) {
        unsigned mask = (unsigned)atoi(token[1]), poll, armed = 0;
        int64_t start = 0;

        CALL("SYNC_RUN", awg_sync_run(&run->awg, mask));
        for (poll = 0; poll < 20 && armed != mask; poll++) {
            armed = 0;
            for (channel = 0; channel < AWG_TRACE_CHANNELS; channel++) {
                awg_channel_state state;

                if (!(mask >> channel & 1u))
                    continue;
                CALL("STATUS", awg_channel_status(&run->awg, channel, NULL, &state));
                armed |= (unsigned)state.armed << channel;
            }
        }
        if (armed != mask) {
            say("FAIL channels 0x%x not armed", mask & ~armed);
            return 1;
        }

        /* Fix model cycle 0 a lead after the arming poll, and date the trace from it */
        run->origin = cycle_now(run) + atoi(token[2]);
        if (trace_start(run, &start))
            return 1;
        awg_trace_set_origin(run->trace, start);
        say("armed, model cycle 0 is core cycle %" PRId64 ", trace timestamp 0 is model cycle %" PRId64, run->origin,
            start);
        result("origin %" PRId64 " trace_start %" PRId64, run->origin, start);
    } else if (strcmp(name, "pulse") == 0 && count == 4) {
        CALL("pin pulse", awg_simulation_pulse_pin(run->stream, (unsigned)atoi(token[1]),
                                                   (uint64_t)(run->origin + atoll(token[2])), (unsigned)atoi(token[3])));
    } else if (strcmp(name, "dac_open") == 0 && count == 2) {
        CALL("DAC capture", awg_simulation_dac_capture(run->stream, token[1], true));
    } else if (strcmp(name, "dac_close") == 0) {
        CALL("DAC capture", awg_simulation_dac_capture(run->stream, NULL, false));
        result("dac_close %" PRId64, model_cycle(run));
    } else if (strcmp(name, "until") == 0 && count == 2) {
        int64_t target = atoll(token[1]);

        if (model_cycle(run) < target)
            CALL("wait", awg_stream_wait(run->stream, (double)(target - model_cycle(run)) * CYCLE));
    } else if (strcmp(name, "window_arm") == 0 && count == 3) {
        CALL("window", awg_window_configure(&run->awg, (unsigned)atoi(token[1]), true, (unsigned)atoi(token[2])));
        CALL("window", awg_window_arm(&run->awg));
        say("window on channel %s armed near model cycle %" PRId64, token[1], model_cycle(run));
    } else if (strcmp(name, "window_read") == 0 && count == 3) {
        return window_read(run, (size_t)atol(token[1]), token[2]);
    } else if (strcmp(name, "read_in_play") == 0 && count == 5) {
        return read_in_play(run, atoll(token[1]), (uint32_t)atol(token[2]), (size_t)atol(token[3]), atof(token[4]));
    } else if (strcmp(name, "unplug_request") == 0 && count == 3) {
        return unplug(run, atol(token[1]), atof(token[2]), true);
    } else if (strcmp(name, "unplug_trace") == 0 && count == 3) {
        return unplug(run, atol(token[1]), atof(token[2]), false);
    } else if (strcmp(name, "read") == 0 && count == 2) {
        size_t received;

        CALL("trace read", awg_trace_read_records(run->trace, (unsigned)atoi(token[1]), &received));
        CALL("validate", awg_trace_validate(run->trace, false, NULL));
    } else if (strcmp(name, "stop_capture") == 0) {
        CALL("capture", awg_trace_stop_capture(run->trace));
        say("model cycle %" PRId64 " reached, trace capture stopped", model_cycle(run));
    } else if (strcmp(name, "drain") == 0) {
        const awg_event *events;
        size_t events_count;

        CALL("drain", awg_trace_drain(run->trace, 0));
        awg_trace_events(run->trace, &events, &events_count);
        say("drained, %zu events", events_count);
    } else if (strcmp(name, "events") == 0 && count == 2) {
        CALL("events", awg_trace_write_events(run->trace, token[1]));
    } else if (strcmp(name, "records") == 0 && count == 2) {
        return write_records(run, token[1]);
    } else if (strcmp(name, "counts") == 0) {
        report_counts(run);
        report_retrains(run);
    } else if (strcmp(name, "host") == 0) {
        awg_host_counts host;

        CALL("host counts", awg_host_counts_read(run->port, &host));
        result("host clock_losses %u dropped_frames %u timeouts %u", host.clock_losses, host.dropped_frames,
               host.access_timeouts);
    } else if (strcmp(name, "faults") == 0) {
        char faults[256];
        bool found;

        CALL("faults", awg_simulation_faults(run->stream, faults, sizeof faults, &found));
        result("faults %s", found ? faults : "none");
    } else if (strcmp(name, "close") == 0) {
        awg_trace_destroy(run->trace);
        awg_port_destroy(run->port);
        awg_stream_close(run->stream);
        run->trace = NULL;
        run->port = NULL;
        run->stream = NULL;
        say("simulation closed");
    } else {
        say("FAIL line %u: unknown or malformed step '%s' with %d fields", run->line, name, count);
        return 1;
    }
    return 0;
}

int main(int argc, char **argv)
{
    static char text[LINE * 4];
    static char *token[TOKENS + 1];
    static driver run;
    FILE *script;
    int count;

    started = seconds();
    if (argc != 2) {
        fprintf(stderr, "usage: driver SCRIPT\n");
        return 2;
    }
    script = fopen(argv[1], "r");
    if (!script) {
        say("FAIL cannot read %s", argv[1]);
        return 2;
    }

    /* Run the script one line at a time */
    while (fgets(text, sizeof text, script)) {
        char *field = strtok(text, " \t\r\n");

        run.line++;
        for (count = 0; field && count < TOKENS; count++) {
            token[count] = field;
            field = strtok(NULL, " \t\r\n");
        }
        if (!count || token[0][0] == '#')
            continue;
        if (field) {
            say("FAIL line %u has more than %d fields", run.line, TOKENS);
            return 1;
        }
        if (step(&run, token, count)) {
            if (run.stream)
                awg_stream_close(run.stream);
            return 1;
        }
    }
    fclose(script);
    if (run.stream) {
        say("FAIL the script ended without close");
        awg_stream_close(run.stream);
        return 1;
    }
    say("PASS");
    return 0;
}
