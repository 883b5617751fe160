/* Fake of the libftdi1 calls */

#ifndef FAKE_FTDI_H
#define FAKE_FTDI_H

#include <stddef.h>
#include <stdint.h>

#include <ftdi.h>

#define FAKE_FTDI_CALLS 64u
#define FAKE_FTDI_BYTES 262144u

typedef struct fake_ftdi {
    char calls[FAKE_FTDI_CALLS][96];
    size_t call_count;
    enum ftdi_chip_type chip;
    const char *fail_on;            /* name of a call that returns an error */
    uint8_t written[FAKE_FTDI_BYTES];
    size_t written_size;
    size_t largest_write;
    int write_limit;                /* bytes one write takes, 0 for all */
    uint8_t readable[FAKE_FTDI_BYTES];
    size_t readable_size;
    size_t read_offset;
    int packet;                     /* bytes one read gives at most */
    size_t reads;
    int contexts;                   /* made and not yet freed */
} fake_ftdi;

extern fake_ftdi fake_ftdi_state;

void fake_ftdi_reset(void);
void fake_ftdi_queue(const uint8_t *bytes, size_t size);
size_t fake_ftdi_find_call(const char *text);

#endif
