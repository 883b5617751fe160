# Trace drain rate through the host library

Written by tests/cosim/drain_rate.py on commit b389172.

All four channels play a 64-sample entry in jump mode, cut by pin 0 every 17 cycles, for 120000 core cycles, which gives two boundary records in 17 cycles on every channel. The host library reads the ring by its trace procedure while the channels play, then drains the backlog once capture stops. Records count boundary and extension records, and the events of the first 120000 cycles are compared with the model. Rates are record bytes (4 per record) per second of simulated time, against the assumed USB upload rate of 40 MB/s.

| Bridge upload to the host | Records | Rate while playing | Rate to the last record | Against 40 MB/s | Events and records equal to the model | DAC words equal | TRACE_DROPPED |
|---|---|---|---|---|---|---|---|
| one byte per 60 MHz clock | 56598 | 55.76 MB/s | 55.99 MB/s | 139% | no (56460) | yes | 37 38 36 36 |

full_bus: 56386 events received, 56460 expected

full_bus: missing (2267, 0, 1, 0, 0, 0, 0)

full_bus: missing (2267, 1, 1, 0, 0, 0, 0)

full_bus: missing (2267, 2, 1, 0, 0, 0, 0)

full_bus: missing (2267, 3, 1, 0, 0, 0, 0)

full_bus: missing (2268, 0, 3, 0, 0, 0, 0)

full_bus: missing (2268, 1, 3, 0, 0, 0, 0)

full_bus: missing (2268, 2, 3, 0, 0, 0, 0)

full_bus: missing (2268, 3, 3, 0, 0, 0, 0)

full_bus: missing (2284, 0, 1, 0, 0, 0, 0)

full_bus: missing (2284, 1, 1, 0, 0, 0, 0)

full_bus: record 1056: c0000000, expected 040009b3

full_bus: record 1057: 44000a4c, expected 240009b3

full_bus: record 1058: e0000000, expected 440009b3

full_bus: record 1059: 64000a4c, expected 640009b3

full_bus: record 1060: 80000000, expected 0c0009b4

full_bus: record 1061: 0c000a4d, expected 2c0009b4

full_bus: record 1062: a0000000, expected 4c0009b4

full_bus: record 1063: 2c000a4d, expected 6c0009b4

full_bus: record 1064: 4c000a4d, expected 040009c4

full_bus: record 1065: 6c000a4d, expected 240009c4

full_bus: 55514 more
| 40 MB/s | 56666 | 37.54 MB/s | 38.14 MB/s | 94% | no (56460) | yes | 37 38 36 36 |

upload_40: 56386 events received, 56460 expected

upload_40: missing (2267, 0, 1, 0, 0, 0, 0)

upload_40: missing (2267, 1, 1, 0, 0, 0, 0)

upload_40: missing (2267, 2, 1, 0, 0, 0, 0)

upload_40: missing (2267, 3, 1, 0, 0, 0, 0)

upload_40: missing (2268, 0, 3, 0, 0, 0, 0)

upload_40: missing (2268, 1, 3, 0, 0, 0, 0)

upload_40: missing (2268, 2, 3, 0, 0, 0, 0)

upload_40: missing (2268, 3, 3, 0, 0, 0, 0)

upload_40: missing (2284, 0, 1, 0, 0, 0, 0)

upload_40: missing (2284, 1, 1, 0, 0, 0, 0)

upload_40: record 1056: c0000000, expected 040009c0

upload_40: record 1057: 44000a59, expected 240009c0

upload_40: record 1058: e0000000, expected 440009c0

upload_40: record 1059: 64000a59, expected 640009c0

upload_40: record 1060: 80000000, expected 0c0009c1

upload_40: record 1061: 0c000a5a, expected 2c0009c1

upload_40: record 1062: a0000000, expected 4c0009c1

upload_40: record 1063: 2c000a5a, expected 6c0009c1

upload_40: record 1064: 4c000a5a, expected 040009d1

upload_40: record 1065: 6c000a5a, expected 240009d1

upload_40: 55514 more
