# Trace drain rate through the host library

Written by tests/cosim/drain_rate.py on commit 347d161.

All four channels play a 64-sample entry in jump mode, cut by pin 0 every 17 cycles, for 120000 core cycles, which gives two boundary records in 17 cycles on every channel. The host library reads the ring by its trace procedure while the channels play, then drains the backlog once capture stops. Records count boundary and extension records, and the events of the first 120000 cycles are compared with the model. Rates are record bytes (4 per record) per second of simulated time, against the assumed USB upload rate of 40 MB/s.

The reader checks the eye of every batch of 262144 records with a read capture retrain, and once more in the middle of play, at cycle 60000 or the first read after it, so that one retrain falls at the worst record rate. Eye checks and retrains count those made while the channels play and, in parentheses, in all, without the retrain made before capture starts.

| Bridge upload to the host | Records | Rate while playing | Rate to the last record | Against 40 MB/s | Events and records equal to the model | DAC words equal | TRACE_DROPPED | Eye checks | Batches read again | Retrains |
|---|---|---|---|---|---|---|---|---|---|---|
| one byte per 60 MHz clock | 56696 | 54.63 MB/s | 54.31 MB/s | 137% | yes (56460) | yes | 0 0 0 0 | 1 (2) | 0 (0 records) | 1 (2) |
| 40 MB/s | 56792 | 37.30 MB/s | 37.66 MB/s | 93% | yes (56460) | yes | 0 0 0 0 | 1 (2) | 0 (0 records) | 1 (2) |
