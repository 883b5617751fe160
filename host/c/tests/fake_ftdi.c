/* Fake of the libftdi1 calls */

#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fake_ftdi.h"

fake_ftdi fake_ftdi_state;

void fake_ftdi_reset(void)
{
    memset(&fake_ftdi_state, 0, sizeof fake_ftdi_state);
    fake_ftdi_state.chip = TYPE_232H;
    fake_ftdi_state.packet = 62;
}

void fake_ftdi_queue(const uint8_t *bytes, size_t size)
{
    if (fake_ftdi_state.readable_size + size > FAKE_FTDI_BYTES)
        size = FAKE_FTDI_BYTES - fake_ftdi_state.readable_size;
    memcpy(fake_ftdi_state.readable + fake_ftdi_state.readable_size, bytes, size);
    fake_ftdi_state.readable_size += size;
}

/* Index of the first call whose text starts with text, or the call count when none does */
size_t fake_ftdi_find_call(const char *text)
{
    size_t index;

    for (index = 0; index < fake_ftdi_state.call_count; index++)
        if (strncmp(fake_ftdi_state.calls[index], text, strlen(text)) == 0)
            return index;
    return fake_ftdi_state.call_count;
}

/* Note a call; true when the test makes it fail */
static int note(struct ftdi_context *ftdi, const char *name, const char *format, ...)
{
    char *line;
    va_list arguments;
    int used;

    if (fake_ftdi_state.call_count < FAKE_FTDI_CALLS) {
        line = fake_ftdi_state.calls[fake_ftdi_state.call_count++];
        used = snprintf(line, 96, "%s", name);
        if (format && used > 0 && used < 96) {
            va_start(arguments, format);
            vsnprintf(line + used, (size_t)(96 - used), format, arguments);
            va_end(arguments);
        }
    }
    if (fake_ftdi_state.fail_on && strcmp(fake_ftdi_state.fail_on, name) == 0) {
        if (ftdi)
            ftdi->error_str = "fake failure";
        return 1;
    }
    return 0;
}

struct ftdi_context *ftdi_new(void)
{
    struct ftdi_context *ftdi;

    if (note(NULL, "ftdi_new", NULL))
        return NULL;
    ftdi = calloc(1, sizeof *ftdi);
    if (ftdi) {
        ftdi->type = TYPE_BM;
        fake_ftdi_state.contexts++;
    }
    return ftdi;
}

void ftdi_free(struct ftdi_context *ftdi)
{
    note(NULL, "ftdi_free", NULL);
    if (ftdi)
        fake_ftdi_state.contexts--;
    free(ftdi);
}

int ftdi_set_interface(struct ftdi_context *ftdi, enum ftdi_interface interface)
{
    return note(ftdi, "ftdi_set_interface", " %d", (int)interface) ? -1 : 0;
}

int ftdi_usb_open_string(struct ftdi_context *ftdi, const char *description)
{
    if (note(ftdi, "ftdi_usb_open_string", " %s", description))
        return -1;
    ftdi->type = fake_ftdi_state.chip;
    return 0;
}

int ftdi_usb_close(struct ftdi_context *ftdi)
{
    return note(ftdi, "ftdi_usb_close", NULL) ? -1 : 0;
}

int ftdi_usb_reset(struct ftdi_context *ftdi)
{
    return note(ftdi, "ftdi_usb_reset", NULL) ? -1 : 0;
}

int ftdi_set_bitmode(struct ftdi_context *ftdi, unsigned char bitmask, unsigned char mode)
{
    return note(ftdi, "ftdi_set_bitmode", " 0x%02x 0x%02x", bitmask, mode) ? -1 : 0;
}

int ftdi_set_latency_timer(struct ftdi_context *ftdi, unsigned char latency)
{
    return note(ftdi, "ftdi_set_latency_timer", " %u", latency) ? -1 : 0;
}

int ftdi_setflowctrl(struct ftdi_context *ftdi, int flowctrl)
{
    return note(ftdi, "ftdi_setflowctrl", " 0x%04x", (unsigned)flowctrl) ? -1 : 0;
}

int ftdi_tcioflush(struct ftdi_context *ftdi)
{
    return note(ftdi, "ftdi_tcioflush", NULL) ? -1 : 0;
}

int ftdi_write_data(struct ftdi_context *ftdi, const unsigned char *buf, int size)
{
    int taken = fake_ftdi_state.write_limit && size > fake_ftdi_state.write_limit ? fake_ftdi_state.write_limit : size;

    /* Leave writes and reads out of the call list, which then holds the set-up */
    if (fake_ftdi_state.fail_on && strcmp(fake_ftdi_state.fail_on, "ftdi_write_data") == 0) {
        ftdi->error_str = "fake failure";
        return -1;
    }
    if ((size_t)size > fake_ftdi_state.largest_write)
        fake_ftdi_state.largest_write = (size_t)size;
    if (fake_ftdi_state.written_size + (size_t)taken > FAKE_FTDI_BYTES)
        taken = (int)(FAKE_FTDI_BYTES - fake_ftdi_state.written_size);
    memcpy(fake_ftdi_state.written + fake_ftdi_state.written_size, buf, (size_t)taken);
    fake_ftdi_state.written_size += (size_t)taken;
    return taken;
}

int ftdi_read_data(struct ftdi_context *ftdi, unsigned char *buf, int size)
{
    size_t left = fake_ftdi_state.readable_size - fake_ftdi_state.read_offset;
    size_t count = left < (size_t)size ? left : (size_t)size;

    if (fake_ftdi_state.fail_on && strcmp(fake_ftdi_state.fail_on, "ftdi_read_data") == 0) {
        ftdi->error_str = "fake failure";
        return -1;
    }
    if (count > (size_t)fake_ftdi_state.packet)
        count = (size_t)fake_ftdi_state.packet;
    memcpy(buf, fake_ftdi_state.readable + fake_ftdi_state.read_offset, count);
    fake_ftdi_state.read_offset += count;
    fake_ftdi_state.reads++;
    return (int)count;
}

const char *ftdi_get_error_string(struct ftdi_context *ftdi)
{
    return ftdi && ftdi->error_str ? ftdi->error_str : "";
}
