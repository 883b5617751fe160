# Timing, static_seed3

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 65.65 | +64.1% | met |
| clk_hram | 100 | 128.65 | +28.7% | met |
| clk_hram_90 | 100 | 275.48 | +175.5% | met |
| clk_ref | 10 | 249.94 | +2399.4% | met |
| clk_word | 80 | 210.48 | +163.1% | met |
| usb_clock | 60 | 97.88 | +63.1% | met |
| hram.phy.rwds_clock | 100 | 375.09 | +275.1% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.Q
routing  0.87  1.26 Net hram.phy.rise_byte[7] (124,29) -> (124,28)
logic  0.00  1.26 Source hram.phy.slot.0.3$RAMW_SLICE.WDO3
routing  0.07  1.33 Net hram.phy.slot.0.3$RAMW_SLICE$conn$WDO3 (124,28) -> (124,28)
setup  0.00  1.33 Source hram.phy.slot.0.3$DPRAM_COMB3.WD
0.40 ns logic, 0.94 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_low_TRELLIS_FF_Q.Q
routing  1.32  1.72 Net hram.phy.staged_low[7] (120,27) -> (126,29)
setup  0.10  1.82 Source hram_dq[7]$tr_io$IOL.TXDATA0
0.50 ns logic, 1.32 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.2.DOB1
routing  1.07  5.34 Net hram_write_data[19] (98,46) -> (97,35)
logic  0.18  5.51 Source hram.burst_data_LUT4_Z_4_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_9_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  7.77 Net hram.burst_data_LUT4_Z_4_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[3] (97,30) -> (97,30)
setup  0.00  7.77 Source hram.write_word_TRELLIS_FF_Q_6.DI
4.98 ns logic, 2.79 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.access_write_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_2.Q
routing  0.50  0.89 Net host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C[0] (67,20) -> (67,20)
logic  0.18  1.07 Source host.fifo.send_last_LUT4_A_Z_LUT4_Z_C_LUT4_Z.F
...
routing  1.18  10.12 Net host.fifo.oe_n_next (82,5) -> (89,0)
setup  0.10  10.22 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 7.38 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.66  1.05 Net resets.button_count[3] (5,7) -> (6,7)
logic  0.18  1.24 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  0.95  4.00 Net resets.board_reset_TRELLIS_FF_Q_CE (16,8) -> (27,8)
setup  0.00  4.00 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 3.07 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.03  1.42 Net dac_lanes.gearbox_reset_LUT4_Z_D (28,32) -> (14,33)
logic  0.18  1.60 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  3.05  4.65 Net dac_lanes.gearbox_reset (14,33) -> (0,83)
setup  0.10  4.75 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 4.08 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.10  4.10 Source subsystem.g_channel[2].channel_unit.wave_memory.memory.0.10.DOA8
routing  1.22  5.32 Net subsystem.g_channel[2].channel_unit.wave_memory.memory.0.10_DOA9[8] (35,70) -> (26,69)
logic  0.18  5.50 Source subsystem.g_channel[2].channel_unit.wave_memory.read_data_LUT4_Z_41.F
...
routing  0.12  15.23 Net subsystem.g_channel[2].channel_unit.funnel.decoded_uncorrectable (42,67) -> (42,67)
setup  0.00  15.23 Source subsystem.g_channel[2].channel_unit.funnel.body_uncorrectable_TRELLIS_FF_Q.DI
6.62 ns logic, 8.61 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.38  4.38 Net trigger_pin[2]$TRELLIS_IO_IN (11,0) -> (52,40)
setup  0.00  4.38 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q_1.M
0.00 ns logic, 4.38 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.21  1.21 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (7,8)
setup  0.00  1.21 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.21 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.42  1.81 Net clocks.eclk_stop (11,41) -> (0,46)
0.40 ns logic, 1.42 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.12  2.52 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,30) -> (77,28)
logic  0.18  2.70 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.43  3.12 Net trace.core_hram_clear (77,28) -> (78,28)
setup  0.29  3.41 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.55 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.82  3.21 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,30) -> (74,40)
logic  0.18  3.39 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.72  6.11 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (74,40) -> (13,41)
setup  0.29  6.40 Source clocks.slip_sync_TRELLIS_FF_Q.LSR
0.86 ns logic, 5.54 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.07  2.46 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,30) -> (71,28)
logic  0.18  2.64 Source host.crossing.handshake.crossing_clear_LUT4_Z.F
routing  0.53  3.17 Net host.crossing_clear (71,28) -> (70,26)
setup  0.29  3.46 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.60 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.53  0.92 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (123,30) -> (123,31)
logic  0.18  1.10 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.60 Source hram_cs_n$tr_io$invert_T.F
routing  0.64  2.24 Net hram_cs_n$tr_io$invert_T$conn$Z (123,31) -> (126,32)
0.75 ns logic, 1.49 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.76  1.16 Net hram.phy.output_reset_LUT4_Z_D (73,28) -> (77,28)
logic  0.18  1.34 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.44  1.77 Net trace.core_hram_clear (77,28) -> (77,29)
setup  0.29  2.06 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.23  1.63 Net hram.phy.output_reset_LUT4_Z_D (73,28) -> (93,27)
logic  0.18  1.81 Source hram.phy.output_reset_LUT4_Z.F
routing  1.85  3.66 Net hram.phy.output_reset (93,27) -> (126,29)
setup  0.10  3.76 Source hram_dq[6]$tr_io$IOL.LSR
0.68 ns logic, 3.08 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.23  1.63 Net hram.phy.output_reset_LUT4_Z_D (73,28) -> (93,27)
logic  0.18  1.81 Source hram.phy.output_reset_LUT4_Z.F
routing  1.63  3.44 Net hram.phy.output_reset (93,27) -> (123,27)
setup  0.29  3.73 Source hram.phy.staged_word_TRELLIS_FF_Q_8.LSR
0.86 ns logic, 2.87 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.86  1.26 Net trace.upload_fifo.clear_LUT4_Z_B[0] (77,33) -> (72,27)
logic  0.18  1.44 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.64  2.08 Net trace.upload_clear (72,27) -> (72,30)
setup  0.29  2.37 Source trace.upload_fifo.read_end_rst_n_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.51 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.48  1.88 Net hram.phy.capture_block (96,26) -> (123,27)
logic  0.18  2.06 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.47  2.52 Net hram.phy.slot.0.2_WRE (123,27) -> (124,26)
setup  0.27  2.79 Source hram.phy.slot.0.0$DPRAM_COMB3.WRE
0.84 ns logic, 1.95 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  0.78  1.17 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (103,27) -> (106,29)
logic  0.18  1.35 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  3.18 Source hram_dq[1]$tr_io$invert_T.F
routing  0.94  4.12 Net hram_dq[1]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 3.37 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[1]$tr_io$IOL.INDD
routing  0.93  1.42 Net hram.phy.dq_in[1] (126,23) -> (124,25)
setup  0.00  1.42 Source hram.phy.rise_byte_TRELLIS_FF_Q_2.M
0.50 ns logic, 0.93 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[3]$tr_io$IOL.INDD
routing  1.22  1.72 Net hram.phy.dq_in[3] (126,26) -> (124,26)
logic  0.00  1.72 Source hram.phy.slot.0.0$RAMW_SLICE.WDO3
routing  0.07  1.79 Net hram.phy.slot.0.0$RAMW_SLICE$conn$WDO3 (124,26) -> (124,26)
setup  0.00  1.79 Source hram.phy.slot.0.0$DPRAM_COMB3.WD
0.50 ns logic, 1.29 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.35  1.75 Net pll_reset (27,8) -> (29,24)
logic  0.18  1.93 Source resets.core_sync.reset_LUT4_Z.F
routing  0.92  2.85 Net resets.core_assert (29,24) -> (29,30)
setup  0.29  3.14 Source resets.core_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 2.28 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.10  3.50 Net pll_reset (27,8) -> (73,27)
logic  0.18  3.68 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.47  4.14 Net resets.hram_assert (73,27) -> (73,26)
setup  0.29  4.43 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 3.57 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.77  3.16 Net pll_reset (27,8) -> (71,25)
setup  0.29  3.45 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 2.77 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.38  1.77 Net clocks.align_pulse (14,41) -> (0,46)
0.40 ns logic, 1.38 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.54  0.94 Net clocks.word_toggle (14,38) -> (14,37)
setup  0.00  0.94 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.54 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.word_toggle (14,38) -> (14,39)
setup  0.00  0.91 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.75  1.15 Net host.usb_source_LUT4_Z_C[0] (71,25) -> (71,28)
logic  0.18  1.33 Source host.usb_source_LUT4_Z.F
...
routing  0.44  2.31 Net host.crossing_clear (71,28) -> (72,28)
setup  0.29  2.60 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.56 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.72  1.12 Net trace.upload_fifo.clear_LUT4_Z_B[1] (71,26) -> (72,27)
logic  0.18  1.29 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.49  1.78 Net trace.upload_clear (72,27) -> (72,26)
setup  0.29  2.07 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.21 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.39  0.79 Net clocks.early_sample (14,37) -> (13,37)
setup  0.00  0.79 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.39 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.late_sample (14,39) -> (14,40)
setup  0.00  0.91 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C_TRELLIS_FF_Q.Q
routing  0.51  0.90 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C[0] (122,27) -> (123,25)
logic  0.18  1.08 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2.F
routing  0.12  1.20 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z[1] (123,25) -> (123,25)
setup  0.00  1.20 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.63 ns routing
```
