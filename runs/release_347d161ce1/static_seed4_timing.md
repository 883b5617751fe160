# Timing, static_seed4

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 67.81 | +69.5% | met |
| clk_hram | 100 | 125.77 | +25.8% | met |
| clk_hram_90 | 100 | 247.65 | +147.6% | met |
| clk_ref | 10 | 272.41 | +2624.1% | met |
| clk_word | 80 | 209.64 | +162.1% | met |
| usb_clock | 60 | 104.08 | +73.5% | met |
| hram.phy.rwds_clock | 100 | 390.32 | +290.3% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.Q
routing  0.82  1.21 Net hram.phy.rise_byte[7] (124,29) -> (123,29)
logic  0.00  1.21 Source hram.phy.slot.0.3$RAMW_SLICE.WDO3
routing  0.07  1.28 Net hram.phy.slot.0.3$RAMW_SLICE$conn$WDO3 (123,29) -> (123,29)
setup  0.00  1.28 Source hram.phy.slot.0.3$DPRAM_COMB3.WD
0.40 ns logic, 0.89 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_low_TRELLIS_FF_Q_3.Q
routing  1.52  1.92 Net hram.phy.staged_low[3] (117,35) -> (126,26)
setup  0.10  2.02 Source hram_dq[3]$tr_io$IOL.TXDATA0
0.50 ns logic, 1.52 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source trace.ring.command_error_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_C_LUT4_Z_B_CCU2C_COUT_A1_LUT4_Z_D_TRELLIS_FF_Q_2.Q
routing  1.12  1.51 Net trace.ring.command_error_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_C_LUT4_Z_B_CCU2C_COUT_A1_LUT4_Z_D[0] (83,40) -> (81,42)
logic  0.18  1.69 Source trace.ring.command_error_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_C_LUT4_Z_B_CCU2C_COUT_A1_LUT4_Z.F
...
routing  0.64  7.95 Net trace.ring.command_error_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z (85,37) -> (84,36)
setup  0.00  7.95 Source trace.record_fifo.read_binary_CCU2C_B1_S1_LUT4_D_Z_LUT4_Z_D_CCU2C_S1_S0_LUT4_Z_1_B_LUT4_B_1_Z_LUT4_Z_C_CCU2C_S1_COUT_CCU2C_CIN_S1_LUT4_C_Z_LUT4_D_Z_LUT4_Z_19_B_CCU2C_A1_1_B1_CCU2C_S1_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_TRELLIS_FF_Q.CE
2.02 ns logic, 5.94 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.pop_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.Q
routing  0.88  1.28 Net host.fifo.send_last_LUT4_B_Z_LUT4_Z_C[0] (69,23) -> (69,20)
logic  0.18  1.46 Source host.fifo.send_last_LUT4_B_Z_LUT4_Z_2_C_LUT4_Z.F
...
routing  1.14  9.51 Net host.fifo.oe_n_next (83,4) -> (89,0)
setup  0.10  9.61 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 6.77 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_2.Q
routing  0.65  1.05 Net resets.button_count[3] (6,5) -> (5,5)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  0.87  3.67 Net resets.board_reset_TRELLIS_FF_Q_CE (9,5) -> (9,11)
setup  0.00  3.67 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.74 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.46  1.86 Net dac_lanes.gearbox_reset_LUT4_Z_D (24,37) -> (14,45)
logic  0.18  2.04 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.63  4.67 Net dac_lanes.gearbox_reset (14,45) -> (0,83)
setup  0.10  4.77 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 4.09 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[3].channel_unit.history_memory.memory.0.1.DOB7
routing  2.18  6.44 Net subsystem.g_channel[3].channel_unit.history_b_codeword[16] (64,70) -> (84,71)
logic  0.18  6.62 Source subsystem.g_channel[3].channel_unit.sequencer.history_b_decoder.data_LUT4_Z_10_C_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_C_LUT4_D_C_LUT4_B_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z_D_LUT4_Z.F
...
routing  0.12  14.75 Net subsystem.g_channel[3].channel_unit.sequencer.decoded_b[1] (96,74) -> (96,74)
setup  0.00  14.75 Source subsystem.g_channel[3].channel_unit.sequencer.head_b_TRELLIS_FF_Q_63.DI
6.42 ns logic, 8.32 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.83  4.83 Net trigger_pin[3]$TRELLIS_IO_IN (11,0) -> (65,45)
setup  0.00  4.83 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 4.83 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.03  1.03 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (7,5)
setup  0.00  1.03 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.03 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  0.97  1.36 Net clocks.eclk_stop (11,45) -> (0,46)
0.40 ns logic, 0.97 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.76  3.15 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (28,32) -> (82,38)
logic  0.18  3.33 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.71  4.04 Net trace.core_hram_clear (82,38) -> (85,40)
setup  0.29  4.33 Source trace.control.handshake.destination_rst_n_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.47 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.45  2.84 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (28,32) -> (66,47)
logic  0.18  3.02 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.25  5.27 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (66,47) -> (14,47)
setup  0.29  5.56 Source clocks.slip_sync_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 4.70 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.53  2.92 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (28,32) -> (72,37)
logic  0.18  3.10 Source host.crossing.handshake.crossing_clear_LUT4_Z.F
routing  0.47  3.57 Net host.crossing_clear (72,37) -> (72,36)
setup  0.29  3.86 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.99 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.38  0.78 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (123,33) -> (123,32)
logic  0.18  0.96 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.30 Source hram_cs_n$tr_io$invert_T.F
routing  0.73  2.02 Net hram_cs_n$tr_io$invert_T$conn$Z (123,32) -> (126,32)
0.75 ns logic, 1.27 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.63  1.02 Net hram.phy.output_reset_LUT4_Z_D (79,36) -> (82,38)
logic  0.18  1.20 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.65  1.86 Net trace.core_hram_clear (82,38) -> (82,41)
setup  0.29  2.14 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.28 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.25  1.64 Net hram.phy.output_reset_LUT4_Z_D (79,36) -> (94,33)
logic  0.18  1.83 Source hram.phy.output_reset_LUT4_Z.F
routing  1.90  3.73 Net hram.phy.output_reset (94,33) -> (126,23)
setup  0.10  3.83 Source hram_dq[0]$tr_io$IOL.LSR
0.68 ns logic, 3.15 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.25  1.64 Net hram.phy.output_reset_LUT4_Z_D (79,36) -> (94,33)
logic  0.18  1.83 Source hram.phy.output_reset_LUT4_Z.F
routing  1.62  3.45 Net hram.phy.output_reset (94,33) -> (124,33)
setup  0.29  3.73 Source hram.phy.staged_word_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 2.87 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.72  1.12 Net hram.phy.output_reset_LUT4_Z_D (79,36) -> (80,36)
logic  0.18  1.30 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.24  1.54 Net trace.upload_clear (80,36) -> (80,36)
setup  0.29  1.83 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.96 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.23  1.62 Net hram.phy.capture_block (116,35) -> (123,28)
logic  0.18  1.80 Source hram.phy.slot.0.0_WRE_LUT4_Z.F
routing  0.47  2.27 Net hram.phy.slot.0.0_WRE (123,28) -> (124,27)
setup  0.27  2.53 Source hram.phy.slot.0.2$DPRAM_COMB3.WRE
0.84 ns logic, 1.69 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  1.01  1.41 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (115,35) -> (122,32)
logic  0.18  1.59 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  3.00 Source hram_dq[0]$tr_io$invert_T.F
routing  0.94  3.94 Net hram_dq[0]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 3.19 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[3]$tr_io$IOL.INDD
routing  0.93  1.42 Net hram.phy.dq_in[3] (126,26) -> (124,26)
setup  0.00  1.42 Source hram.phy.rise_byte_TRELLIS_FF_Q_3.M
0.50 ns logic, 0.93 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[1]$tr_io$IOL.INDD
routing  1.17  1.67 Net hram.phy.dq_in[1] (126,23) -> (123,28)
logic  0.00  1.67 Source hram.phy.slot.0.0$RAMW_SLICE.WDO1
routing  0.07  1.74 Net hram.phy.slot.0.0$RAMW_SLICE$conn$WDO1 (123,28) -> (123,28)
setup  0.00  1.74 Source hram.phy.slot.0.0$DPRAM_COMB1.WD
0.50 ns logic, 1.24 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.97  2.37 Net pll_reset (9,11) -> (27,30)
logic  0.18  2.55 Source resets.core_sync.reset_LUT4_Z.F
routing  0.17  2.72 Net resets.core_assert (27,30) -> (28,32)
setup  0.29  3.00 Source resets.core_sync.stage_TRELLIS_FF_DI.LSR
0.86 ns logic, 2.14 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  4.02  4.41 Net pll_reset (9,11) -> (79,35)
logic  0.18  4.59 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.71  5.30 Net resets.hram_assert (79,35) -> (81,32)
setup  0.29  5.59 Source resets.hram_sync.stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 4.73 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  4.10  4.49 Net pll_reset (9,11) -> (72,35)
setup  0.29  4.78 Source resets.usb_sync.stage_TRELLIS_FF_Q.LSR
0.68 ns logic, 4.10 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.10  1.50 Net clocks.align_pulse (14,47) -> (0,46)
0.40 ns logic, 1.10 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.52  0.91 Net clocks.word_toggle (12,37) -> (12,38)
setup  0.00  0.91 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.38  0.77 Net clocks.word_toggle (12,37) -> (13,37)
setup  0.00  0.77 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.38 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.54  0.93 Net host.usb_source_LUT4_Z_C[0] (72,35) -> (72,37)
logic  0.18  1.11 Source host.usb_source_LUT4_Z.F
...
routing  0.49  1.94 Net host.crossing_clear (72,37) -> (70,36)
setup  0.29  2.23 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.19 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.72  1.12 Net trace.upload_fifo.clear_LUT4_Z_B[1] (77,36) -> (80,36)
logic  0.18  1.30 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.47  1.77 Net trace.upload_clear (80,36) -> (81,37)
setup  0.29  2.05 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.19 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.52  0.91 Net clocks.early_sample (12,38) -> (12,39)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.late_sample (13,37) -> (13,38)
setup  0.00  0.91 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_TRELLIS_FF_Q.Q
routing  0.55  0.94 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A[0] (123,30) -> (122,30)
logic  0.18  1.12 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C.F
routing  0.12  1.24 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z[3] (122,30) -> (122,30)
setup  0.00  1.24 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_2_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.66 ns routing
```
