# Timing, static_seed1

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 65.94 | +64.8% | met |
| clk_hram | 100 | 123.46 | +23.5% | met |
| clk_hram_90 | 100 | 290.36 | +190.4% | met |
| clk_ref | 10 | 269.98 | +2599.8% | met |
| clk_word | 80 | 207.30 | +159.1% | met |
| usb_clock | 60 | 99.07 | +65.1% | met |
| hram.phy.rwds_clock | 100 | 368.46 | +268.5% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.Q
routing  0.89  1.29 Net hram.phy.rise_byte[7] (124,27) -> (123,27)
logic  0.00  1.29 Source hram.phy.slot.0.3$RAMW_SLICE.WDO3
routing  0.07  1.36 Net hram.phy.slot.0.3$RAMW_SLICE$conn$WDO3 (123,27) -> (123,27)
setup  0.00  1.36 Source hram.phy.slot.0.3$DPRAM_COMB3.WD
0.40 ns logic, 0.96 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_word_TRELLIS_FF_Q_4.Q
routing  1.23  1.62 Net hram.phy.staged_word[12] (122,30) -> (126,26)
setup  0.10  1.72 Source hram_dq[4]$tr_io$IOL.TXDATA1
0.50 ns logic, 1.23 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.1.DOB7
routing  1.50  5.76 Net hram_write_data[16] (89,46) -> (94,37)
logic  0.18  5.94 Source hram.burst_data_LUT4_Z_4_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_4_D_LUT4_Z_1_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  8.10 Net hram.burst_data_LUT4_Z_4_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[0] (96,32) -> (96,32)
setup  0.00  8.10 Source hram.write_word_TRELLIS_FF_Q_8.DI
4.98 ns logic, 3.12 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.access_write_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI.Q
routing  0.94  1.34 Net host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_Z_C_LUT4_D_Z_LUT4_Z_1_B_LUT4_D_Z_LUT4_B_A_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_1_B[0] (68,24) -> (68,19)
logic  0.18  1.52 Source host.fifo.send_last_LUT4_A_Z_LUT4_Z_C_LUT4_Z.F
...
routing  1.18  9.99 Net host.fifo.oe_n_next (82,5) -> (89,0)
setup  0.10  10.09 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 7.26 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_2.Q
routing  0.67  1.06 Net resets.button_count[2] (7,6) -> (7,7)
logic  0.18  1.24 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  1.03  3.70 Net resets.board_reset_TRELLIS_FF_Q_CE (10,8) -> (30,8)
setup  0.00  3.70 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.77 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.35  1.75 Net dac_lanes.gearbox_reset_LUT4_Z_D (27,31) -> (15,43)
logic  0.18  1.93 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.80  4.72 Net dac_lanes.gearbox_reset (15,43) -> (0,83)
setup  0.10  4.82 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 4.15 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.10  4.10 Source subsystem.g_channel[2].channel_unit.wave_memory.memory.0.11.DOA4
routing  1.33  5.43 Net subsystem.g_channel[2].channel_unit.wave_memory.memory.0.11_DOA9[4] (37,70) -> (22,69)
logic  0.18  5.61 Source subsystem.g_channel[2].channel_unit.wave_memory.read_data_LUT4_Z_48.F
...
routing  0.12  15.17 Net subsystem.g_channel[2].channel_unit.funnel.decoded_uncorrectable (42,67) -> (42,67)
setup  0.00  15.17 Source subsystem.g_channel[2].channel_unit.funnel.body_uncorrectable_TRELLIS_FF_Q.DI
6.80 ns logic, 8.37 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.19  4.19 Net trigger_pin[3]$TRELLIS_IO_IN (11,0) -> (54,42)
setup  0.00  4.19 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 4.19 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.07  1.07 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (8,6)
setup  0.00  1.07 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.07 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.divider_reset_TRELLIS_FF_Q.Q
routing  1.01  1.41 Net clocks.divider_reset (11,43) -> (0,46)
0.40 ns logic, 1.01 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  1.97  2.36 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (40,24) -> (73,28)
logic  0.18  2.54 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.07  2.61 Net trace.core_hram_clear (73,28) -> (75,28)
setup  0.29  2.90 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.04 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.18  2.57 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (40,24) -> (66,39)
logic  0.18  2.75 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.51  5.26 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (66,39) -> (13,42)
setup  0.29  5.55 Source clocks.slip_sync_TRELLIS_FF_Q.LSR
0.86 ns logic, 4.69 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  1.88  2.28 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (40,24) -> (71,27)
logic  0.18  2.46 Source host.crossing.handshake.crossing_clear_LUT4_Z.F
routing  0.25  2.70 Net host.crossing_clear (71,27) -> (74,27)
setup  0.29  2.99 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.13 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram_reset_n_TRELLIS_FF_Q.Q
routing  1.62  2.01 Net hram_reset_n$TRELLIS_IO_OUT (101,30) -> (126,32)
0.40 ns logic, 1.62 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.52  0.92 Net hram.phy.output_reset_LUT4_Z_D (71,28) -> (73,28)
logic  0.18  1.10 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.45  1.55 Net trace.core_hram_clear (73,28) -> (73,27)
setup  0.29  1.84 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.98 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.46  1.86 Net hram.phy.output_reset_LUT4_Z_D (71,28) -> (94,30)
logic  0.18  2.04 Source hram.phy.output_reset_LUT4_Z.F
routing  1.60  3.63 Net hram.phy.output_reset (94,30) -> (126,23)
setup  0.10  3.73 Source hram_dq[0]$tr_io$IOL.LSR
0.68 ns logic, 3.06 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.46  1.86 Net hram.phy.output_reset_LUT4_Z_D (71,28) -> (94,30)
logic  0.18  2.04 Source hram.phy.output_reset_LUT4_Z.F
routing  1.55  3.59 Net hram.phy.output_reset (94,30) -> (124,30)
setup  0.29  3.88 Source hram.phy.staged_word_TRELLIS_FF_Q_8.LSR
0.86 ns logic, 3.01 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.76  1.15 Net trace.upload_fifo.clear_LUT4_Z_B[0] (71,33) -> (71,30)
logic  0.18  1.34 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.45  1.78 Net trace.upload_clear (71,30) -> (71,32)
setup  0.29  2.07 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.21 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.68  2.07 Net hram.phy.capture_block (95,26) -> (123,27)
logic  0.18  2.25 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.45  2.70 Net hram.phy.slot.0.2_WRE (123,27) -> (124,26)
setup  0.27  2.97 Source hram.phy.slot.0.0$DPRAM_COMB3.WRE
0.84 ns logic, 2.13 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  0.32  0.72 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (101,28) -> (101,28)
logic  0.18  0.90 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  3.15 Source hram_dq[1]$tr_io$invert_T.F
routing  1.01  4.16 Net hram_dq[1]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 3.41 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  0.99  1.49 Net hram.phy.dq_in[7] (126,29) -> (124,27)
setup  0.00  1.49 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.M
0.50 ns logic, 0.99 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.21  1.71 Net hram.phy.dq_in[7] (126,29) -> (123,28)
logic  0.00  1.71 Source hram.phy.slot.0.1$RAMW_SLICE.WDO3
routing  0.07  1.78 Net hram.phy.slot.0.1$RAMW_SLICE$conn$WDO3 (123,28) -> (123,28)
setup  0.00  1.78 Source hram.phy.slot.0.1$DPRAM_COMB3.WD
0.50 ns logic, 1.28 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.32  1.71 Net pll_reset (30,8) -> (30,24)
logic  0.18  1.89 Source resets.core_sync.reset_LUT4_Z.F
routing  0.91  2.80 Net resets.core_assert (30,24) -> (30,30)
setup  0.29  3.09 Source resets.core_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 2.22 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.88  3.27 Net pll_reset (30,8) -> (71,28)
logic  0.18  3.45 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.24  3.69 Net resets.hram_assert (71,28) -> (71,28)
setup  0.29  3.98 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 3.12 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.77  3.17 Net pll_reset (30,8) -> (69,25)
setup  0.29  3.46 Source resets.usb_sync.stage_TRELLIS_FF_Q_1.LSR
0.68 ns logic, 2.77 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.23  1.63 Net clocks.align_pulse (14,38) -> (0,46)
0.40 ns logic, 1.23 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.word_toggle (13,38) -> (13,39)
setup  0.00  0.91 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.60  0.99 Net clocks.word_toggle (13,38) -> (12,37)
setup  0.00  0.99 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.60 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.17  0.57 Net host.usb_source_LUT4_Z_C[0] (69,25) -> (69,25)
logic  0.18  0.75 Source host.usb_source_LUT4_Z.F
...
routing  0.15  1.63 Net host.crossing_clear (71,27) -> (71,27)
setup  0.29  1.92 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 0.88 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.90  1.30 Net trace.upload_fifo.clear_LUT4_Z_B[1] (72,27) -> (71,30)
logic  0.18  1.48 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.24  1.72 Net trace.upload_clear (71,30) -> (71,30)
setup  0.29  2.01 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.14 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.52  0.91 Net clocks.early_sample (13,39) -> (12,39)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.52  0.92 Net clocks.late_sample (12,37) -> (13,37)
setup  0.00  0.92 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.58  0.97 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_C[0] (121,26) -> (121,25)
logic  0.18  1.15 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z.F
routing  0.12  1.27 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z[0] (121,25) -> (121,25)
setup  0.00  1.27 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.70 ns routing
```
