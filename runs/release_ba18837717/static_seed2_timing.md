# Timing, static_seed2

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 67.02 | +67.5% | met |
| clk_hram | 100 | 134.90 | +34.9% | met |
| clk_hram_90 | 100 | 278.86 | +178.9% | met |
| clk_ref | 10 | 275.63 | +2656.3% | met |
| clk_word | 80 | 222.22 | +177.8% | met |
| usb_clock | 60 | 93.90 | +56.5% | met |
| hram.phy.rwds_clock | 100 | 325.73 | +225.7% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q.Q
routing  1.07  1.47 Net hram.phy.rise_byte[1] (124,26) -> (123,29)
logic  0.00  1.47 Source hram.phy.slot.0.2$RAMW_SLICE.WDO1
routing  0.07  1.53 Net hram.phy.slot.0.2$RAMW_SLICE$conn$WDO1 (123,29) -> (123,29)
setup  0.00  1.53 Source hram.phy.slot.0.2$DPRAM_COMB1.WD
0.40 ns logic, 1.14 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_low_TRELLIS_FF_Q_3.Q
routing  1.30  1.69 Net hram.phy.staged_low[3] (122,33) -> (126,26)
setup  0.10  1.79 Source hram_dq[3]$tr_io$IOL.TXDATA0
0.50 ns logic, 1.30 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.1.DOB9
routing  0.85  5.11 Net hram_write_data[27] (100,46) -> (100,42)
logic  0.18  5.29 Source hram.burst_data_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_9_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  7.41 Net hram.burst_data_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[11] (103,39) -> (103,39)
setup  0.00  7.41 Source hram.write_word_TRELLIS_FF_Q_14.DI
4.98 ns logic, 2.43 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_C_CCU2C_S1_B1_TRELLIS_FF_Q_1.Q
routing  0.61  1.01 Net host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_C_CCU2C_S1_B1[0] (69,20) -> (69,20)
logic  0.18  1.19 Source host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_2_C_CCU2C_S0_B0_LUT4_D_Z_LUT4_Z.F
...
routing  1.18  10.55 Net host.fifo.oe_n_next (82,4) -> (89,0)
setup  0.10  10.65 Source usb_oe_n$tr_io$IOL.TXDATA0
3.02 ns logic, 7.64 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_4.Q
routing  0.67  1.06 Net resets.button_count[4] (7,6) -> (7,7)
logic  0.18  1.24 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  0.95  3.63 Net resets.board_reset_TRELLIS_FF_Q_CE (14,8) -> (28,8)
setup  0.00  3.63 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.69 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.20  1.59 Net dac_lanes.gearbox_reset_LUT4_Z_D (11,33) -> (11,45)
logic  0.18  1.77 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.63  4.40 Net dac_lanes.gearbox_reset (11,45) -> (0,83)
setup  0.10  4.50 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 3.83 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[3].channel_unit.history_memory.memory.0.6.DOB5
routing  0.95  5.21 Net subsystem.g_channel[3].channel_unit.history_b_codeword[59] (118,70) -> (118,71)
logic  0.18  5.39 Source subsystem.g_channel[3].channel_unit.sequencer.history_b_decoder.data_LUT4_Z_28_D_LUT4_Z_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z.F
...
routing  0.12  14.92 Net subsystem.g_channel[3].channel_unit.sequencer.decoded_b[1] (91,75) -> (91,75)
setup  0.00  14.92 Source subsystem.g_channel[3].channel_unit.sequencer.head_b_TRELLIS_FF_Q_63.DI
6.60 ns logic, 8.32 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.37  4.37 Net trigger_pin[2]$TRELLIS_IO_IN (11,0) -> (53,41)
setup  0.00  4.37 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q_3.M
0.00 ns logic, 4.37 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.22  1.22 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (8,8)
setup  0.00  1.22 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.22 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.34  1.74 Net clocks.eclk_stop (11,41) -> (0,46)
0.40 ns logic, 1.34 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.52  2.91 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,31) -> (76,37)
logic  0.18  3.09 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.25  3.35 Net trace.core_hram_clear (76,37) -> (76,37)
setup  0.29  3.63 Source trace.control.hram_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.77 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.62  3.01 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,31) -> (73,42)
logic  0.18  3.19 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.82  6.01 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (73,42) -> (14,41)
setup  0.29  6.30 Source clocks.slip_sync_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 5.43 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.08  2.48 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,31) -> (71,33)
logic  0.18  2.66 Source host.crossing.crossing_clear_LUT4_Z.F
routing  0.44  3.10 Net host.crossing_clear (71,33) -> (71,35)
setup  0.29  3.39 Source host.crossing.usb_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.53 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.36  0.76 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (123,33) -> (123,33)
logic  0.18  0.94 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.45 Source hram_cs_n$tr_io$invert_T.F
routing  0.74  2.19 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.43 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.97  1.37 Net hram.phy.output_reset_LUT4_Z_D (69,36) -> (76,37)
logic  0.18  1.55 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.25  1.80 Net trace.core_hram_clear (76,37) -> (78,37)
setup  0.29  2.09 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.22 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.66  2.06 Net hram.phy.output_reset_LUT4_Z_D (69,36) -> (94,33)
logic  0.18  2.24 Source hram.phy.output_reset_LUT4_Z.F
routing  1.89  4.13 Net hram.phy.output_reset (94,33) -> (126,26)
setup  0.10  4.23 Source hram_dq[2]$tr_io$IOL.LSR
0.68 ns logic, 3.56 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.66  2.06 Net hram.phy.output_reset_LUT4_Z_D (69,36) -> (94,33)
logic  0.18  2.24 Source hram.phy.output_reset_LUT4_Z.F
routing  1.77  4.00 Net hram.phy.output_reset (94,33) -> (122,35)
setup  0.29  4.29 Source hram.phy.staged_low_TRELLIS_FF_Q_6.LSR
0.86 ns logic, 3.43 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.88  1.27 Net hram.phy.output_reset_LUT4_Z_D (69,36) -> (71,38)
logic  0.18  1.45 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.74  2.19 Net trace.upload_clear (71,38) -> (73,31)
setup  0.29  2.48 Source trace.upload_fifo.read_end_rst_n_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.62 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  0.81  1.21 Net hram.phy.capture_block (124,35) -> (124,27)
logic  0.18  1.39 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.64  2.03 Net hram.phy.slot.0.2_WRE (124,27) -> (123,29)
setup  0.27  2.29 Source hram.phy.slot.0.2$DPRAM_COMB3.WRE
0.84 ns logic, 1.45 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  1.18  1.58 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (111,30) -> (124,29)
logic  0.18  1.76 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  2.93 Source hram_dq[1]$tr_io$invert_T.F
routing  0.94  3.87 Net hram_dq[1]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 3.12 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[3]$tr_io$IOL.INDD
routing  0.98  1.48 Net hram.phy.dq_in[3] (126,26) -> (124,29)
setup  0.00  1.48 Source hram.phy.rise_byte_TRELLIS_FF_Q_3.M
0.50 ns logic, 0.98 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.13  1.63 Net hram.phy.dq_in[7] (126,29) -> (124,27)
logic  0.00  1.63 Source hram.phy.slot.0.1$RAMW_SLICE.WDO3
routing  0.07  1.70 Net hram.phy.slot.0.1$RAMW_SLICE$conn$WDO3 (124,27) -> (124,27)
setup  0.00  1.70 Source hram.phy.slot.0.1$DPRAM_COMB3.WD
0.50 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.60  2.00 Net pll_reset (28,8) -> (29,31)
logic  0.18  2.18 Source resets.core_sync.reset_LUT4_Z.F
routing  0.24  2.42 Net resets.core_assert (29,31) -> (29,31)
setup  0.29  2.71 Source resets.core_sync.stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.85 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.37  3.77 Net pll_reset (28,8) -> (69,36)
logic  0.18  3.94 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.22  4.17 Net resets.hram_assert (69,36) -> (69,36)
setup  0.29  4.46 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 3.59 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.06  3.45 Net pll_reset (28,8) -> (68,30)
setup  0.29  3.74 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 3.06 ns routing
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
routing  0.56  0.96 Net clocks.word_toggle (12,36) -> (11,37)
setup  0.00  0.96 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.56 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.word_toggle (12,36) -> (12,37)
setup  0.00  0.91 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.32  0.72 Net host.usb_source_LUT4_Z_C[0] (68,30) -> (68,30)
logic  0.18  0.90 Source host.usb_source_LUT4_Z.F
...
routing  0.48  2.10 Net host.crossing_clear (71,33) -> (72,35)
setup  0.29  2.38 Source host.crossing.core_end_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.34 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  1.00  1.40 Net trace.upload_fifo.clear_LUT4_Z_B[1] (66,40) -> (71,38)
logic  0.18  1.58 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.41  1.99 Net trace.upload_clear (71,38) -> (70,38)
setup  0.29  2.28 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.41 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.early_sample (11,37) -> (11,38)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.late_sample (12,37) -> (12,38)
setup  0.00  0.91 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C_TRELLIS_FF_Q.Q
routing  0.64  1.04 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C[0] (123,28) -> (123,32)
logic  0.18  1.22 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2.F
routing  0.12  1.34 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z[2] (123,32) -> (123,32)
setup  0.00  1.34 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_2_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.76 ns routing
```
