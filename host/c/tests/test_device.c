/* Device back end against a fake of libftdi1 */

#define _POSIX_C_SOURCE 200809L

#include <string.h>
#include <time.h>

#include "fake_ftdi.h"
#include "holm_awg_proto.h"
#include "runner.h"

static double seconds(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (double)now.tv_sec + (double)now.tv_nsec * 1e-9;
}

static bool open_device(awg_stream **stream)
{
    char error[AWG_ERROR_TEXT] = "";

    return awg_device_open(NULL, AWG_DEVICE_LATENCY_MS, stream, error, sizeof error) == AWG_OK;
}

/* Channel A, the synchronous 245 FIFO, the latency timer, RTS/CTS flow control and a purge, as the Python
   transport sets them through pyftdi */
static void device_opens_channel_a_in_synchronous_fifo_mode(void)
{
    awg_stream *stream = NULL;
    size_t interface, open, fifo, latency, flow, purge;

    fake_ftdi_reset();
    REQUIRE(open_device(&stream));
    interface = fake_ftdi_find_call("ftdi_set_interface 1");
    open = fake_ftdi_find_call("ftdi_usb_open_string " AWG_DEVICE_DEFAULT);
    fifo = fake_ftdi_find_call("ftdi_set_bitmode 0xff 0x40");
    latency = fake_ftdi_find_call("ftdi_set_latency_timer 2");
    flow = fake_ftdi_find_call("ftdi_setflowctrl 0x0100");
    purge = fake_ftdi_find_call("ftdi_tcioflush");
    CHECK(interface < open);
    CHECK(open < fifo);
    CHECK(fifo < latency);
    CHECK(latency < flow);
    CHECK(flow < purge);
    CHECK(purge < fake_ftdi_state.call_count);
    CHECK_EQUAL(fake_ftdi_find_call("ftdi_usb_close"), fake_ftdi_state.call_count);

    /* Closing the stream closes and frees the context */
    awg_stream_close(stream);
    CHECK(fake_ftdi_find_call("ftdi_usb_close") < fake_ftdi_state.call_count);
    CHECK_EQUAL(fake_ftdi_state.contexts, 0);
}

/* A register read through the device moves the request frame out and the response in */
static void device_moves_the_bytes_of_a_register_read(void)
{
    uint8_t request[AWG_FRAME_MAX_SIZE], response[AWG_FRAME_MAX_SIZE];
    size_t request_size, response_size;
    awg_stream *stream = NULL;
    awg_port *port = NULL;
    uint32_t value = 0;

    fake_ftdi_reset();
    REQUIRE(open_device(&stream));
    REQUIRE(awg_port_create(stream, &port) == AWG_OK);

    /* The port's first tag is 1; queue its answer of 40 words in several USB reads */
    {
        uint32_t words[40] = {AWG_SHELL_ID_RESET};

        REQUIRE(awg_frame_request(AWG_OPCODE_READ, 1, 40, AWG_SHELL_ID, NULL, request, sizeof request,
                                  &request_size) == AWG_OK);
        REQUIRE(awg_frame_response_encode(AWG_OPCODE_READ, 1, 0, words, 40, response, sizeof response,
                                          &response_size) == AWG_OK);
        fake_ftdi_queue(response, response_size);
        CHECK(awg_port_read(port, AWG_SHELL_ID, 40, words) == AWG_OK);
        value = words[0];
    }
    CHECK_EQUAL(value, AWG_SHELL_ID_RESET);
    CHECK_EQUAL(fake_ftdi_state.written_size, request_size);
    CHECK(memcmp(fake_ftdi_state.written, request, request_size) == 0);
    CHECK(fake_ftdi_state.reads >= 3);
    awg_port_destroy(port);
    awg_stream_close(stream);
    CHECK_EQUAL(fake_ftdi_state.contexts, 0);
}

