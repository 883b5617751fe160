# Timing, static_seed2

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 68.60 | +71.5% | met |
| clk_hram | 100 | 128.78 | +28.8% | met |
| clk_hram_90 | 100 | 290.70 | +190.7% | met |
| clk_ref | 10 | 267.74 | +2577.4% | met |
| clk_word | 80 | 242.19 | +202.7% | met |
| usb_clock | 60 | 89.89 | +49.8% | met |
| hram.phy.rwds_clock | 100 | 341.53 | +241.5% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q_1.Q
routing  1.00  1.40 Net hram.phy.rise_byte[0] (124,23) -> (123,27)
logic  0.00  1.40 Source hram.phy.slot.0.2$RAMW_SLICE.WDO0
routing  0.07  1.46 Net hram.phy.slot.0.2$RAMW_SLICE$conn$WDO0 (123,27) -> (123,27)
setup  0.00  1.46 Source hram.phy.slot.0.2$DPRAM_COMB0.WD
0.40 ns logic, 1.07 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_word_TRELLIS_FF_Q_6.Q
routing  1.23  1.62 Net hram.phy.staged_word[10] (116,27) -> (126,26)
setup  0.10  1.72 Source hram_dq[2]$tr_io$IOL.TXDATA1
0.50 ns logic, 1.23 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.1.DOB1
routing  0.82  5.09 Net hram_write_data[19] (93,46) -> (93,40)
logic  0.18  5.26 Source hram.mask_drive_TRELLIS_FF_Q_DI_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1_LUT4_B_Z_LUT4_D_Z_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  7.76 Net hram.mask_drive_TRELLIS_FF_Q_DI_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1_LUT4_B_Z_LUT4_D_Z[3] (99,37) -> (99,37)
setup  0.00  7.76 Source hram.write_word_TRELLIS_FF_Q_7.DI
4.98 ns logic, 2.78 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_B1_LUT4_D_Z_LUT4_Z_1_D_TRELLIS_FF_Q_2.Q
routing  0.66  1.05 Net host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_B1_LUT4_D_Z_LUT4_Z_1_D[3] (74,18) -> (73,18)
logic  0.18  1.23 Source host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_B1_LUT4_D_Z_LUT4_Z_1.F
...
routing  1.14  11.02 Net host.fifo.oe_n_next (83,4) -> (89,0)
setup  0.10  11.12 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 8.29 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.65  1.05 Net resets.button_count[3] (6,5) -> (6,6)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_LUT4_Z.F
...
routing  1.14  3.73 Net resets.board_reset_TRELLIS_FF_Q_CE (15,8) -> (30,8)
setup  0.00  3.73 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.80 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.89  1.29 Net dac_lanes.gearbox_reset_LUT4_Z_D (14,33) -> (14,44)
logic  0.18  1.47 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.56  4.03 Net dac_lanes.gearbox_reset (14,44) -> (0,83)
setup  0.10  4.13 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 3.45 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.10  4.10 Source subsystem.g_channel[3].channel_unit.history_memory.memory.0.6.DOA4
routing  0.81  4.91 Net subsystem.g_channel[3].channel_unit.history_a_codeword[58] (118,70) -> (118,71)
logic  0.18  5.09 Source subsystem.g_channel[3].channel_unit.sequencer.history_a_decoder.data_LUT4_Z_28_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z_D_LUT4_C_D_LUT4_Z_1_D_LUT4_Z.F
...
routing  0.12  14.58 Net subsystem.g_channel[3].channel_unit.sequencer.decoded_a[1] (96,74) -> (96,74)
setup  0.00  14.58 Source subsystem.g_channel[3].channel_unit.sequencer.head_a_TRELLIS_FF_Q_64.DI
6.26 ns logic, 8.32 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.47  4.47 Net trigger_pin[1]$TRELLIS_IO_IN (9,0) -> (54,47)
setup  0.00  4.47 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 4.47 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.07  1.07 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (7,8)
setup  0.00  1.07 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.07 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  0.95  1.35 Net clocks.eclk_stop (11,44) -> (0,46)
0.40 ns logic, 0.95 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.75  3.14 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,29) -> (80,37)
logic  0.18  3.33 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.69  4.02 Net trace.core_hram_clear (80,37) -> (86,38)
setup  0.29  4.30 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.44 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.35  2.75 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,29) -> (68,41)
logic  0.18  2.93 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.66  5.59 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (68,41) -> (14,44)
setup  0.29  5.87 Source clocks.slip_sync_TRELLIS_FF_Q.LSR
0.86 ns logic, 5.01 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.34  2.73 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,29) -> (72,36)
logic  0.18  2.91 Source host.crossing.handshake.crossing_clear_LUT4_Z.F
routing  0.46  3.38 Net host.crossing_clear (72,36) -> (71,37)
setup  0.29  3.66 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.80 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.31  0.71 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (122,31) -> (122,31)
logic  0.18  0.89 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.58 Source hram_cs_n$tr_io$invert_T.F
routing  0.67  2.25 Net hram_cs_n$tr_io$invert_T$conn$Z (122,32) -> (126,32)
0.75 ns logic, 1.50 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.78  1.17 Net hram.phy.output_reset_LUT4_Z_D (81,31) -> (80,37)
logic  0.18  1.35 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.25  1.61 Net trace.core_hram_clear (80,37) -> (80,37)
setup  0.29  1.89 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.03 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.25  1.64 Net hram.phy.output_reset_LUT4_Z_D (81,31) -> (101,33)
logic  0.18  1.82 Source hram.phy.output_reset_LUT4_Z.F
routing  1.66  3.48 Net hram.phy.output_reset (101,33) -> (126,23)
setup  0.10  3.58 Source hram_dq[1]$tr_io$IOL.LSR
0.68 ns logic, 2.90 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.25  1.64 Net hram.phy.output_reset_LUT4_Z_D (81,31) -> (101,33)
logic  0.18  1.82 Source hram.phy.output_reset_LUT4_Z.F
routing  1.57  3.39 Net hram.phy.output_reset (101,33) -> (124,30)
setup  0.29  3.68 Source hram.phy.staged_word_TRELLIS_FF_Q_12.LSR
0.86 ns logic, 2.82 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.87  1.26 Net hram.phy.output_reset_LUT4_Z_D (81,31) -> (80,33)
logic  0.18  1.44 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.13  1.57 Net trace.upload_clear (80,33) -> (80,33)
setup  0.29  1.86 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.00 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  0.69  1.09 Net hram.phy.capture_block (123,35) -> (123,28)
logic  0.18  1.27 Source hram.phy.slot.0.3_WRE_LUT4_Z.F
routing  0.45  1.72 Net hram.phy.slot.0.3_WRE (123,28) -> (124,29)
setup  0.27  1.99 Source hram.phy.slot.0.3$DPRAM_COMB3.WRE
0.84 ns logic, 1.14 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  0.56  0.96 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (111,33) -> (113,32)
logic  0.18  1.14 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  2.35 Source hram_dq[3]$tr_io$invert_T.F
routing  0.98  3.32 Net hram_dq[3]$tr_io$invert_T$conn$Z (124,26) -> (126,26)
0.75 ns logic, 2.57 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[1]$tr_io$IOL.INDD
routing  0.86  1.36 Net hram.phy.dq_in[1] (126,23) -> (123,24)
setup  0.00  1.36 Source hram.phy.rise_byte_TRELLIS_FF_Q_2.M
0.50 ns logic, 0.86 ns routing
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
routing  1.36  1.76 Net pll_reset (30,8) -> (30,29)
logic  0.18  1.94 Source resets.core_sync.reset_LUT4_Z.F
routing  0.24  2.18 Net resets.core_assert (30,29) -> (30,29)
setup  0.29  2.47 Source resets.core_sync.stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.60 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.38  3.78 Net pll_reset (30,8) -> (81,30)
logic  0.18  3.96 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.43  4.39 Net resets.hram_assert (81,30) -> (81,31)
setup  0.29  4.68 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.81 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.00  3.39 Net pll_reset (30,8) -> (73,29)
setup  0.29  3.68 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 3.00 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.46  1.85 Net clocks.align_pulse (12,42) -> (0,46)
0.40 ns logic, 1.46 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.56  0.96 Net clocks.word_toggle (12,38) -> (11,39)
setup  0.00  0.96 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.56 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.38  0.77 Net clocks.word_toggle (12,38) -> (13,38)
setup  0.00  0.77 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.38 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.46  0.85 Net host.usb_source_LUT4_Z_C[0] (73,29) -> (73,29)
logic  0.18  1.03 Source host.usb_source_LUT4_Z.F
...
routing  0.48  2.53 Net host.crossing_clear (72,36) -> (72,35)
setup  0.29  2.82 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.78 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.99  1.38 Net trace.upload_fifo.clear_LUT4_Z_B[1] (77,30) -> (80,33)
logic  0.18  1.56 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.14  1.70 Net trace.upload_clear (80,33) -> (80,35)
setup  0.29  1.99 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.12 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.early_sample (11,39) -> (11,40)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.late_sample (13,38) -> (13,39)
setup  0.00  0.91 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1_C_TRELLIS_FF_Q.Q
routing  0.53  0.93 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1_C[0] (122,29) -> (122,30)
logic  0.18  1.11 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1.F
routing  0.12  1.23 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z[0] (122,30) -> (122,30)
setup  0.00  1.23 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_2_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.65 ns routing
```
