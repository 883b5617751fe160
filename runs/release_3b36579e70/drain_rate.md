# Trace drain rate through the host library

Written by tests/cosim/drain_rate.py on commit 3b36579.

All four channels play a 64-sample entry in jump mode, cut by pin 0 every 17 cycles, for 120000 core cycles, which gives two boundary records in 17 cycles on every channel. The host library reads the ring by its trace procedure while the channels play, then drains the backlog once capture stops. Records count boundary and extension records, and the events of the first 120000 cycles are compared with the model. Rates are record bytes (4 per record) per second of simulated time, against the assumed USB upload rate of 40 MB/s.

| Bridge upload to the host | Records | Rate while playing | Rate to the last record | Against 40 MB/s | Events and records equal to the model | DAC words equal | TRACE_DROPPED |
|---|---|---|---|---|---|---|---|
| one byte per 60 MHz clock | 56716 | 57.96 MB/s | 57.60 MB/s | 145% | yes (56460) | yes | 0 0 0 0 |
| 40 MB/s | 56780 | 39.02 MB/s | 38.88 MB/s | 98% | yes (56460) | yes | 0 0 0 0 |
