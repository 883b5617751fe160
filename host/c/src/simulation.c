/* Simulation back end */

#define _POSIX_C_SOURCE 200809L

#include <errno.h>
#include <fcntl.h>
#include <math.h>
#include <poll.h>
#include <signal.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>
#include <sys/types.h>
#include <sys/wait.h>
#include <time.h>
#include <unistd.h>

#include "holm_awg_proto.h"

#define DEFAULT_BINARY "build/cosim/model/Vcosim_tb"

/* Simulated board of the HyperRAM read path, as the Python simulation transport gives it: the RWDS clock
   insertion, and a read data window narrowed for the skew and jitter of a real board, so that the eye
   trains to settings 44 to 96 */
static const char *const board[] = {"+rwds_insertion_ns=2.2", "+hram_eye_open_ns=1.4", "+hram_eye_close_ns=3.0"};

/* Reset button held past the shell's filter, then the PLLs, the word-clock start-up and the heartbeat */
#define RESET_BUTTON 4e-6
#define POWER_UP 30e-6
#define USB_PERIOD 16.667e-9
#define WALL_LIMIT 600.0
#define SEND_CHUNK 4096u

/* Reply flags of the harness */
#define FLAG_UNPLUGGED 1
#define FLAG_PIN_MISSED 2
#define FLAG_BRIDGE_VIOLATION 4
#define FLAG_HYPERRAM_ERROR 8
#define FLAG_DAC_ERROR 16

#define ARGUMENTS_MAX 64

typedef struct simulation {
    awg_stream stream;
    pid_t process;
    int request;
    int reply;
    char directory[1024];
    double usb_period;
    double wall_limit;
    double time;
    uint64_t cycle;
    int flags;
    char *replies;
    size_t reply_size;
    size_t reply_capacity;
    uint8_t *data;
    size_t data_size;
    char error[AWG_ERROR_TEXT];
} simulation;

static awg_status fail(simulation *sim, awg_status status, const char *format, ...)
{
    va_list arguments;

    va_start(arguments, format);
    vsnprintf(sim->error, sizeof sim->error, format, arguments);
    va_end(arguments);
    return status;
}

static long long picoseconds(double seconds)
{
    return seconds > 0 ? llround(seconds * 1e12) : 0;
}

static double monotonic(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (double)now.tv_sec + (double)now.tv_nsec * 1e-9;
}

static bool running(simulation *sim)
{
    int status;

    if (sim->process <= 0)
        return false;
    if (waitpid(sim->process, &status, WNOHANG) == sim->process) {
        sim->process = 0;
        return false;
    }
    return true;
}

static int hex_digit(char c)
{
    if (c >= '0' && c <= '9')
        return c - '0';
    if (c >= 'a' && c <= 'f')
        return c - 'a' + 10;
    if (c >= 'A' && c <= 'F')
        return c - 'A' + 10;
    return -1;
}

/* Read one reply line, and stop a simulator that gives none within the wall-clock limit */
static awg_status read_reply(simulation *sim, const char *name, char **line)
{
    double deadline = monotonic() + sim->wall_limit;
    char *end;

    for (;;) {
        struct pollfd ready = {sim->reply, POLLIN, 0};
        double left;
        ssize_t got;
        int waited;

        end = sim->replies ? memchr(sim->replies, '\n', sim->reply_size) : NULL;
        if (end)
            break;
        left = deadline - monotonic();
        waited = poll(&ready, 1, left > 0 ? (int)(left * 1000) + 1 : 0);
        if (waited < 0 && errno == EINTR)
            continue;
        if (waited <= 0) {
            kill(sim->process, SIGKILL);
            return fail(sim, AWG_ERROR_SIMULATION, "no answer to '%s' within %.0f s of wall-clock time, simulation "
                        "stopped, see %s/simulation.log", name, sim->wall_limit, sim->directory);
        }
        if (sim->reply_size + 65536u > sim->reply_capacity) {
            size_t capacity = sim->reply_capacity ? sim->reply_capacity * 2u : 131072u;
            char *larger = realloc(sim->replies, capacity);

            if (!larger)
                return fail(sim, AWG_ERROR_MEMORY, "no memory for the simulation's reply");
            sim->replies = larger;
            sim->reply_capacity = capacity;
        }
        got = read(sim->reply, sim->replies + sim->reply_size, 65536u);
        if (got < 0 && errno == EINTR)
            continue;
        if (got <= 0)
            return fail(sim, AWG_ERROR_SIMULATION, "the simulation ended during '%s', see %s/simulation.log", name,
                        sim->directory);
        sim->reply_size += (size_t)got;
    }
    *end = '\0';
    *line = sim->replies;
    return AWG_OK;
}

