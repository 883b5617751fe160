/* Channel start from firmware */

#include <stdint.h>

#include "holm_awg.h"

/* Register access of the platform, at the word addresses of the register map */
extern uint32_t awg_read(uint32_t address);
extern void awg_write(uint32_t address, uint32_t value);

int awg_example_start(void);

static awg_status platform_read(void *context, uint32_t address, uint32_t *value)
{
    (void)context;
    *value = awg_read(address);
    return AWG_OK;
}

static awg_status platform_write(void *context, uint32_t address, uint32_t value)
{
    (void)context;
    awg_write(address, value);
    return AWG_OK;
}

int awg_example_start(void)
{
    awg_access access = {platform_read, platform_write, 0};
    awg_handle awg;
    awg_commit_result result;
    awg_entry entry;
    int16_t ramp[65];
    unsigned i;

    awg_init(&awg, &access);

    /* Load a 65-sample ramp that loops until STOP */
    for (i = 0; i < 65u; i++)
        ramp[i] = (int16_t)(-8192 + 256 * (int)i);
    entry = awg_entry_make(0, 65, 0, AWG_END);
    if (awg_waveform_write(&awg, 0, 0, ramp, 65) != AWG_OK || awg_table_write(&awg, 0, 0, &entry, 1) != AWG_OK)
        return -1;

    /* Start on a software trigger of condition 0 */
    if (awg_trigger_set(&awg, 0, 0, AWG_CHANNEL_TRIGGER_SOURCE_SOFTWARE, 16) != AWG_OK)
        return -1;
    if (awg_commit(&awg, 0, &result) != AWG_OK)
        return result.passed ? -1 : (int)result.reason;
    if (awg_sync_run(&awg, 1u << 0) != AWG_OK || awg_software_trigger(&awg, 1u << 0, 0) != AWG_OK)
        return -1;
    return 0;
}
