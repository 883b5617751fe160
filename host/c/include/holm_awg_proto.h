/* holm-awg prototype layer */

#ifndef HOLM_AWG_PROTO_H
#define HOLM_AWG_PROTO_H

#include <stdbool.h>
#include <stddef.h>
#include <stdint.h>

#include "holm_awg.h"

#ifdef __cplusplus
extern "C" {
#endif

/*
 * Threading: as for the subsystem layer. A stream, the port on it, the
 * subsystem handle over that port and the trace reader form one session,
 * which one thread uses at a time. No call keeps global state.
 */

/* Byte stream to and from the bridge's FIFOs; times are seconds on the stream's own clock */
typedef struct awg_stream awg_stream;

typedef struct awg_stream_operations {
    awg_status (*send)(void *context, const uint8_t *data, size_t size);
    /* Receive up to size bytes, fewer when timeout passes first, and give the count in received */
    awg_status (*receive)(void *context, uint8_t *data, size_t size, double timeout, size_t *received);
    awg_status (*wait)(void *context, double seconds);
    double (*now)(void *context);
    void (*close)(void *context);
    const char *(*error)(void *context);
} awg_stream_operations;

struct awg_stream {
    const awg_stream_operations *operations;
    void *context;
};

awg_status awg_stream_send(awg_stream *stream, const uint8_t *data, size_t size);
awg_status awg_stream_receive(awg_stream *stream, uint8_t *data, size_t size, double timeout, size_t *received);
awg_status awg_stream_wait(awg_stream *stream, double seconds);
double awg_stream_now(awg_stream *stream);
const char *awg_stream_error(awg_stream *stream);
void awg_stream_close(awg_stream *stream);

/*
 * Device back end: libftdi1, channel A of an FT232H or FT2232H whose EEPROM
 * selects the 245 FIFO mode. Opening calls ftdi_new, ftdi_set_interface
 * (INTERFACE_A), ftdi_usb_open_string with the description (the FT232H by
 * default), checks the chip type, and calls ftdi_usb_reset,
 * ftdi_set_bitmode (BITMODE_RESET, then BITMODE_SYNCFF with mask 0xFF),
 * ftdi_set_latency_timer, ftdi_setflowctrl (SIO_RTS_CTS_HS) and
 * ftdi_tcioflush. Bytes move with ftdi_write_data and ftdi_read_data, and
 * close calls ftdi_usb_close and ftdi_free. It has not been run on a board.
 */
#define AWG_DEVICE_DEFAULT "i:0x0403:0x6014"
#define AWG_DEVICE_LATENCY_MS 2u

awg_status awg_device_open(const char *description, unsigned latency_ms, awg_stream **stream, char *error,
                           size_t error_size);

/* Simulation back end: the co-simulation harness Vcosim_tb through its command pipe */
typedef struct awg_simulation_options {
    const char *binary;        /* NULL: $COSIM_BINARY, else build/cosim/model/Vcosim_tb */
    const char *directory;     /* NULL: a new folder under $TMPDIR; holds simulation.log */
    double usb_period;         /* 0: 16.667 ns */
    double power_up;           /* 0: 30 us */
    double host_rate;          /* upload limit in bytes per second, 0 one byte per clock */
    unsigned stalls;           /* percentage of bridge cycles with RXF# and TXE# held high */
    const char *const *arguments; /* further plusargs, NULL-terminated; they replace the board defaults */
    double wall_limit;         /* wall-clock seconds one command may take, 0: 600 */
} awg_simulation_options;

awg_status awg_simulation_open(const awg_simulation_options *options, awg_stream **stream, char *error,
                               size_t error_size);
bool awg_is_simulation(awg_stream *stream);
awg_status awg_simulation_time(awg_stream *stream, double *seconds, uint64_t *cycle);
/* Stop the bridge clock with its buffers lost, and start it again after seconds (below 0: stay unplugged) */
awg_status awg_simulation_unplug(awg_stream *stream, double seconds);
/* Unplug once bytes more have passed the bridge (towards the FPGA with to_fpga), for seconds */
awg_status awg_simulation_unplug_after(awg_stream *stream, long bytes, double seconds, bool to_fpga);
awg_status awg_simulation_cancel_unplug(awg_stream *stream);
awg_status awg_simulation_replug(awg_stream *stream);
awg_status awg_simulation_wait_plugged(awg_stream *stream, double limit);
bool awg_simulation_unplugged(awg_stream *stream);
awg_status awg_simulation_move_eye(awg_stream *stream, double shift_ns);
awg_status awg_simulation_drive_pin(awg_stream *stream, unsigned pin, uint64_t cycle, bool level);
awg_status awg_simulation_pulse_pin(awg_stream *stream, unsigned pin, uint64_t cycle, unsigned width);
/* Core bus writes to a file (NULL closes it), and DAC words to a file, in the formats of the harness */
awg_status awg_simulation_bus_log(awg_stream *stream, const char *path);
awg_status awg_simulation_dac_capture(awg_stream *stream, const char *path, bool open);
awg_status awg_simulation_faults(awg_stream *stream, char *text, size_t size, bool *found);

/* Host frames */
#define AWG_FRAME_SYNC 0xA5u
#define AWG_FRAME_RESPONSE_FLAG 0x80u
#define AWG_FRAME_HEADER 5u
#define AWG_FRAME_CRC 2u
#define AWG_FRAME_MAX_WORDS 256u
#define AWG_FRAME_MAX_RECORDS 255u
#define AWG_FRAME_MAX_SIZE (7u + 4u * AWG_FRAME_MAX_WORDS + AWG_FRAME_CRC)

typedef enum awg_opcode {
    AWG_OPCODE_WRITE = 0x01,
    AWG_OPCODE_READ = 0x02,
    AWG_OPCODE_TRACE = 0x03,
    AWG_OPCODE_WINDOW = 0x04
} awg_opcode;

typedef struct awg_response {
    uint8_t opcode;        /* without the response flag */
    uint8_t tag;
    uint8_t status;
    unsigned count;        /* payload words */
    uint32_t words[AWG_FRAME_MAX_WORDS];
} awg_response;

uint16_t awg_crc16(const uint8_t *data, size_t size, uint16_t crc);
awg_status awg_frame_request(unsigned opcode, unsigned tag, unsigned length, uint32_t address,
                             const uint32_t *payload, uint8_t *frame, size_t capacity, size_t *size);
awg_status awg_frame_response_size(const uint8_t *header, size_t *size);
awg_status awg_frame_response_decode(const uint8_t *frame, size_t size, awg_response *response);
awg_status awg_frame_response_encode(unsigned opcode, unsigned tag, unsigned status, const uint32_t *words,
                                     unsigned count, uint8_t *frame, size_t capacity, size_t *size);

/*
 * Port: register, window and trace access through one stream. A frame
 * without a valid response within the time-out (10 ms) is sent again with a
 * new tag, up to the attempts (3), and a response with another tag is
 * dropped. Trace read frames are never sent again, and awg_port_write_once
 * sends a write once for a write that must not be made twice blindly.
 */
#define AWG_RESPONSE_TIMEOUT 0.010
#define AWG_ATTEMPTS 3u

typedef struct awg_port awg_port;

typedef struct awg_port_counts {
    uint64_t frames_sent;
    uint64_t frames_resent;
    uint64_t responses_dropped;
} awg_port_counts;

awg_status awg_port_create(awg_stream *stream, awg_port **port);
void awg_port_destroy(awg_port *port);
const char *awg_port_last_error(const awg_port *port);
void awg_port_set_stream(awg_port *port, awg_stream *stream);
awg_stream *awg_port_stream(awg_port *port);
void awg_port_set_timeout(awg_port *port, double seconds);
void awg_port_set_attempts(awg_port *port, unsigned attempts);
unsigned awg_port_attempts(const awg_port *port);
void awg_port_counts_get(const awg_port *port, awg_port_counts *counts);

/* One frame and its response; attempts 0 takes the port's own */
awg_status awg_port_exchange(awg_port *port, unsigned opcode, unsigned length, uint32_t address,
                             const uint32_t *payload, unsigned attempts, awg_response *response);

/* Bursts in frames of up to 256 words, the address wrapping at 24 bits; AWG_ERROR_REFUSED when any
   access got the error response, with 0 for its words */
awg_status awg_port_read(awg_port *port, uint32_t address, size_t count, uint32_t *words);
awg_status awg_port_write(awg_port *port, uint32_t address, const uint32_t *words, size_t count);
awg_status awg_port_write_once(awg_port *port, uint32_t address, uint32_t value);
awg_status awg_port_read_window(awg_port *port, unsigned word, size_t count, uint32_t *words);
awg_status awg_port_read_trace(awg_port *port, unsigned count, uint32_t *records, size_t *received);
awg_status awg_port_flush(awg_port *port, double quiet, size_t *dropped);

/* Register access interface of the subsystem layer over this port */
awg_access awg_port_access(awg_port *port);

/* Shell registers */
typedef struct awg_host_counts {
    unsigned dropped_frames;
    unsigned clock_losses;
    unsigned access_timeouts;
} awg_host_counts;

awg_status awg_host_counts_read(awg_port *port, awg_host_counts *counts);

/* Trace records and the model's event list */
#define AWG_TRACE_CHANNELS 4u
#define AWG_TIMESTAMP_BITS 41u
#define AWG_TIMESTAMP_LOW_BITS 12u

typedef struct awg_record {
    bool extension;
    unsigned channel;
    uint32_t upper;        /* extension: timestamp bits 40:12 */
    unsigned code;
    unsigned entry;
    unsigned offset;
    unsigned ecc;
    unsigned condition;
    unsigned low;          /* boundary: timestamp bits 11:0 */
} awg_record;

typedef struct awg_event {
    int64_t cycle;         /* timestamp plus origin */
    unsigned channel;
    unsigned code;
    unsigned entry;
    unsigned offset;
    unsigned ecc;
    unsigned condition;
} awg_event;

typedef struct awg_decoder {
    int64_t origin;
    int64_t epoch;
    int64_t last;
    bool has_last;
    bool dated[AWG_TRACE_CHANNELS];
    uint32_t upper[AWG_TRACE_CHANNELS];
    uint64_t undated;
    uint64_t extensions;
} awg_decoder;

void awg_record_decode(uint32_t word, awg_record *record);
void awg_decoder_init(awg_decoder *decoder, int64_t origin);
void awg_decoder_ring_reset(awg_decoder *decoder);
bool awg_decoder_feed(awg_decoder *decoder, uint32_t word, awg_event *event);
int awg_event_line(const awg_event *event, char *text, size_t size);
awg_status awg_events_write(const char *path, const awg_event *events, size_t count);

/* Window words to a file, one line per core cycle: eight samples, then the marker byte in hex */
awg_status awg_window_write_file(const char *path, const int16_t *samples, const uint8_t *markers,
                                 size_t count);

/* TRACE_STATUS and HRAM_CAPTURE fields */
#define AWG_RING_POSITIONS (1u << 22)
#define AWG_RING_RECORDS (1u << 21)
#define AWG_TRAINING_COUNT_MODULO 16u

typedef struct awg_trace_status {
    uint32_t read_pointer;
    bool training_failed;
    bool read_timeout;
    bool ring_reset;
} awg_trace_status;

typedef struct awg_capture {
    unsigned setting;
    unsigned first_setting;
    unsigned last_setting;
    bool no_edge;
    bool held;             /* an accepted retrain waits for the record FIFO, its training not started */
    unsigned trainings;
    bool done;
    bool failed;
} awg_capture;

void awg_trace_status_decode(uint32_t value, awg_trace_status *status);
void awg_capture_decode(uint32_t value, awg_capture *capture);
/* True when done or failed is set and no retrain is held; a held retrain counts as running */
bool awg_training_ended(const awg_capture *capture);

/*
 * Trace reader: the host procedure of the trace ring, with the eye check.
 * Records are kept once validated. With the eye check on, pending records
 * are acknowledged in batches, each after a retrain whose passing run holds
 * the setting they were read at with the margin on each side, and read
 * again otherwise. The poll limits of the trainings are measured on the
 * stream's clock, so the time of the HRAM_CAPTURE reads counts as well.
 */
#define AWG_EYE_BATCH (1u << 18)
#define AWG_EYE_MARGIN 12u
#define AWG_REREAD_LIMIT 8u
#define AWG_RETRAIN_ROOM 16u
#define AWG_ROOM_SLACK 48u
#define AWG_RETRAIN_ATTEMPTS 3u
#define AWG_TRAINING_POLL 5e-6
#define AWG_RETRAIN_LIMIT 1e-3
#define AWG_FIRST_TRAINING_LIMIT 2e-3

typedef struct awg_trace awg_trace;

typedef struct awg_trace_options {
    int64_t origin;
    bool eye_check;
    uint32_t batch;
    unsigned margin;
} awg_trace_options;

typedef struct awg_retrain_result {
    bool passed;
    unsigned attempts;
    bool capture_valid;
    uint32_t capture;      /* HRAM_CAPTURE of the result */
    uint32_t dropped[AWG_TRACE_CHANNELS];
    bool ring_reset;
    bool capture_restarted;
    unsigned held_polls;   /* polls of step 3 that found the retrain held */
} awg_retrain_result;

typedef struct awg_trace_counts {
    int setting;           /* DQ delay setting the ring reads at, -1 until known */
    uint64_t received;
    uint64_t checks;
    uint64_t rereads;
    uint64_t reread_records;
    uint64_t unchecked;
    uint64_t lost;
    uint64_t discarded;
    uint64_t ring_resets;
    uint64_t read_timeouts;
    uint64_t resyncs;
    uint64_t undated;
    size_t retrains;
    bool retrain_due;
    bool training_failed;
} awg_trace_counts;

typedef struct awg_range {
    size_t first;
    size_t count;
} awg_range;

void awg_trace_options_default(awg_trace_options *options);
awg_status awg_trace_create(awg_port *port, const awg_trace_options *options, awg_trace **trace);
void awg_trace_destroy(awg_trace *trace);
const char *awg_trace_last_error(const awg_trace *trace);
void awg_trace_set_origin(awg_trace *trace, int64_t origin);

awg_status awg_trace_start_capture(awg_trace *trace);
awg_status awg_trace_stop_capture(awg_trace *trace);
awg_status awg_trace_capturing(awg_trace *trace, bool *capturing);
awg_status awg_trace_dropped(awg_trace *trace, uint32_t counts[AWG_TRACE_CHANNELS]);
awg_status awg_trace_write_pointer(awg_trace *trace, uint32_t *pointer);

/* Step 1 of the ring procedure: rewind, clear ring_reset and the read time-out, find the read pointer */
awg_status awg_trace_resynchronize(awg_trace *trace, uint32_t *read_pointer);
/* Step 2: one trace read frame into the pending records, after the retrain that a new reader owes */
awg_status awg_trace_read_records(awg_trace *trace, unsigned count, size_t *received);
/* Steps 3 and 4; with the eye check, pending records wait for a whole batch or final; kept is false when
   they were discarded to be read again */
awg_status awg_trace_validate(awg_trace *trace, bool final, bool *kept);
/* Read until the write pointer stays at the host's position for two checks 20 us apart, or limit records
   (0 for none), and acknowledge the rest with a final check */
awg_status awg_trace_drain(awg_trace *trace, size_t limit);
/* The retrain procedure of the interface specification; AWG_ERROR_TRAINING_FAILED after three failed
   retrains, which disable capture, and the reader then refuses to read until a retrain passes */
awg_status awg_trace_retrain(awg_trace *trace, awg_retrain_result *result);

void awg_trace_records(const awg_trace *trace, const uint32_t **records, size_t *count);
void awg_trace_events(const awg_trace *trace, const awg_event **events, size_t *count);
awg_status awg_trace_write_events(const awg_trace *trace, const char *path);
void awg_trace_counts_get(const awg_trace *trace, awg_trace_counts *counts);
void awg_trace_unchecked_ranges(const awg_trace *trace, const awg_range **ranges, size_t *count);
void awg_trace_retrains(const awg_trace *trace, const awg_retrain_result **results, size_t *count);
void awg_trace_retrain_dropped(const awg_trace *trace, size_t first, uint32_t totals[AWG_TRACE_CHANNELS]);

/* Procedures after an unplug and after a failed first training */
typedef struct awg_reconnection {
    size_t bytes_flushed;
    awg_host_counts host;
    bool read_pointer_valid;
    uint32_t read_pointer;
} awg_reconnection;

/* After an unplug: drop stale bytes, check SHELL_ID, read the host counters and resynchronize the ring
   (trace may be NULL). Reopen a device stream first and give it to awg_port_set_stream. The frame in flight
   at the unplug may or may not have been carried out, so send its writes again. */
awg_status awg_recover_after_unplug(awg_port *port, awg_trace *trace, awg_reconnection *report);
/* The retrain procedure after a failed first training, then step 1 of the ring procedure;
   AWG_ERROR_TRAINING_FAILED when every retrain failed */
awg_status awg_recover_after_failed_training(awg_trace *trace, awg_retrain_result *result);

#ifdef __cplusplus
}
#endif

#endif