/* Send one command line and parse its reply: time, cycle, flags, value and hex bytes */
static awg_status command(simulation *sim, const char *name, long long first, long long second, long long third,
                          const char *text, long long *value)
{
    char head[128];
    long long time_ps, cycle, answer;
    int flags, consumed = 0;
    size_t done = 0, length;
    char *line = NULL, *bytes;
    awg_status status;

    if (!running(sim))
        return fail(sim, AWG_ERROR_SIMULATION, "the simulation has ended, see %s/simulation.log", sim->directory);
    snprintf(head, sizeof head, "%s %lld %lld %lld", name, first, second, third);

    /* Write the line in pieces, so that a long hex payload needs no copy */
    {
        const char *pieces[4] = {head, text ? " " : "", text ? text : "", "\n"};
        int piece;

        for (piece = 0; piece < 4; piece++) {
            length = strlen(pieces[piece]);
            done = 0;
            while (done < length) {
                ssize_t put = write(sim->request, pieces[piece] + done, length - done);

                if (put < 0 && errno == EINTR)
                    continue;
                if (put <= 0)
                    return fail(sim, AWG_ERROR_SIMULATION, "lost the simulation: %s", strerror(errno));
                done += (size_t)put;
            }
        }
    }

    if ((status = read_reply(sim, name, &line)) != AWG_OK)
        return status;
    if (sscanf(line, "%lld %lld %d %lld %n", &time_ps, &cycle, &flags, &answer, &consumed) < 4) {
        status = fail(sim, AWG_ERROR_SIMULATION, "unparsed reply '%.60s' to '%s'", line, name);
    } else {
        sim->time = (double)time_ps * 1e-12;
        sim->cycle = (uint64_t)cycle;
        sim->flags = flags;
        if (value)
            *value = answer;

        /* Keep the hex bytes of a receive */
        bytes = line + consumed;
        length = strlen(bytes) / 2u;
        sim->data_size = 0;
        if (length) {
            uint8_t *larger = realloc(sim->data, length);
            size_t index;

            if (!larger)
                return fail(sim, AWG_ERROR_MEMORY, "no memory for %zu received bytes", length);
            sim->data = larger;
            for (index = 0; index < length; index++) {
                int high = hex_digit(bytes[2 * index]), low = hex_digit(bytes[2 * index + 1]);

                if (high < 0 || low < 0)
                    break;
                sim->data[index] = (uint8_t)(high << 4 | low);
            }
            sim->data_size = index;
        }
        status = AWG_OK;
    }

    /* Drop the line from the reply buffer */
    length = strlen(line) + 1u;
    memmove(sim->replies, sim->replies + length, sim->reply_size - length);
    sim->reply_size -= length;
    return status;
}

/* Stream */

static awg_status sim_send(void *context, const uint8_t *data, size_t size)
{
    static const char digits[] = "0123456789abcdef";
    simulation *sim = context;
    char text[2u * SEND_CHUNK + 1u];
    size_t first, index;
    awg_status status;

    if (sim->flags & FLAG_UNPLUGGED)
        return fail(sim, AWG_ERROR_UNPLUGGED, "the bridge is unplugged");
    for (first = 0; first < size; first += SEND_CHUNK) {
        size_t chunk = size - first < SEND_CHUNK ? size - first : SEND_CHUNK;

        for (index = 0; index < chunk; index++) {
            text[2u * index] = digits[data[first + index] >> 4];
            text[2u * index + 1u] = digits[data[first + index] & 15u];
        }
        text[2u * chunk] = '\0';
        if ((status = command(sim, "send", 0, 0, 0, text, NULL)) != AWG_OK)
            return status;
    }
    return AWG_OK;
}

static awg_status sim_receive(void *context, uint8_t *data, size_t size, double timeout, size_t *received)
{
    simulation *sim = context;
    long long taken = 0;
    awg_status status;

    *received = 0;
    if (sim->flags & FLAG_UNPLUGGED)
        return fail(sim, AWG_ERROR_UNPLUGGED, "the bridge is unplugged");
    if ((status = command(sim, "receive", (long long)size, picoseconds(timeout), 0, NULL, &taken)) != AWG_OK)
        return status;
    if (sim->data_size > size)
        sim->data_size = size;
    memcpy(data, sim->data, sim->data_size);
    *received = sim->data_size;
    if (sim->flags & FLAG_UNPLUGGED)
        return fail(sim, AWG_ERROR_UNPLUGGED, "the bridge was unplugged during the transfer");
    return AWG_OK;
}

