# Timing, static_seed4

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 65.38 | +63.4% | met |
| clk_hram | 100 | 124.30 | +24.3% | met |
| clk_hram_90 | 100 | 308.26 | +208.3% | met |
| clk_ref | 10 | 270.78 | +2607.8% | met |
| clk_word | 80 | 191.28 | +139.1% | met |
| usb_clock | 60 | 93.55 | +55.9% | met |
| hram.phy.rwds_clock | 100 | 325.73 | +225.7% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q.Q
routing  1.07  1.47 Net hram.phy.rise_byte[5] (124,26) -> (123,29)
logic  0.00  1.47 Source hram.phy.slot.0.3$RAMW_SLICE.WDO1
routing  0.07  1.53 Net hram.phy.slot.0.3$RAMW_SLICE$conn$WDO1 (123,29) -> (123,29)
setup  0.00  1.53 Source hram.phy.slot.0.3$DPRAM_COMB1.WD
0.40 ns logic, 1.14 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_low_TRELLIS_FF_Q_7.Q
routing  1.13  1.52 Net hram.phy.staged_low[7] (120,29) -> (126,29)
setup  0.10  1.62 Source hram_dq[7]$tr_io$IOL.TXDATA0
0.50 ns logic, 1.13 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.burst_data_LUT4_Z_6_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_CCU2C_S0_B1_TRELLIS_FF_Q.Q
routing  0.88  1.27 Net hram.burst_data_LUT4_Z_6_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_CCU2C_S0_B1[2] (94,33) -> (95,32)
logic  0.18  1.45 Source hram.burst_data_LUT4_Z_6_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_CCU2C_S0_COUT_CCU2C_CIN_B0_LUT4_Z.F
...
routing  0.12  8.05 Net hram.burst_data_LUT4_Z_6_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_CCU2C_S0_COUT_CCU2C_CIN_S0_LUT4_B_Z[2] (94,39) -> (94,39)
setup  0.00  8.05 Source hram.burst_data_LUT4_Z_6_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_CCU2C_S0_COUT_CCU2C_CIN_B0_LUT4_D_Z_TRELLIS_FF_Q.DI
1.84 ns logic, 6.21 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.crossing.access_write_LUT4_C_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
routing  0.63  1.02 Net host.crossing.access_write_LUT4_C_B_LUT4_B_C_LUT4_Z_D_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_B[0] (69,23) -> (69,23)
logic  0.18  1.20 Source host.crossing.access_write_LUT4_C_Z_LUT4_Z_C_LUT4_Z.F
...
routing  1.18  10.59 Net host.fifo.oe_n_next (82,4) -> (89,0)
setup  0.10  10.69 Source usb_oe_n$tr_io$IOL.TXDATA0
3.02 ns logic, 7.67 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.66  1.05 Net resets.button_count[3] (7,5) -> (6,5)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_LUT4_Z.F
...
routing  0.83  3.69 Net resets.board_reset_TRELLIS_FF_Q_CE (19,8) -> (30,8)
setup  0.00  3.69 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.76 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.73  2.12 Net dac_lanes.gearbox_reset_LUT4_Z_D (25,32) -> (16,47)
logic  0.18  2.30 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.83  5.13 Net dac_lanes.gearbox_reset (16,47) -> (0,83)
setup  0.10  5.23 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 4.55 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[3].channel_unit.table_memory.memory.0.1.DOB9
routing  0.95  5.21 Net subsystem.g_channel[3].channel_unit.table_codeword[63] (111,70) -> (111,71)
logic  0.18  5.39 Source subsystem.g_channel[3].channel_unit.commit.table_entry_LUT4_Z_7_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_LUT4_C_Z_LUT4_D_A_LUT4_D_C_LUT4_Z.F
...
routing  1.03  15.30 Net subsystem.g_channel[3].channel_unit.commit.table_uncorrectable_LUT4_D_Z[0] (109,75) -> (109,81)
setup  0.00  15.30 Source subsystem.g_channel[3].channel_unit.commit.reason_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_Z_D_LUT4_Z_1_C_LUT4_B_Z_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_1_D_TRELLIS_FF_Q.M
6.60 ns logic, 8.69 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.86  4.86 Net trigger_pin[1]$TRELLIS_IO_IN (9,0) -> (53,47)
setup  0.00  4.86 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 4.86 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  0.91  0.91 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (6,7)
setup  0.00  0.91 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 0.91 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.divider_reset_TRELLIS_FF_Q.Q
routing  1.35  1.74 Net clocks.divider_reset (9,40) -> (0,46)
0.40 ns logic, 1.35 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.49  2.88 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,29) -> (80,31)
logic  0.18  3.07 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.27  3.34 Net trace.core_hram_clear (80,31) -> (79,31)
setup  0.29  3.62 Source trace.control.hram_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.76 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.56  2.96 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,29) -> (69,40)
logic  0.18  3.14 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.27  5.41 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (69,40) -> (13,40)
setup  0.29  5.69 Source clocks.slip_sync_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 4.83 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.27  2.66 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,29) -> (72,27)
logic  0.18  2.84 Source host.crossing.crossing_clear_LUT4_Z.F
routing  0.44  3.29 Net host.crossing_clear (72,27) -> (72,29)
setup  0.29  3.57 Source host.crossing.usb_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.71 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.36  0.76 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (124,32) -> (124,32)
logic  0.18  0.94 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.44 Source hram_cs_n$tr_io$invert_T.F
routing  0.73  2.17 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.41 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.63  1.02 Net hram.phy.output_reset_LUT4_Z_D (79,28) -> (80,31)
logic  0.18  1.20 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.24  1.44 Net trace.core_hram_clear (80,31) -> (80,31)
setup  0.29  1.73 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.87 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.47  1.86 Net hram.phy.output_reset_LUT4_Z_D (79,28) -> (102,29)
logic  0.18  2.04 Source hram.phy.output_reset_LUT4_Z.F
routing  1.68  3.72 Net hram.phy.output_reset (102,29) -> (126,23)
setup  0.10  3.82 Source hram_dq[0]$tr_io$IOL.LSR
0.68 ns logic, 3.14 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.47  1.86 Net hram.phy.output_reset_LUT4_Z_D (79,28) -> (102,29)
logic  0.18  2.04 Source hram.phy.output_reset_LUT4_Z.F
routing  1.37  3.41 Net hram.phy.output_reset (102,29) -> (124,27)
setup  0.29  3.69 Source hram.phy.staged_word_TRELLIS_FF_Q_10.LSR
0.86 ns logic, 2.83 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.85  1.25 Net hram.phy.output_reset_LUT4_Z_D (79,28) -> (76,28)
logic  0.18  1.42 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.25  1.68 Net trace.upload_clear (76,28) -> (76,28)
setup  0.29  1.96 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.10 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.57  1.96 Net hram.phy.capture_block (101,28) -> (124,28)
logic  0.18  2.14 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.45  2.59 Net hram.phy.slot.0.2_WRE (124,28) -> (124,27)
setup  0.27  2.86 Source hram.phy.slot.0.2$DPRAM_COMB3.WRE
0.84 ns logic, 2.02 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  0.94  1.34 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (100,28) -> (105,29)
logic  0.18  1.52 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  3.33 Source hram_dq[5]$tr_io$invert_T.F
routing  0.90  4.23 Net hram_dq[5]$tr_io$invert_T$conn$Z (124,26) -> (126,26)
0.75 ns logic, 3.48 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[3]$tr_io$IOL.INDD
routing  0.93  1.42 Net hram.phy.dq_in[3] (126,26) -> (124,26)
setup  0.00  1.42 Source hram.phy.rise_byte_TRELLIS_FF_Q_4.M
0.50 ns logic, 0.93 ns routing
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
routing  1.53  1.92 Net pll_reset (30,8) -> (30,29)
logic  0.18  2.10 Source resets.core_sync.reset_LUT4_Z.F
routing  0.43  2.53 Net resets.core_assert (30,29) -> (31,29)
setup  0.29  2.81 Source resets.core_sync.stage_TRELLIS_FF_DI.LSR
0.86 ns logic, 1.95 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.90  3.29 Net pll_reset (30,8) -> (78,28)
logic  0.18  3.47 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.63  4.11 Net resets.hram_assert (78,28) -> (78,31)
setup  0.29  4.40 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 3.53 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.92  3.32 Net pll_reset (30,8) -> (72,26)
setup  0.29  3.60 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 2.92 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.40  1.80 Net clocks.align_pulse (13,40) -> (0,46)
0.40 ns logic, 1.40 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.58  0.97 Net clocks.word_toggle (13,39) -> (14,38)
setup  0.00  0.97 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.58 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.54  0.94 Net clocks.word_toggle (13,39) -> (13,38)
setup  0.00  0.94 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.54 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.54  0.93 Net host.usb_source_LUT4_Z_C[0] (72,26) -> (72,27)
logic  0.18  1.11 Source host.usb_source_LUT4_Z.F
...
routing  0.25  1.58 Net host.crossing_clear (72,27) -> (72,27)
setup  0.29  1.87 Source host.crossing.core_end_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 0.83 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.56  0.95 Net trace.upload_fifo.clear_LUT4_Z_B[1] (75,27) -> (76,28)
logic  0.18  1.13 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.47  1.60 Net trace.upload_clear (76,28) -> (74,27)
setup  0.29  1.89 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.03 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.55  0.94 Net clocks.early_sample (14,38) -> (14,37)
setup  0.00  0.94 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.55 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.55  0.94 Net clocks.late_sample (13,38) -> (13,37)
setup  0.00  0.94 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.55 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_1_C_TRELLIS_FF_Q.Q
routing  0.53  0.93 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_1_C[0] (123,26) -> (122,26)
logic  0.18  1.11 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_1.F
routing  0.12  1.23 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C_Z[0] (122,26) -> (122,26)
setup  0.00  1.23 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.65 ns routing
```
