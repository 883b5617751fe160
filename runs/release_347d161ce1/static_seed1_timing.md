# Timing, static_seed1

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 66.33 | +65.8% | met |
| clk_hram | 100 | 135.12 | +35.1% | met |
| clk_hram_90 | 100 | 252.65 | +152.7% | met |
| clk_ref | 10 | 346.14 | +3361.4% | met |
| clk_word | 80 | 244.14 | +205.2% | met |
| usb_clock | 60 | 99.88 | +66.5% | met |
| hram.phy.rwds_clock | 100 | 316.46 | +216.5% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q.Q
routing  1.12  1.51 Net hram.phy.rise_byte[1] (124,23) -> (122,28)
logic  0.00  1.51 Source hram.phy.slot.0.2$RAMW_SLICE.WDO1
routing  0.07  1.58 Net hram.phy.slot.0.2$RAMW_SLICE$conn$WDO1 (122,28) -> (122,28)
setup  0.00  1.58 Source hram.phy.slot.0.2$DPRAM_COMB1.WD
0.40 ns logic, 1.18 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_word_TRELLIS_FF_Q.Q
routing  1.48  1.88 Net hram.phy.staged_word[8] (122,33) -> (126,23)
setup  0.10  1.98 Source hram_dq[0]$tr_io$IOL.TXDATA1
0.50 ns logic, 1.48 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source trace.ring.command_error_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_C_LUT4_Z_B_CCU2C_COUT_A1_LUT4_Z_D_TRELLIS_FF_Q_3.Q
routing  0.80  1.19 Net trace.ring.command_error_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_C_LUT4_Z_B_CCU2C_COUT_A1_LUT4_Z_D[2] (81,42) -> (82,41)
logic  0.18  1.37 Source trace.ring.command_error_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_C_LUT4_Z_B_CCU2C_COUT_A1_LUT4_Z.F
...
routing  0.12  7.40 Net trace.ring.read_pointer_next_LUT4_Z_3_B_LUT4_B_Z_LUT4_D_Z[20] (87,37) -> (87,37)
setup  0.00  7.40 Source trace.record_fifo.read_binary_CCU2C_B1_S1_LUT4_D_Z_LUT4_Z_D_CCU2C_S1_S0_LUT4_Z_1_B_LUT4_B_1_Z_LUT4_Z_C_CCU2C_S1_COUT_CCU2C_CIN_S1_LUT4_C_Z_LUT4_D_Z_LUT4_Z_19_B_CCU2C_A1_1_B1_CCU2C_S1_S0_TRELLIS_FF_Q.DI
2.19 ns logic, 5.21 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.pop_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.Q
routing  0.65  1.05 Net host.fifo.send_last_LUT4_B_Z_LUT4_Z_C[0] (69,24) -> (69,24)
logic  0.18  1.23 Source host.fifo.send_last_LUT4_B_Z_LUT4_Z_2_C_LUT4_Z.F
...
routing  1.18  9.91 Net host.fifo.oe_n_next (82,4) -> (89,0)
setup  0.10  10.01 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 7.18 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_1.Q
routing  0.68  1.08 Net resets.button_count[2] (6,6) -> (6,7)
logic  0.18  1.26 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  0.48  2.60 Net resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z (6,7) -> (6,6)
setup  0.29  2.89 Source resets.button_count_TRELLIS_FF_Q_2.LSR
1.22 ns logic, 1.67 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.89  1.28 Net dac_lanes.gearbox_reset_LUT4_Z_D (12,33) -> (12,45)
logic  0.18  1.46 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.53  4.00 Net dac_lanes.gearbox_reset (12,45) -> (0,83)
setup  0.10  4.10 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 3.42 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[3].channel_unit.history_memory.memory.0.2.DOB1
routing  1.85  6.11 Net subsystem.g_channel[3].channel_unit.history_b_codeword[19] (69,70) -> (87,71)
logic  0.18  6.29 Source subsystem.g_channel[3].channel_unit.sequencer.history_b_decoder.data_LUT4_Z_10_C_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z.F
...
routing  0.12  15.07 Net subsystem.g_channel[3].channel_unit.sequencer.decoded_b[1] (95,74) -> (95,74)
setup  0.00  15.07 Source subsystem.g_channel[3].channel_unit.sequencer.head_b_TRELLIS_FF_Q_63.DI
6.78 ns logic, 8.29 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.83  4.83 Net trigger_pin[2]$TRELLIS_IO_IN (11,0) -> (65,44)
setup  0.00  4.83 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q_1.M
0.00 ns logic, 4.83 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.01  1.01 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (6,8)
setup  0.00  1.01 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.01 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.34  1.74 Net clocks.eclk_stop (11,42) -> (0,46)
0.40 ns logic, 1.34 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  3.00  3.40 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,30) -> (85,39)
logic  0.18  3.58 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.66  4.24 Net trace.core_hram_clear (85,39) -> (88,40)
setup  0.29  4.53 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.66 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.36  2.76 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,30) -> (66,41)
logic  0.18  2.94 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.53  5.46 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (66,41) -> (14,42)
setup  0.29  5.75 Source clocks.slip_sync_TRELLIS_FF_Q.LSR
0.86 ns logic, 4.89 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.51  2.90 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,30) -> (71,35)
logic  0.18  3.09 Source host.crossing.handshake.crossing_clear_LUT4_Z.F
routing  0.25  3.34 Net host.crossing_clear (71,35) -> (73,35)
setup  0.29  3.62 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.76 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.36  0.76 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (123,32) -> (123,32)
logic  0.18  0.94 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.43 Source hram_cs_n$tr_io$invert_T.F
routing  0.73  2.16 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.41 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source trace.ring.command_error_TRELLIS_FF_DI.Q
routing  1.27  1.66 Net trace.control.core_end_running_LUT4_C_Z[1] (79,40) -> (74,44)
logic  0.18  1.84 Source trace.ring.command_error_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_5.F
routing  0.12  1.96 Net trace.ring.command_error_TRELLIS_FF_DI_Q_LUT4_C_Z[21] (74,44) -> (74,44)
setup  0.00  1.96 Source host.crossing.drop_sync_LUT4_C_Z_CCU2C_A1_B1_LUT4_C_Z_LUT4_D_Z_LUT4_Z_18_C_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_1.DI
0.57 ns logic, 1.39 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.03  1.42 Net hram.phy.output_reset_LUT4_Z_D (82,36) -> (94,33)
logic  0.18  1.60 Source hram.phy.output_reset_LUT4_Z.F
routing  1.60  3.20 Net hram.phy.output_reset (94,33) -> (126,26)
setup  0.10  3.30 Source hram_dq[4]$tr_io$IOL.LSR
0.68 ns logic, 2.62 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.03  1.42 Net hram.phy.output_reset_LUT4_Z_D (82,36) -> (94,33)
logic  0.18  1.60 Source hram.phy.output_reset_LUT4_Z.F
routing  1.36  2.96 Net hram.phy.output_reset (94,33) -> (117,35)
setup  0.29  3.25 Source hram.phy.staged_word_TRELLIS_FF_Q_5.LSR
0.86 ns logic, 2.38 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.89  1.29 Net trace.upload_fifo.clear_LUT4_Z_B[0] (82,37) -> (82,33)
logic  0.18  1.47 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.24  1.71 Net trace.upload_clear (82,33) -> (82,33)
setup  0.29  1.99 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.13 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.32  1.71 Net hram.phy.capture_block (112,33) -> (123,28)
logic  0.18  1.89 Source hram.phy.slot.0.0_WRE_LUT4_Z.F
routing  0.45  2.34 Net hram.phy.slot.0.0_WRE (123,28) -> (123,27)
setup  0.27  2.61 Source hram.phy.slot.0.0$DPRAM_COMB3.WRE
0.84 ns logic, 1.77 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  0.82  1.21 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (113,35) -> (123,35)
logic  0.18  1.39 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  2.85 Source hram_dq[0]$tr_io$invert_T.F
routing  0.94  3.79 Net hram_dq[0]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 3.04 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[5]$tr_io$IOL.INDD
routing  0.91  1.41 Net hram.phy.dq_in[5] (126,26) -> (123,26)
setup  0.00  1.41 Source hram.phy.rise_byte_TRELLIS_FF_Q_5.M
0.50 ns logic, 0.91 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.13  1.63 Net hram.phy.dq_in[7] (126,29) -> (124,28)
logic  0.00  1.63 Source hram.phy.slot.0.1$RAMW_SLICE.WDO3
routing  0.07  1.70 Net hram.phy.slot.0.1$RAMW_SLICE$conn$WDO3 (124,28) -> (124,28)
setup  0.00  1.70 Source hram.phy.slot.0.1$DPRAM_COMB3.WD
0.50 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.24  2.63 Net pll_reset (8,11) -> (30,30)
logic  0.18  2.81 Source resets.core_sync.reset_LUT4_Z.F
routing  0.24  3.06 Net resets.core_assert (30,30) -> (30,30)
setup  0.29  3.34 Source resets.core_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 2.48 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  4.21  4.60 Net pll_reset (8,11) -> (82,36)
logic  0.18  4.78 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.24  5.03 Net resets.hram_assert (82,36) -> (82,36)
setup  0.29  5.31 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 4.45 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.60  4.00 Net pll_reset (8,11) -> (70,31)
setup  0.29  4.28 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 3.60 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.35  1.75 Net clocks.align_pulse (14,42) -> (0,46)
0.40 ns logic, 1.35 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.38  0.78 Net clocks.word_toggle (11,38) -> (13,38)
setup  0.00  0.78 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.38 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.53  0.93 Net clocks.word_toggle (11,38) -> (12,38)
setup  0.00  0.93 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.53 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.17  0.57 Net host.usb_source_LUT4_Z_C[0] (70,31) -> (70,31)
logic  0.18  0.75 Source host.usb_source_LUT4_Z.F
...
routing  0.42  2.12 Net host.crossing_clear (71,35) -> (71,36)
setup  0.29  2.41 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.37 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.61  1.01 Net trace.upload_fifo.clear_LUT4_Z_B[1] (79,35) -> (82,33)
logic  0.18  1.19 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.25  1.44 Net trace.upload_clear (82,33) -> (83,33)
setup  0.29  1.73 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.87 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.52  0.91 Net clocks.early_sample (13,38) -> (13,39)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.late_sample (12,38) -> (12,39)
setup  0.00  0.91 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z_1_C_TRELLIS_FF_Q.Q
routing  0.56  0.95 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z_1_C[0] (123,28) -> (122,27)
logic  0.18  1.13 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z_1.F
routing  0.12  1.25 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z[0] (122,27) -> (122,27)
setup  0.00  1.25 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_3_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.68 ns routing
```
