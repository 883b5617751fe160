# Release run of b389172842, failed at the trace drain rate

`make release` ran on a clean clone of `b389172` from 23:44 to 00:53 UTC and passed every step but the trace drain rate (`summary.md`). The records of the passing steps are those of the next run, on the same RTL, constraints and flow settings, so only the summary and the drain rate report are kept here.

## Cause

The drain rate measurement reads the ring while all four channels play at the worst legal record rate. The trace reader of this commit retrains the read capture before its first trace read, and that read came after capture had started. The retrain stops the ring's writes for about 60 us, the record FIFO filled, and 37, 38, 36 and 36 records were dropped and counted. The events then differed from the model's, which the step requires to be equal with nothing dropped:

```
| one byte per 60 MHz clock | 56598 | 55.76 MB/s | 55.99 MB/s | 139% | no (56460) | yes | 37 38 36 36 |
full_bus: 56386 events received, 56460 expected
full_bus: missing (2267, 0, 1, 0, 0, 0, 0)
```

## Fix

Commit `3b36579` makes the `run` command and the co-simulation playback set-up call the reader's retrain after the ring is resynchronized and before capture starts. The drain rate run of that tree gave 39.02 MB/s through the bridge limited to 40 MB/s and 57.96 MB/s through the full bus, with the events equal to the model's and nothing dropped. The long drain and playback co-simulation tests passed again with the change (10 of 10).

## Run before this one

A run of `0b4a7ed` was stopped during its four-state step, because CI on the same commit failed. The Verilator build of the HyperRAM model's unit bench stopped on two width warnings of the new withhold control. Commit `b389172` casts the read count to 64 bits, after which the unit benches passed 9 of 9. Its full-length run had passed 109 of 109 before it was stopped.