/* A receive gives the bytes that came by its time-out, and a send is taken in pieces the chip accepts */
static void device_receive_ends_at_its_time_out_and_send_completes(void)
{
    static uint8_t data[100000];
    uint8_t buffer[100];
    awg_stream *stream = NULL;
    size_t received = 0, index;
    double start, waited;

    fake_ftdi_reset();
    REQUIRE(open_device(&stream));
    fake_ftdi_queue((const uint8_t *)"0123456789", 10);
    start = seconds();
    CHECK(awg_stream_receive(stream, buffer, sizeof buffer, 0.02, &received) == AWG_OK);
    waited = seconds() - start;
    CHECK_EQUAL(received, 10);
    CHECK(memcmp(buffer, "0123456789", 10) == 0);
    CHECK(waited >= 0.02);
    CHECK(waited < 1.0);

    for (index = 0; index < sizeof data; index++)
        data[index] = (uint8_t)(index * 7u);
    fake_ftdi_state.write_limit = 4096;
    CHECK(awg_stream_send(stream, data, sizeof data) == AWG_OK);
    CHECK_EQUAL(fake_ftdi_state.written_size, sizeof data);
    CHECK(memcmp(fake_ftdi_state.written, data, sizeof data) == 0);
    CHECK(fake_ftdi_state.largest_write <= 65536u);
    awg_stream_close(stream);
}

/* A chip without the synchronous FIFO is refused and closed */
static void device_refuses_another_chip(void)
{
    char error[AWG_ERROR_TEXT] = "";
    awg_stream *stream = NULL;

    fake_ftdi_reset();
    fake_ftdi_state.chip = TYPE_R;
    CHECK(awg_device_open(NULL, 0, &stream, error, sizeof error) == AWG_ERROR_DEVICE);
    CHECK(stream == NULL);
    CHECK(strstr(error, "FT232H") != NULL);
    CHECK(fake_ftdi_find_call("ftdi_usb_close") < fake_ftdi_state.call_count);
    CHECK_EQUAL(fake_ftdi_find_call("ftdi_set_bitmode"), fake_ftdi_state.call_count);
    CHECK_EQUAL(fake_ftdi_state.contexts, 0);

    /* An FT2232H is taken */
    fake_ftdi_reset();
    fake_ftdi_state.chip = TYPE_2232H;
    CHECK(awg_device_open(NULL, 0, &stream, error, sizeof error) == AWG_OK);
    awg_stream_close(stream);
}

/* Every failing libftdi1 call gives AWG_ERROR_DEVICE with its text, and nothing is left open */
static void device_errors_are_reported_and_closed(void)
{
    static const char *const calls[] = {
        "ftdi_set_interface", "ftdi_usb_open_string", "ftdi_set_bitmode", "ftdi_set_latency_timer",
        "ftdi_setflowctrl", "ftdi_tcioflush",
    };
    char error[AWG_ERROR_TEXT];
    awg_stream *stream = NULL;
    uint8_t byte = 0;
    size_t index, received = 0;

    for (index = 0; index < sizeof calls / sizeof calls[0]; index++) {
        fake_ftdi_reset();
        fake_ftdi_state.fail_on = calls[index];
        error[0] = '\0';
        CHECK(awg_device_open("i:0x0403:0x6010", 0, &stream, error, sizeof error) == AWG_ERROR_DEVICE);
        CHECK(strstr(error, "fake failure") != NULL);
        CHECK_EQUAL(fake_ftdi_state.contexts, 0);
    }

    fake_ftdi_reset();
    REQUIRE(open_device(&stream));
    fake_ftdi_state.fail_on = "ftdi_write_data";
    CHECK(awg_stream_send(stream, &byte, 1) == AWG_ERROR_DEVICE);
    CHECK(strstr(awg_stream_error(stream), "fake failure") != NULL);
    fake_ftdi_state.fail_on = "ftdi_read_data";
    CHECK(awg_stream_receive(stream, &byte, 1, 0.001, &received) == AWG_ERROR_DEVICE);
    awg_stream_close(stream);
    CHECK_EQUAL(fake_ftdi_state.contexts, 0);
}

static const test_case cases[] = {
    {"device: device_opens_channel_a_in_synchronous_fifo_mode", device_opens_channel_a_in_synchronous_fifo_mode},
    {"device: device_moves_the_bytes_of_a_register_read", device_moves_the_bytes_of_a_register_read},
    {"device: device_receive_ends_at_its_time_out_and_send_completes",
     device_receive_ends_at_its_time_out_and_send_completes},
    {"device: device_refuses_another_chip", device_refuses_another_chip},
    {"device: device_errors_are_reported_and_closed", device_errors_are_reported_and_closed},
};

const test_group device_tests = GROUP(cases);
