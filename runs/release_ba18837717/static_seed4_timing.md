# Timing, static_seed4

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 68.51 | +71.3% | met |
| clk_hram | 100 | 134.01 | +34.0% | met |
| clk_hram_90 | 100 | 276.55 | +176.5% | met |
| clk_ref | 10 | 248.82 | +2388.2% | met |
| clk_word | 80 | 265.11 | +231.4% | met |
| usb_clock | 60 | 90.87 | +51.4% | met |
| hram.phy.rwds_clock | 100 | 325.73 | +225.7% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q.Q
routing  1.07  1.47 Net hram.phy.rise_byte[1] (124,25) -> (123,28)
logic  0.00  1.47 Source hram.phy.slot.0.2$RAMW_SLICE.WDO1
routing  0.07  1.53 Net hram.phy.slot.0.2$RAMW_SLICE$conn$WDO1 (123,28) -> (123,28)
setup  0.00  1.53 Source hram.phy.slot.0.2$DPRAM_COMB1.WD
0.40 ns logic, 1.14 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.drive_history_TRELLIS_FF_Q.Q
routing  1.12  1.51 Net hram.phy.drive_history[1] (114,30) -> (115,33)
logic  0.18  1.69 Source hram.phy.staged_drive_LUT4_A.F
routing  0.12  1.81 Net hram.phy.staged_drive_LUT4_A_Z (115,33) -> (115,33)
setup  0.00  1.81 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.DI
0.57 ns logic, 1.23 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.0.DOB16
routing  0.97  5.24 Net hram_write_data[16] (100,46) -> (103,43)
logic  0.18  5.41 Source hram.burst_data_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_13_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  7.46 Net hram.burst_data_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[0] (105,37) -> (105,37)
setup  0.00  7.46 Source hram.write_word_TRELLIS_FF_Q_8.DI
4.98 ns logic, 2.48 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_C_CCU2C_S1_B1_TRELLIS_FF_Q_1.Q
routing  0.82  1.21 Net host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_C_CCU2C_S1_B1[0] (72,18) -> (72,19)
logic  0.18  1.39 Source host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_2_C_CCU2C_S0_B0_LUT4_D_Z_LUT4_Z.F
...
routing  1.17  10.90 Net host.fifo.oe_n_next (84,4) -> (89,0)
setup  0.10  11.01 Source usb_oe_n$tr_io$IOL.TXDATA0
3.02 ns logic, 7.99 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.65  1.05 Net resets.button_count[3] (6,6) -> (6,7)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  0.95  4.02 Net resets.board_reset_TRELLIS_FF_Q_CE (19,8) -> (30,8)
setup  0.00  4.02 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 3.08 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.65  1.05 Net dac_lanes.gearbox_reset_LUT4_Z_D (14,39) -> (14,47)
logic  0.18  1.23 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.45  3.67 Net dac_lanes.gearbox_reset (14,47) -> (0,14)
setup  0.10  3.77 Source dac_b_data[0]$tr_io$IOL.LSR
0.68 ns logic, 3.10 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[2].channel_unit.history_memory.memory.0.0.DOB0
routing  1.67  5.93 Net subsystem.g_channel[2].channel_unit.history_b_codeword[0] (4,70) -> (20,71)
logic  0.18  6.11 Source subsystem.g_channel[2].channel_unit.sequencer.history_b_decoder.data_LUT4_Z_9_C_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_C_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_C_LUT4_D_Z_LUT4_D_C_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z.F
...
routing  0.12  14.60 Net subsystem.g_channel[2].channel_unit.sequencer.decoded_b[1] (27,72) -> (27,72)
setup  0.00  14.60 Source subsystem.g_channel[2].channel_unit.sequencer.head_b_TRELLIS_FF_Q_1.DI
6.78 ns logic, 7.81 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.42  4.42 Net trigger_pin[0]$TRELLIS_IO_IN (9,0) -> (54,42)
setup  0.00  4.42 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q_2.M
0.00 ns logic, 4.42 ns routing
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
routing  1.41  1.81 Net clocks.eclk_stop (11,42) -> (0,46)
0.40 ns logic, 1.41 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.10  2.49 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (37,27) -> (75,33)
logic  0.18  2.67 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.43  3.10 Net trace.core_hram_clear (75,33) -> (75,35)
setup  0.29  3.39 Source trace.control.hram_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.53 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.46  2.86 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (37,27) -> (71,42)
logic  0.18  3.04 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.51  5.54 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (71,42) -> (14,42)
setup  0.29  5.83 Source clocks.slip_sync_TRELLIS_FF_Q.LSR
0.86 ns logic, 4.97 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source host.supervisor.hold_TRELLIS_FF_Q.Q
routing  1.13  1.52 Net usb_clock_lost (66,21) -> (67,28)
logic  0.18  1.70 Source host.usb_source_LUT4_Z.F
...
routing  0.44  3.31 Net host.crossing_clear (72,29) -> (72,30)
setup  0.29  3.59 Source host.crossing.usb_end_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 2.55 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.60  1.00 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (122,33) -> (124,33)
logic  0.18  1.18 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.74 Source hram_cs_n$tr_io$invert_T.F
routing  0.58  2.32 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.56 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.84  1.24 Net hram.phy.output_reset_LUT4_Z_D (73,29) -> (75,33)
logic  0.18  1.42 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.25  1.67 Net trace.core_hram_clear (75,33) -> (76,33)
setup  0.29  1.96 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.10 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.50  1.89 Net hram.phy.output_reset_LUT4_Z_D (73,29) -> (92,33)
logic  0.18  2.07 Source hram.phy.output_reset_LUT4_Z.F
routing  1.78  3.85 Net hram.phy.output_reset (92,33) -> (126,23)
setup  0.10  3.95 Source hram_dq[1]$tr_io$IOL.LSR
0.68 ns logic, 3.28 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.50  1.89 Net hram.phy.output_reset_LUT4_Z_D (73,29) -> (92,33)
logic  0.18  2.07 Source hram.phy.output_reset_LUT4_Z.F
routing  1.75  3.82 Net hram.phy.output_reset (92,33) -> (120,30)
setup  0.29  4.11 Source hram.phy.staged_word_TRELLIS_FF_Q_3.LSR
0.86 ns logic, 3.25 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.02  1.42 Net hram.phy.output_reset_LUT4_Z_D (73,29) -> (74,31)
logic  0.18  1.60 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.24  1.83 Net trace.upload_clear (74,31) -> (74,31)
setup  0.29  2.12 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.26 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.23  1.63 Net hram.phy.capture_block (110,33) -> (124,29)
logic  0.18  1.81 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.49  2.30 Net hram.phy.slot.0.2_WRE (124,29) -> (123,28)
setup  0.27  2.56 Source hram.phy.slot.0.2$DPRAM_COMB3.WRE
0.84 ns logic, 1.72 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  1.00  1.39 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (115,33) -> (123,31)
logic  0.18  1.58 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  2.78 Source hram_dq[1]$tr_io$invert_T.F
routing  0.94  3.72 Net hram_dq[1]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 2.96 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.08  1.58 Net hram.phy.dq_in[7] (126,29) -> (123,27)
setup  0.00  1.58 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.M
0.50 ns logic, 1.08 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[1]$tr_io$IOL.INDD
routing  1.13  1.63 Net hram.phy.dq_in[1] (126,23) -> (124,28)
logic  0.00  1.63 Source hram.phy.slot.0.0$RAMW_SLICE.WDO1
routing  0.07  1.70 Net hram.phy.slot.0.0$RAMW_SLICE$conn$WDO1 (124,28) -> (124,28)
setup  0.00  1.70 Source hram.phy.slot.0.0$DPRAM_COMB1.WD
0.50 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.43  1.82 Net pll_reset (30,8) -> (30,27)
logic  0.18  2.00 Source resets.core_sync.reset_LUT4_Z.F
routing  0.68  2.68 Net resets.core_assert (30,27) -> (37,27)
setup  0.29  2.96 Source resets.core_sync.stage_TRELLIS_FF_DI.LSR
0.86 ns logic, 2.10 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.91  3.31 Net pll_reset (30,8) -> (73,29)
logic  0.18  3.49 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.24  3.73 Net resets.hram_assert (73,29) -> (73,29)
setup  0.29  4.02 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 3.16 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.74  3.14 Net pll_reset (30,8) -> (67,28)
setup  0.29  3.42 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 2.74 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.29  1.68 Net clocks.align_pulse (10,42) -> (0,46)
0.40 ns logic, 1.29 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.60  0.99 Net clocks.word_toggle (13,39) -> (12,38)
setup  0.00  0.99 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.60 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.55  0.94 Net clocks.word_toggle (13,39) -> (13,37)
setup  0.00  0.94 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.55 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.32  0.72 Net host.usb_source_LUT4_Z_C[0] (67,28) -> (67,28)
logic  0.18  0.90 Source host.usb_source_LUT4_Z.F
...
routing  0.24  2.30 Net host.crossing_clear (72,29) -> (72,29)
setup  0.29  2.59 Source host.crossing.core_end_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.54 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.53  0.93 Net trace.upload_fifo.clear_LUT4_Z_B[1] (74,30) -> (74,31)
logic  0.18  1.11 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.27  1.38 Net trace.upload_clear (74,31) -> (75,31)
setup  0.29  1.66 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.80 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.52  0.92 Net clocks.early_sample (12,38) -> (13,38)
setup  0.00  0.92 Source clocks.early_sync_TRELLIS_FF_Q.M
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
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_TRELLIS_FF_Q.Q
routing  0.55  0.95 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A[0] (122,28) -> (122,27)
logic  0.18  1.13 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C.F
routing  0.12  1.25 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z[3] (122,27) -> (122,27)
setup  0.00  1.25 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.67 ns routing
```