static awg_status sim_wait(void *context, double seconds)
{
    return command(context, "advance", picoseconds(seconds), 0, 0, NULL, NULL);
}

static double sim_now(void *context)
{
    return ((simulation *)context)->time;
}

static const char *sim_error(void *context)
{
    return ((simulation *)context)->error;
}

static void sim_close(void *context)
{
    simulation *sim = context;
    int status, tries;

    if (running(sim)) {
        command(sim, "finish", 0, 0, 0, NULL, NULL);

        /* Give the simulator 30 s to write its logs, then stop it */
        for (tries = 0; tries < 3000 && waitpid(sim->process, &status, WNOHANG) == 0; tries++) {
            struct timespec pause = {0, 10000000L};

            nanosleep(&pause, NULL);
        }
        if (tries == 3000) {
            kill(sim->process, SIGKILL);
            waitpid(sim->process, &status, 0);
        }
    }
    if (sim->request >= 0)
        close(sim->request);
    if (sim->reply >= 0)
        close(sim->reply);
    free(sim->replies);
    free(sim->data);
    free(sim);
}

static const awg_stream_operations simulation_operations = {
    sim_send, sim_receive, sim_wait, sim_now, sim_close, sim_error,
};

/* Open */

static bool has_key(const char *const *arguments, const char *argument)
{
    size_t key = strcspn(argument, "=");

    for (; arguments && *arguments; arguments++)
        if (strncmp(*arguments, argument, key) == 0 && strcspn(*arguments, "=") == key)
            return true;
    return false;
}

static awg_status open_error(awg_status status, const char *text, char *error, size_t error_size)
{
    if (error && error_size)
        snprintf(error, error_size, "%s", text);
    return status;
}

