/* Device back end */

#define _POSIX_C_SOURCE 200809L

#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#include <ftdi.h>

#include "holm_awg_proto.h"

typedef struct device {
    awg_stream stream;
    struct ftdi_context *ftdi;
    bool open;
    char error[AWG_ERROR_TEXT];
} device;

static awg_status fail(device *bridge, awg_status status, const char *format, ...)
{
    va_list arguments;

    va_start(arguments, format);
    vsnprintf(bridge->error, sizeof bridge->error, format, arguments);
    va_end(arguments);
    return status;
}

static double monotonic(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (double)now.tv_sec + (double)now.tv_nsec * 1e-9;
}

static awg_status device_send(void *context, const uint8_t *data, size_t size)
{
    device *bridge = context;
    size_t done = 0;

    while (done < size) {
        int chunk = size - done > 65536u ? 65536 : (int)(size - done);
        int written = ftdi_write_data(bridge->ftdi, data + done, chunk);

        if (written < 0)
            return fail(bridge, AWG_ERROR_DEVICE, "write to the bridge failed: %s", ftdi_get_error_string(bridge->ftdi));
        if (written == 0)
            return fail(bridge, AWG_ERROR_DEVICE, "the bridge took %zu of %zu bytes", done, size);
        done += (size_t)written;
    }
    return AWG_OK;
}

static awg_status device_receive(void *context, uint8_t *data, size_t size, double timeout, size_t *received)
{
    device *bridge = context;
    double deadline = monotonic() + timeout;

    /* Poll the chip's buffer until enough bytes came or the time-out passed */
    *received = 0;
    while (*received < size) {
        int chunk = size - *received > 65536u ? 65536 : (int)(size - *received);
        int got = ftdi_read_data(bridge->ftdi, data + *received, chunk);

        if (got < 0)
            return fail(bridge, AWG_ERROR_DEVICE, "read from the bridge failed: %s", ftdi_get_error_string(bridge->ftdi));
        *received += (size_t)got;
        if (*received >= size || monotonic() >= deadline)
            break;
    }
    return AWG_OK;
}

static awg_status device_wait(void *context, double seconds)
{
    struct timespec pause;

    (void)context;
    if (seconds <= 0)
        return AWG_OK;
    pause.tv_sec = (time_t)seconds;
    pause.tv_nsec = (long)((seconds - (double)pause.tv_sec) * 1e9);
    nanosleep(&pause, NULL);
    return AWG_OK;
}

static double device_now(void *context)
{
    (void)context;
    return monotonic();
}

static const char *device_error(void *context)
{
    return ((device *)context)->error;
}

static void device_close(void *context)
{
    device *bridge = context;

    if (bridge->open)
        ftdi_usb_close(bridge->ftdi);
    if (bridge->ftdi)
        ftdi_free(bridge->ftdi);
    free(bridge);
}

static const awg_stream_operations device_operations = {
    device_send, device_receive, device_wait, device_now, device_close, device_error,
};

static awg_status refuse(device *bridge, awg_status status, char *error, size_t error_size)
{
    if (error && error_size)
        snprintf(error, error_size, "%s", bridge->error);
    device_close(bridge);
    return status;
}

awg_status awg_device_open(const char *description, unsigned latency_ms, awg_stream **stream, char *error,
                           size_t error_size)
{
    device *bridge;

    *stream = NULL;
    if (!description)
        description = AWG_DEVICE_DEFAULT;
    bridge = calloc(1, sizeof *bridge);
    if (!bridge)
        return AWG_ERROR_MEMORY;
    bridge->ftdi = ftdi_new();
    if (!bridge->ftdi)
        return refuse(bridge, fail(bridge, AWG_ERROR_MEMORY, "ftdi_new failed"), error, error_size);

    /* Open channel A, the only channel of an FT232H and the FIFO channel of an FT2232H */
    if (ftdi_set_interface(bridge->ftdi, INTERFACE_A) < 0 || ftdi_usb_open_string(bridge->ftdi, description) < 0)
        return refuse(bridge, fail(bridge, AWG_ERROR_DEVICE, "cannot open %s: %s", description,
                                   ftdi_get_error_string(bridge->ftdi)), error, error_size);
    bridge->open = true;
    if (bridge->ftdi->type != TYPE_232H && bridge->ftdi->type != TYPE_2232H)
        return refuse(bridge, fail(bridge, AWG_ERROR_DEVICE, "%s is not an FT232H or FT2232H, the synchronous FIFO "
                                   "needs one of them", description), error, error_size);

    /* Reset the chip, enter the synchronous FIFO, keep short reads short and follow RXF# and TXE# */
    if (ftdi_usb_reset(bridge->ftdi) < 0
        || ftdi_set_bitmode(bridge->ftdi, 0xFF, BITMODE_RESET) < 0
        || ftdi_set_bitmode(bridge->ftdi, 0xFF, BITMODE_SYNCFF) < 0
        || ftdi_set_latency_timer(bridge->ftdi, (unsigned char)(latency_ms ? latency_ms : AWG_DEVICE_LATENCY_MS)) < 0
        || ftdi_setflowctrl(bridge->ftdi, SIO_RTS_CTS_HS) < 0
        || ftdi_tcioflush(bridge->ftdi) < 0)
        return refuse(bridge, fail(bridge, AWG_ERROR_DEVICE, "cannot set up the synchronous FIFO on %s: %s",
                                   description, ftdi_get_error_string(bridge->ftdi)), error, error_size);

    bridge->stream.operations = &device_operations;
    bridge->stream.context = bridge;
    *stream = &bridge->stream;
    return AWG_OK;
}
