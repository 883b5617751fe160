# Timing, static_seed3

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 65.55 | +63.9% | met |
| clk_hram | 100 | 129.67 | +29.7% | met |
| clk_hram_90 | 100 | 273.82 | +173.8% | met |
| clk_ref | 10 | 286.53 | +2765.3% | met |
| clk_word | 80 | 236.57 | +195.7% | met |
| usb_clock | 60 | 94.22 | +57.0% | met |
| hram.phy.rwds_clock | 100 | 358.42 | +258.4% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q.Q
routing  0.93  1.33 Net hram.phy.rise_byte[1] (124,23) -> (124,28)
logic  0.00  1.33 Source hram.phy.slot.0.2$RAMW_SLICE.WDO1
routing  0.07  1.39 Net hram.phy.slot.0.2$RAMW_SLICE$conn$WDO1 (124,28) -> (124,28)
setup  0.00  1.39 Source hram.phy.slot.0.2$DPRAM_COMB1.WD
0.40 ns logic, 1.00 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_B_TRELLIS_FF_Q.Q
routing  1.13  1.53 Net hram.phy.staged_drive_LUT4_A_B[1] (110,32) -> (111,36)
logic  0.18  1.71 Source hram.phy.staged_drive_LUT4_A.F
routing  0.12  1.83 Net hram.phy.staged_drive_LUT4_A_Z (111,36) -> (111,36)
setup  0.00  1.83 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.DI
0.57 ns logic, 1.25 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.0.DOB16
routing  1.08  5.34 Net hram_write_data[16] (93,46) -> (99,42)
logic  0.18  5.52 Source hram.burst_data_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_13_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  7.71 Net hram.burst_data_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[0] (100,37) -> (100,37)
setup  0.00  7.71 Source hram.write_word_TRELLIS_FF_Q_8.DI
4.98 ns logic, 2.73 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_2_C_CCU2C_S0_B0_TRELLIS_FF_Q.Q
routing  0.61  1.00 Net host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_2_C_CCU2C_S0_B0[0] (71,19) -> (71,19)
logic  0.18  1.18 Source host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_2_C_CCU2C_S0_B0_LUT4_D.F
...
routing  0.91  10.51 Net host.fifo.oe_n_next (83,3) -> (89,0)
setup  0.10  10.61 Source usb_oe_n$tr_io$IOL.TXDATA0
3.02 ns logic, 7.60 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.65  1.05 Net resets.button_count[3] (5,6) -> (5,7)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  1.21  3.49 Net resets.board_reset_TRELLIS_FF_Q_CE (10,7) -> (28,7)
setup  0.00  3.49 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.56 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.90  1.29 Net dac_lanes.gearbox_reset_LUT4_Z_D (13,33) -> (13,43)
logic  0.18  1.47 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.65  4.13 Net dac_lanes.gearbox_reset (13,43) -> (0,83)
setup  0.10  4.23 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 3.55 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[3].channel_unit.history_memory.memory.0.0.DOB2
routing  1.56  5.82 Net subsystem.g_channel[3].channel_unit.history_b_codeword[2] (62,70) -> (73,71)
logic  0.18  6.00 Source subsystem.g_channel[3].channel_unit.sequencer.history_b_decoder.data_LUT4_Z_28_D_LUT4_Z_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z.F
...
routing  0.12  15.26 Net subsystem.g_channel[3].channel_unit.sequencer.decoded_b[1] (93,75) -> (93,75)
setup  0.00  15.26 Source subsystem.g_channel[3].channel_unit.sequencer.head_b_TRELLIS_FF_Q_63.DI
6.78 ns logic, 8.47 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.53  4.53 Net trigger_pin[1]$TRELLIS_IO_IN (9,0) -> (56,47)
setup  0.00  4.53 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q_1.M
0.00 ns logic, 4.53 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  0.86  0.86 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (7,7)
setup  0.00  0.86 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 0.86 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.23  1.63 Net clocks.eclk_stop (11,43) -> (0,46)
0.40 ns logic, 1.23 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.54  2.94 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (28,31) -> (76,36)
logic  0.18  3.12 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.24  3.36 Net trace.core_hram_clear (76,36) -> (76,36)
setup  0.29  3.64 Source trace.control.hram_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.78 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.72  3.11 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (28,31) -> (70,43)
logic  0.18  3.29 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.47  5.76 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (70,43) -> (13,43)
setup  0.29  6.05 Source clocks.align_pulse_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.86 ns logic, 5.19 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.10  2.49 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (28,31) -> (72,32)
logic  0.18  2.67 Source host.crossing.crossing_clear_LUT4_Z.F
routing  0.64  3.31 Net host.crossing_clear (72,32) -> (72,35)
setup  0.29  3.60 Source host.crossing.usb_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.74 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.61  1.00 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (123,32) -> (124,32)
logic  0.18  1.18 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.40 Source hram_cs_n$tr_io$invert_T.F
routing  0.73  2.12 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.37 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.58  0.97 Net hram.phy.output_reset_LUT4_Z_D (76,33) -> (76,36)
logic  0.18  1.15 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.47  1.62 Net trace.core_hram_clear (76,36) -> (77,37)
setup  0.29  1.90 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.04 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.03  1.43 Net hram.phy.output_reset_LUT4_Z_D (76,33) -> (94,32)
logic  0.18  1.61 Source hram.phy.output_reset_LUT4_Z.F
routing  1.89  3.51 Net hram.phy.output_reset (94,32) -> (126,23)
setup  0.10  3.61 Source hram_dq[1]$tr_io$IOL.LSR
0.68 ns logic, 2.93 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.03  1.43 Net hram.phy.output_reset_LUT4_Z_D (76,33) -> (94,32)
logic  0.18  1.61 Source hram.phy.output_reset_LUT4_Z.F
routing  1.59  3.20 Net hram.phy.output_reset (94,32) -> (123,31)
setup  0.29  3.49 Source hram.phy.staged_word_TRELLIS_FF_Q_6.LSR
0.86 ns logic, 2.63 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.96  1.36 Net trace.upload_fifo.clear_LUT4_Z_B[0] (78,37) -> (79,33)
logic  0.18  1.54 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.48  2.02 Net trace.upload_clear (79,33) -> (80,35)
setup  0.29  2.31 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.45 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  0.37  0.76 Net hram.phy.capture_block (122,28) -> (124,28)
logic  0.18  0.94 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.46  1.40 Net hram.phy.slot.0.2_WRE (124,28) -> (124,26)
setup  0.27  1.67 Source hram.phy.slot.0.0$DPRAM_COMB3.WRE
0.84 ns logic, 0.83 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  1.21  1.61 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (111,36) -> (120,30)
logic  0.18  1.79 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  3.23 Source hram_dq[1]$tr_io$invert_T.F
routing  0.94  4.18 Net hram_dq[1]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 3.42 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[5]$tr_io$IOL.INDD
routing  0.95  1.46 Net hram.phy.dq_in[5] (126,26) -> (123,26)
setup  0.00  1.46 Source hram.phy.rise_byte_TRELLIS_FF_Q_5.M
0.50 ns logic, 0.95 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[3]$tr_io$IOL.INDD
routing  1.21  1.71 Net hram.phy.dq_in[3] (126,26) -> (124,26)
logic  0.00  1.71 Source hram.phy.slot.0.0$RAMW_SLICE.WDO3
routing  0.07  1.78 Net hram.phy.slot.0.0$RAMW_SLICE$conn$WDO3 (124,26) -> (124,26)
setup  0.00  1.78 Source hram.phy.slot.0.0$DPRAM_COMB3.WD
0.50 ns logic, 1.28 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.57  1.96 Net pll_reset (28,7) -> (28,30)
logic  0.18  2.14 Source resets.core_sync.reset_LUT4_Z.F
routing  0.42  2.57 Net resets.core_assert (28,30) -> (28,31)
setup  0.29  2.85 Source resets.core_sync.stage_TRELLIS_FF_DI.LSR
0.86 ns logic, 1.99 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.14  3.54 Net pll_reset (28,7) -> (76,32)
logic  0.18  3.72 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.45  4.16 Net resets.hram_assert (76,32) -> (79,35)
setup  0.29  4.45 Source resets.hram_sync.stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.59 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.96  3.36 Net pll_reset (28,7) -> (70,28)
setup  0.29  3.65 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 2.96 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.26  1.65 Net clocks.align_pulse (13,43) -> (0,46)
0.40 ns logic, 1.26 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.38  0.77 Net clocks.word_toggle (11,37) -> (12,37)
setup  0.00  0.77 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.38 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.word_toggle (11,37) -> (11,38)
setup  0.00  0.91 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.67  1.06 Net host.usb_source_LUT4_Z_C[0] (70,28) -> (70,29)
logic  0.18  1.24 Source host.usb_source_LUT4_Z.F
...
routing  0.47  2.67 Net host.crossing_clear (72,32) -> (74,33)
setup  0.29  2.96 Source host.crossing.core_end_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.92 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.36  0.76 Net trace.upload_fifo.clear_LUT4_Z_B[1] (79,32) -> (79,33)
logic  0.18  0.94 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.50  1.44 Net trace.upload_clear (79,33) -> (78,32)
setup  0.29  1.73 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.87 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.early_sample (12,37) -> (12,38)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.late_sample (11,38) -> (11,39)
setup  0.00  0.91 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C_TRELLIS_FF_Q.Q
routing  0.54  0.93 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C[0] (123,27) -> (123,29)
logic  0.18  1.11 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2.F
routing  0.12  1.23 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z[2] (123,29) -> (123,29)
setup  0.00  1.23 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_2_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.66 ns routing
```