awg_status awg_simulation_open(const awg_simulation_options *options, awg_stream **stream, char *error,
                               size_t error_size)
{
    awg_simulation_options defaults;
    char *argv[ARGUMENTS_MAX + 1], plusargs[8][64], log_path[1100], text[1200];
    const char *binary;
    int request[2], reply[2], count = 0, extra = 0, log_fd;
    const char *const *argument;
    simulation *sim;
    awg_status status;
    unsigned index;

    *stream = NULL;
    if (!options) {
        memset(&defaults, 0, sizeof defaults);
        options = &defaults;
    }
    binary = options->binary ? options->binary : getenv("COSIM_BINARY");
    if (!binary)
        binary = DEFAULT_BINARY;
    if (access(binary, X_OK) != 0) {
        snprintf(text, sizeof text, "no simulation binary at %s, build it with tb/cosim/build.py", binary);
        return open_error(AWG_ERROR_SIMULATION, text, error, error_size);
    }

    sim = calloc(1, sizeof *sim);
    if (!sim)
        return open_error(AWG_ERROR_MEMORY, "no memory for the simulation", error, error_size);
    sim->request = sim->reply = -1;
    sim->usb_period = options->usb_period > 0 ? options->usb_period : USB_PERIOD;
    sim->wall_limit = options->wall_limit > 0 ? options->wall_limit : WALL_LIMIT;

    /* Make the run folder, which takes simulation.log */
    if (options->directory) {
        snprintf(sim->directory, sizeof sim->directory, "%s", options->directory);
        if (mkdir(sim->directory, 0777) != 0 && errno != EEXIST) {
            snprintf(text, sizeof text, "cannot make %s: %s", sim->directory, strerror(errno));
            free(sim);
            return open_error(AWG_ERROR_IO, text, error, error_size);
        }
    } else {
        const char *base = getenv("TMPDIR");

        snprintf(sim->directory, sizeof sim->directory, "%s/cosim_XXXXXX", base ? base : "/tmp");
        if (!mkdtemp(sim->directory)) {
            free(sim);
            return open_error(AWG_ERROR_IO, "cannot make a simulation folder", error, error_size);
        }
    }
    snprintf(log_path, sizeof log_path, "%s/simulation.log", sim->directory);

    /* Start the simulator with one pipe in each direction */
    if (pipe(request) != 0 || pipe(reply) != 0) {
        free(sim);
        return open_error(AWG_ERROR_IO, "cannot make the command pipes", error, error_size);
    }
    argv[count++] = (char *)binary;
    snprintf(plusargs[extra], sizeof plusargs[extra], "+cosim_request_fd=%d", request[0]);
    argv[count++] = plusargs[extra++];
    snprintf(plusargs[extra], sizeof plusargs[extra], "+cosim_reply_fd=%d", reply[1]);
    argv[count++] = plusargs[extra++];
    for (argument = options->arguments; argument && *argument && count < ARGUMENTS_MAX - 8; argument++)
        argv[count++] = (char *)*argument;

    /* Give the HyperRAM path the simulated board's skew, unless the caller sets that plusarg itself */
    for (index = 0; index < sizeof board / sizeof board[0]; index++)
        if (!has_key(options->arguments, board[index]))
            argv[count++] = (char *)board[index];

    /* Limit the upload to the host, and hold RXF# and TXE# high in a share of bridge cycles */
    if (options->host_rate > 0) {
        snprintf(plusargs[extra], sizeof plusargs[extra], "+usb_host_mbps=%lld", llround(options->host_rate / 1e6));
        argv[count++] = plusargs[extra++];
    }
    if (options->stalls) {
        snprintf(plusargs[extra], sizeof plusargs[extra], "+usb_receive_stalls=%u", options->stalls);
        argv[count++] = plusargs[extra++];
        snprintf(plusargs[extra], sizeof plusargs[extra], "+usb_transmit_stalls=%u", options->stalls);
        argv[count++] = plusargs[extra++];
    }
    argv[count] = NULL;

    log_fd = open(log_path, O_WRONLY | O_CREAT | O_TRUNC, 0666);
    if (log_fd < 0) {
        snprintf(text, sizeof text, "cannot write %s: %s", log_path, strerror(errno));
        close(request[0]), close(request[1]), close(reply[0]), close(reply[1]);
        free(sim);
        return open_error(AWG_ERROR_IO, text, error, error_size);
    }
    sim->process = fork();
    if (sim->process == 0) {
        dup2(log_fd, STDOUT_FILENO);
        dup2(log_fd, STDERR_FILENO);
        close(request[1]);
        close(reply[0]);
        if (chdir(sim->directory) == 0)
            execv(binary, argv);
        _exit(127);
    }
    close(log_fd);
    close(request[0]);
    close(reply[1]);
    sim->request = request[1];
    sim->reply = reply[0];
    fcntl(sim->request, F_SETFD, FD_CLOEXEC);
    fcntl(sim->reply, F_SETFD, FD_CLOEXEC);
    if (sim->process < 0) {
        sim->process = 0;
        sim_close(sim);
        return open_error(AWG_ERROR_IO, "cannot start the simulation", error, error_size);
    }

    sim->stream.operations = &simulation_operations;
    sim->stream.context = sim;

    /* Power up: press the reset button, start the bridge clock and wait */
    status = command(sim, "power", picoseconds(RESET_BUTTON), picoseconds(sim->usb_period),
                     picoseconds(options->power_up > 0 ? options->power_up : POWER_UP), NULL, NULL);
    if (status != AWG_OK) {
        open_error(status, sim->error, error, error_size);
        sim_close(sim);
        return status;
    }
    *stream = &sim->stream;
    return AWG_OK;
}

/* Simulation only */

bool awg_is_simulation(awg_stream *stream)
{
    return stream && stream->operations == &simulation_operations;
}

static simulation *as_simulation(awg_stream *stream)
{
    return awg_is_simulation(stream) ? stream->context : NULL;
}

awg_status awg_simulation_time(awg_stream *stream, double *seconds, uint64_t *cycle)
{
    simulation *sim = as_simulation(stream);

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    if (seconds)
        *seconds = sim->time;
    if (cycle)
        *cycle = sim->cycle;
    return AWG_OK;
}

awg_status awg_simulation_unplug(awg_stream *stream, double seconds)
{
    simulation *sim = as_simulation(stream);
    awg_status status;

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    if ((status = command(sim, "unplug", 0, 0, 0, NULL, NULL)) != AWG_OK || seconds < 0)
        return status;
    if ((status = sim_wait(sim, seconds)) != AWG_OK)
        return status;
    return awg_simulation_replug(stream);
}

awg_status awg_simulation_unplug_after(awg_stream *stream, long bytes, double seconds, bool to_fpga)
{
    simulation *sim = as_simulation(stream);

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    return command(sim, "unplug_at", bytes, picoseconds(seconds), to_fpga, NULL, NULL);
}

awg_status awg_simulation_cancel_unplug(awg_stream *stream)
{
    simulation *sim = as_simulation(stream);

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    return command(sim, "unplug_at", -1, 0, 0, NULL, NULL);
}

awg_status awg_simulation_replug(awg_stream *stream)
{
    simulation *sim = as_simulation(stream);

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    return command(sim, "replug", picoseconds(sim->usb_period), 0, 0, NULL, NULL);
}

