# Timing, static_seed1

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 66.30 | +65.8% | met |
| clk_hram | 100 | 135.54 | +35.5% | met |
| clk_hram_90 | 100 | 294.46 | +194.5% | met |
| clk_ref | 10 | 264.06 | +2540.6% | met |
| clk_word | 80 | 214.45 | +168.1% | met |
| usb_clock | 60 | 92.62 | +54.4% | met |
| hram.phy.rwds_clock | 100 | 379.94 | +279.9% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.Q
routing  0.85  1.25 Net hram.phy.rise_byte[7] (124,28) -> (123,27)
logic  0.00  1.25 Source hram.phy.slot.0.3$RAMW_SLICE.WDO3
routing  0.07  1.32 Net hram.phy.slot.0.3$RAMW_SLICE$conn$WDO3 (123,27) -> (123,27)
setup  0.00  1.32 Source hram.phy.slot.0.3$DPRAM_COMB3.WD
0.40 ns logic, 0.92 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_word_TRELLIS_FF_Q_5.Q
routing  1.20  1.60 Net hram.phy.staged_word[11] (124,33) -> (126,26)
setup  0.10  1.70 Source hram_dq[3]$tr_io$IOL.TXDATA1
0.50 ns logic, 1.20 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source trace.ring.issue_write_LUT4_Z_D_LUT4_C_Z_TRELLIS_FF_DI_Q_CCU2C_B0_S0_LUT4_D_Z_LUT4_Z_2_C_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
routing  0.84  1.24 Net hram.burst_data_LUT4_Z_5_D_LUT4_D_1_Z_LUT4_B_Z_LUT4_Z_1_B[3] (107,43) -> (107,42)
logic  0.18  1.42 Source hram.read_timeout_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_C_Z_CCU2C_S1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_B0_LUT4_Z.F
...
routing  0.12  7.38 Net hram.read_timeout_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_C_Z_CCU2C_S1_COUT_CCU2C_CIN_S1_LUT4_D_Z[2] (106,43) -> (106,43)
setup  0.00  7.38 Source hram.read_timeout_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_C_1_D_LUT4_D_Z_TRELLIS_FF_CE_1_Q_TRELLIS_FF_Q_2.DI
1.84 ns logic, 5.54 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_CIN_CCU2C_COUT_B1_TRELLIS_FF_Q.Q
routing  0.61  1.01 Net host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_CIN_CCU2C_COUT_B1[1] (72,23) -> (72,23)
logic  0.18  1.19 Source host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_B1_LUT4_D_Z_LUT4_Z.F
...
routing  1.17  10.70 Net host.fifo.oe_n_next (84,4) -> (89,0)
setup  0.10  10.80 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 7.96 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.65  1.05 Net resets.button_count[3] (7,4) -> (7,5)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_LUT4_Z.F
...
routing  1.24  3.79 Net resets.board_reset_TRELLIS_FF_Q_CE (11,7) -> (29,7)
setup  0.00  3.79 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.85 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.98  1.37 Net dac_lanes.gearbox_reset_LUT4_Z_D (31,43) -> (18,43)
logic  0.18  1.55 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  3.01  4.56 Net dac_lanes.gearbox_reset (18,43) -> (0,83)
setup  0.10  4.66 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 3.99 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[0].channel_unit.history_memory.memory.0.6.DOB2
routing  1.96  6.23 Net subsystem.g_channel[0].channel_unit.history_b_codeword[56] (58,22) -> (27,23)
logic  0.18  6.41 Source subsystem.g_channel[0].channel_unit.sequencer.history_b_decoder.data_LUT4_Z_29_C_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_1_C_LUT4_Z_1_D_LUT4_B_Z_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z_1.F
...
routing  0.12  15.08 Net subsystem.g_channel[0].channel_unit.sequencer.decoded_b[1] (23,26) -> (23,26)
setup  0.00  15.08 Source subsystem.g_channel[0].channel_unit.sequencer.head_b_TRELLIS_FF_Q_1.DI
6.60 ns logic, 8.48 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.41  4.41 Net trigger_pin[2]$TRELLIS_IO_IN (11,0) -> (52,40)
setup  0.00  4.41 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q_2.M
0.00 ns logic, 4.41 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.00  1.00 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (7,7)
setup  0.00  1.00 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.00 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.25  1.65 Net clocks.eclk_stop (10,42) -> (0,46)
0.40 ns logic, 1.25 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.53  2.92 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,31) -> (79,37)
logic  0.18  3.10 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.13  3.23 Net trace.core_hram_clear (79,37) -> (79,38)
setup  0.29  3.52 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.66 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.59  2.98 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,31) -> (73,44)
logic  0.18  3.16 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.95  6.12 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (73,44) -> (14,39)
setup  0.29  6.40 Source clocks.slip_sync_TRELLIS_FF_Q.LSR
0.86 ns logic, 5.54 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.55  2.95 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,31) -> (74,36)
logic  0.18  3.13 Source host.crossing.handshake.crossing_clear_LUT4_Z.F
routing  0.70  3.83 Net host.crossing_clear (74,36) -> (78,37)
setup  0.29  4.11 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.25 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.36  0.76 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (122,32) -> (123,32)
logic  0.18  0.94 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.46 Source hram_cs_n$tr_io$invert_T.F
routing  0.53  1.99 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.23 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source trace.ring.command_error_TRELLIS_FF_DI.Q
routing  1.13  1.53 Net trace.control.core_end_running_LUT4_C_Z[1] (74,41) -> (76,43)
logic  0.18  1.71 Source trace.ring.command_error_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_21.F
routing  0.12  1.82 Net trace.ring.command_error_TRELLIS_FF_DI_Q_LUT4_C_Z[24] (76,43) -> (76,43)
setup  0.00  1.82 Source host.crossing.drop_sync_LUT4_C_Z_CCU2C_A1_S1_CCU2C_S1_B0_LUT4_D_Z_LUT4_B_Z_LUT4_D_Z_LUT4_Z_9_D_LUT4_Z_B_TRELLIS_FF_Q_1.DI
0.57 ns logic, 1.25 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.19  1.58 Net hram.phy.output_reset_LUT4_Z_D (80,33) -> (99,33)
logic  0.18  1.76 Source hram.phy.output_reset_LUT4_Z.F
routing  1.78  3.55 Net hram.phy.output_reset (99,33) -> (126,26)
setup  0.10  3.65 Source hram_dq[2]$tr_io$IOL.LSR
0.68 ns logic, 2.97 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.19  1.58 Net hram.phy.output_reset_LUT4_Z_D (80,33) -> (99,33)
logic  0.18  1.76 Source hram.phy.output_reset_LUT4_Z.F
routing  1.68  3.44 Net hram.phy.output_reset (99,33) -> (122,28)
setup  0.29  3.73 Source hram.phy.staged_word_TRELLIS_FF_Q_4.LSR
0.86 ns logic, 2.86 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.73  1.12 Net trace.upload_fifo.clear_LUT4_Z_B[0] (80,38) -> (79,36)
logic  0.18  1.30 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.41  1.72 Net trace.upload_clear (79,36) -> (78,36)
setup  0.29  2.00 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.14 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  0.76  1.15 Net hram.phy.capture_block (123,30) -> (123,27)
logic  0.18  1.34 Source hram.phy.slot.0.3_WRE_LUT4_Z.F
routing  0.45  1.78 Net hram.phy.slot.0.3_WRE (123,27) -> (122,28)
setup  0.27  2.05 Source hram.phy.slot.0.1$DPRAM_COMB3.WRE
0.84 ns logic, 1.21 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  1.01  1.40 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (117,35) -> (118,30)
logic  0.18  1.58 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  2.89 Source hram_dq[7]$tr_io$invert_T.F
routing  0.90  3.79 Net hram_dq[7]$tr_io$invert_T$conn$Z (124,29) -> (126,29)
0.75 ns logic, 3.04 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  0.99  1.49 Net hram.phy.dq_in[7] (126,29) -> (124,28)
setup  0.00  1.49 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.M
0.50 ns logic, 0.99 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.18  1.68 Net hram.phy.dq_in[7] (126,29) -> (122,28)
logic  0.00  1.68 Source hram.phy.slot.0.1$RAMW_SLICE.WDO3
routing  0.07  1.75 Net hram.phy.slot.0.1$RAMW_SLICE$conn$WDO3 (122,28) -> (122,28)
setup  0.00  1.75 Source hram.phy.slot.0.1$DPRAM_COMB3.WD
0.50 ns logic, 1.25 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.59  1.99 Net pll_reset (29,7) -> (29,31)
logic  0.18  2.16 Source resets.core_sync.reset_LUT4_Z.F
routing  0.24  2.41 Net resets.core_assert (29,31) -> (29,31)
setup  0.29  2.69 Source resets.core_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 1.83 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.38  3.77 Net pll_reset (29,7) -> (80,32)
logic  0.18  3.95 Source resets.hram_sync.reset_LUT4_Z.F
routing  1.06  5.01 Net resets.hram_assert (80,32) -> (82,40)
setup  0.29  5.30 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 4.44 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.23  3.63 Net pll_reset (29,7) -> (74,32)
setup  0.29  3.91 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 3.23 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.26  1.65 Net clocks.align_pulse (14,43) -> (0,46)
0.40 ns logic, 1.26 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.53  0.93 Net clocks.word_toggle (13,37) -> (13,39)
setup  0.00  0.93 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.53 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.56  0.96 Net clocks.word_toggle (13,37) -> (12,38)
setup  0.00  0.96 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.56 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.67  1.06 Net host.usb_source_LUT4_Z_C[0] (74,32) -> (74,33)
logic  0.18  1.24 Source host.usb_source_LUT4_Z.F
...
routing  0.41  2.39 Net host.crossing_clear (74,36) -> (73,36)
setup  0.29  2.68 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.64 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  1.13  1.52 Net trace.upload_fifo.clear_LUT4_Z_B[1] (77,32) -> (79,36)
logic  0.18  1.71 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.43  2.13 Net trace.upload_clear (79,36) -> (80,36)
setup  0.29  2.42 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.56 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.55  0.94 Net clocks.early_sample (13,39) -> (13,38)
setup  0.00  0.94 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.55 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.53  0.92 Net clocks.late_sample (12,38) -> (13,38)
setup  0.00  0.92 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.53 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_2_C_TRELLIS_FF_Q.Q
routing  0.65  1.05 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_2_C[0] (123,28) -> (121,28)
logic  0.18  1.23 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_2.F
routing  0.12  1.35 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z[2] (121,28) -> (121,28)
setup  0.00  1.35 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_3_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.77 ns routing
```