bool awg_simulation_unplugged(awg_stream *stream)
{
    simulation *sim = as_simulation(stream);

    return sim && sim->flags & FLAG_UNPLUGGED;
}

awg_status awg_simulation_wait_plugged(awg_stream *stream, double limit)
{
    simulation *sim = as_simulation(stream);
    double waited = 0;
    awg_status status;

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    while (sim->flags & FLAG_UNPLUGGED) {
        if (waited >= limit)
            return fail(sim, AWG_ERROR_UNPLUGGED, "the bridge is still unplugged after %.0f us", limit * 1e6);
        if ((status = sim_wait(sim, 1e-6)) != AWG_OK)
            return status;
        waited += 1e-6;
    }
    return AWG_OK;
}

awg_status awg_simulation_move_eye(awg_stream *stream, double shift_ns)
{
    simulation *sim = as_simulation(stream);

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    return command(sim, "move_eye", llround(shift_ns * 1000), 0, 0, NULL, NULL);
}

awg_status awg_simulation_drive_pin(awg_stream *stream, unsigned pin, uint64_t cycle, bool level)
{
    simulation *sim = as_simulation(stream);
    awg_status status;

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    if (pin >= AWG_PIN_CONFIG_LENGTH)
        return AWG_ERROR_ARGUMENT;
    if ((status = command(sim, "pin", (long long)cycle, pin, level, NULL, NULL)) != AWG_OK)
        return status;
    if (sim->flags & FLAG_PIN_MISSED)
        return fail(sim, AWG_ERROR_SIMULATION, "pin %u change at cycle %llu is not in the future (now %llu)", pin,
                    (unsigned long long)cycle, (unsigned long long)sim->cycle);
    return AWG_OK;
}

awg_status awg_simulation_pulse_pin(awg_stream *stream, unsigned pin, uint64_t cycle, unsigned width)
{
    awg_status status = awg_simulation_drive_pin(stream, pin, cycle, true);

    if (status != AWG_OK)
        return status;
    return awg_simulation_drive_pin(stream, pin, cycle + (width ? width : 2u), false);
}

awg_status awg_simulation_bus_log(awg_stream *stream, const char *path)
{
    simulation *sim = as_simulation(stream);
    long long opened = 0;
    awg_status status;

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    if (!path)
        return command(sim, "bus_close", 0, 0, 0, NULL, NULL);
    if ((status = command(sim, "bus_open", 0, 0, 0, path, &opened)) != AWG_OK)
        return status;
    return opened ? AWG_OK : fail(sim, AWG_ERROR_IO, "the simulation cannot open %s", path);
}

awg_status awg_simulation_dac_capture(awg_stream *stream, const char *path, bool open_file)
{
    simulation *sim = as_simulation(stream);
    long long opened = 0;
    awg_status status;

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    if (!open_file)
        return command(sim, "dac_close", 0, 0, 0, NULL, NULL);

    /* Output 0 of a core word leaves the DAC pins 27 bit periods of 560 Mb/s after the core edge */
    if ((status = command(sim, "dac_open", picoseconds(27.0 / 560e6), 0, 0, path, &opened)) != AWG_OK)
        return status;
    return opened ? AWG_OK : fail(sim, AWG_ERROR_IO, "the simulation cannot open %s", path);
}

awg_status awg_simulation_faults(awg_stream *stream, char *text, size_t size, bool *found)
{
    simulation *sim = as_simulation(stream);
    long long violations = 0;
    awg_status status;
    size_t used = 0;
    int put;

    if (!sim)
        return AWG_ERROR_UNSUPPORTED;
    if ((status = command(sim, "status", 0, 0, 0, NULL, &violations)) != AWG_OK)
        return status;
    if (size)
        text[0] = '\0';
    *found = false;

#define NOTE(condition, ...)                                                                    \
    if (condition) {                                                                            \
        put = snprintf(text + used, size > used ? size - used : 0, "%s", used ? ", " : "");     \
        used += put > 0 ? (size_t)put : 0;                                                      \
        put = snprintf(text + used, size > used ? size - used : 0, __VA_ARGS__);                \
        used += put > 0 ? (size_t)put : 0;                                                      \
        *found = true;                                                                          \
    }
    NOTE(violations, "%lld bridge protocol violations", violations)
    NOTE(sim->flags & FLAG_HYPERRAM_ERROR, "HyperRAM model errors")
    NOTE(sim->flags & FLAG_DAC_ERROR, "DAC words off the latency or out of alignment")
    NOTE(sim->flags & FLAG_PIN_MISSED, "a trigger pin change was missed")
#undef NOTE
    return AWG_OK;
}
