# Timing, static_seed1

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 66.63 | +66.6% | met |
| clk_hram | 100 | 124.97 | +25.0% | met |
| clk_hram_90 | 100 | 299.94 | +199.9% | met |
| clk_ref | 10 | 255.89 | +2458.9% | met |
| clk_word | 80 | 223.31 | +179.1% | met |
| usb_clock | 60 | 85.40 | +42.3% | met |
| hram.phy.rwds_clock | 100 | 383.44 | +283.4% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.Q
routing  0.84  1.24 Net hram.phy.rise_byte[7] (122,28) -> (122,27)
logic  0.00  1.24 Source hram.phy.slot.0.3$RAMW_SLICE.WDO3
routing  0.07  1.30 Net hram.phy.slot.0.3$RAMW_SLICE$conn$WDO3 (122,27) -> (122,27)
setup  0.00  1.30 Source hram.phy.slot.0.3$DPRAM_COMB3.WD
0.40 ns logic, 0.91 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_low_TRELLIS_FF_Q_4.Q
routing  1.17  1.57 Net hram.phy.staged_low[0] (124,30) -> (126,23)
setup  0.10  1.67 Source hram_dq[0]$tr_io$IOL.TXDATA0
0.50 ns logic, 1.17 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.0.DOB16
routing  0.97  5.24 Net hram_write_data[16] (98,46) -> (102,43)
logic  0.18  5.41 Source hram.burst_data_LUT4_Z_4_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_12_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  8.00 Net hram.burst_data_LUT4_Z_4_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z[0] (102,31) -> (102,31)
setup  0.00  8.00 Source hram.write_word_TRELLIS_FF_Q_14.DI
4.98 ns logic, 3.02 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.crossing.access_write_LUT4_C_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
routing  0.61  1.01 Net host.crossing.access_write_LUT4_C_B_LUT4_B_C_LUT4_Z_D_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_B[0] (66,24) -> (66,24)
logic  0.18  1.19 Source host.crossing.access_write_LUT4_C_Z_LUT4_Z_C_LUT4_Z.F
...
routing  1.33  11.61 Net host.fifo.oe_n_next (81,5) -> (89,0)
setup  0.10  11.71 Source usb_oe_n$tr_io$IOL.TXDATA0
3.02 ns logic, 8.69 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.65  1.05 Net resets.button_count[3] (7,6) -> (7,7)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_LUT4_Z.F
...
routing  1.03  3.91 Net resets.board_reset_TRELLIS_FF_Q_CE (19,7) -> (31,7)
setup  0.00  3.91 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.97 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.02  1.41 Net dac_lanes.gearbox_reset_LUT4_Z_D (14,33) -> (14,42)
logic  0.18  1.59 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.79  4.38 Net dac_lanes.gearbox_reset (14,42) -> (0,83)
setup  0.10  4.48 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 3.80 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[1].channel_unit.table_memory.memory.0.0.DOB17
routing  0.94  5.21 Net subsystem.g_channel[1].channel_unit.table_codeword[35] (109,22) -> (109,21)
logic  0.18  5.39 Source subsystem.g_channel[1].channel_unit.commit.table_entry_LUT4_Z_15_D_LUT4_Z_D_LUT4_Z_1_D_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_A_LUT4_D_Z_LUT4_Z.F
...
routing  1.03  15.01 Net subsystem.g_channel[1].channel_unit.commit.table_uncorrectable_LUT4_D_Z[0] (118,16) -> (111,13)
setup  0.00  15.01 Source subsystem.g_channel[1].channel_unit.table_memory.memory.0.0_CEB_LUT4_Z_D_LUT4_D_1_Z_LUT4_C_1_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_TRELLIS_FF_CE_Q_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_2_D_LUT4_Z_2_D_LUT4_Z_1_D_TRELLIS_FF_Q_1.M
6.42 ns logic, 8.59 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.19  4.19 Net trigger_pin[1]$TRELLIS_IO_IN (9,0) -> (50,41)
setup  0.00  4.19 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 4.19 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  0.91  0.91 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (6,7)
setup  0.00  0.91 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 0.91 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.32  1.71 Net clocks.eclk_stop (10,41) -> (0,46)
0.40 ns logic, 1.32 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.30  2.70 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,29) -> (79,29)
logic  0.18  2.88 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.25  3.13 Net trace.core_hram_clear (79,29) -> (79,29)
setup  0.29  3.42 Source trace.control.hram_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.56 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.34  2.73 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,29) -> (66,41)
logic  0.18  2.91 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.23  5.14 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (66,41) -> (13,41)
setup  0.29  5.43 Source clocks.align_pulse_TRELLIS_FF_Q.LSR
0.86 ns logic, 4.57 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.09  2.48 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,29) -> (73,29)
logic  0.18  2.66 Source host.crossing.crossing_clear_LUT4_Z.F
routing  0.24  2.90 Net host.crossing_clear (73,29) -> (73,29)
setup  0.29  3.19 Source host.crossing.usb_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.33 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.38  0.78 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (123,32) -> (123,32)
logic  0.18  0.96 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.63 Source hram_cs_n$tr_io$invert_T.F
routing  0.74  2.37 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.62 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source trace.ring.command_error_TRELLIS_FF_DI.Q
routing  1.25  1.64 Net trace.control.acknowledge_meta_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_D_Z[1] (78,35) -> (73,39)
logic  0.18  1.82 Source trace.ring.command_done_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_Z_7.F
routing  0.12  1.94 Net trace.ring.command_done_TRELLIS_FF_CE_Q_LUT4_B_Z[7] (73,39) -> (73,39)
setup  0.00  1.94 Source host.crossing.drop_sync_LUT4_C_Z_CCU2C_A1_S1_CCU2C_S1_5_B0_LUT4_A_Z_LUT4_Z_1_B_LUT4_D_Z_CCU2C_S1_4_B1_LUT4_B_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q.DI
0.57 ns logic, 1.37 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.40  1.80 Net hram.phy.output_reset_LUT4_Z_D (80,29) -> (105,29)
logic  0.18  1.98 Source hram.phy.output_reset_LUT4_Z.F
routing  1.46  3.44 Net hram.phy.output_reset (105,29) -> (126,23)
setup  0.10  3.54 Source hram_dq[0]$tr_io$IOL.LSR
0.68 ns logic, 2.87 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.40  1.80 Net hram.phy.output_reset_LUT4_Z_D (80,29) -> (105,29)
logic  0.18  1.98 Source hram.phy.output_reset_LUT4_Z.F
routing  1.41  3.38 Net hram.phy.output_reset (105,29) -> (124,24)
setup  0.29  3.67 Source hram.phy.staged_low_TRELLIS_FF_Q_3.LSR
0.86 ns logic, 2.81 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.88  1.28 Net trace.upload_fifo.clear_LUT4_Z_B[0] (77,32) -> (77,29)
logic  0.18  1.46 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.25  1.71 Net trace.upload_clear (77,29) -> (77,29)
setup  0.29  2.00 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.14 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.47  1.86 Net hram.phy.capture_block (106,31) -> (123,27)
logic  0.18  2.04 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.45  2.50 Net hram.phy.slot.0.2_WRE (123,27) -> (123,26)
setup  0.27  2.76 Source hram.phy.slot.0.2$DPRAM_COMB3.WRE
0.84 ns logic, 1.92 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram_rwds_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.51  1.91 Net hram_rwds_$_TBUF__Y_E_LUT4_Z_D (106,29) -> (121,29)
logic  0.18  2.09 Source hram_rwds_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  2.59 Source hram_rwds$tr_io$invert_T.F
routing  0.94  3.53 Net hram_rwds$tr_io$invert_T$conn$Z (121,29) -> (126,29)
0.75 ns logic, 2.78 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.05  1.55 Net hram.phy.dq_in[7] (126,29) -> (122,28)
setup  0.00  1.55 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.M
0.50 ns logic, 1.05 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.13  1.63 Net hram.phy.dq_in[7] (126,29) -> (123,29)
logic  0.00  1.63 Source hram.phy.slot.0.1$RAMW_SLICE.WDO3
routing  0.07  1.70 Net hram.phy.slot.0.1$RAMW_SLICE$conn$WDO3 (123,29) -> (123,29)
setup  0.00  1.70 Source hram.phy.slot.0.1$DPRAM_COMB3.WD
0.50 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.57  1.97 Net pll_reset (31,7) -> (31,29)
logic  0.18  2.15 Source resets.core_sync.reset_LUT4_Z.F
routing  0.24  2.39 Net resets.core_assert (31,29) -> (31,29)
setup  0.29  2.68 Source resets.core_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 1.82 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.34  3.74 Net pll_reset (31,7) -> (80,29)
logic  0.18  3.92 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.24  4.16 Net resets.hram_assert (80,29) -> (80,29)
setup  0.29  4.44 Source resets.hram_sync.stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.58 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.00  3.39 Net pll_reset (31,7) -> (72,29)
setup  0.29  3.68 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 3.00 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.58  1.97 Net clocks.align_pulse (13,41) -> (0,46)
0.40 ns logic, 1.58 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.55  0.94 Net clocks.word_toggle (12,37) -> (12,36)
setup  0.00  0.94 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.55 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.57  0.97 Net clocks.word_toggle (12,37) -> (13,38)
setup  0.00  0.97 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.57 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.43  0.83 Net host.usb_source_LUT4_Z_C[0] (72,29) -> (73,29)
logic  0.18  1.01 Source host.usb_source_LUT4_Z.F
...
routing  0.47  1.82 Net host.crossing_clear (73,29) -> (73,28)
setup  0.29  2.10 Source host.crossing.core_end_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.06 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.72  1.12 Net trace.upload_fifo.clear_LUT4_Z_B[1] (75,28) -> (77,29)
logic  0.18  1.30 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.25  1.55 Net trace.upload_clear (77,29) -> (76,29)
setup  0.29  1.84 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.98 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.38  0.77 Net clocks.early_sample (12,36) -> (13,36)
setup  0.00  0.77 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.38 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.54  0.94 Net clocks.late_sample (13,38) -> (13,37)
setup  0.00  0.94 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.54 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C_TRELLIS_FF_Q.Q
routing  0.56  0.95 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C[0] (123,30) -> (122,29)
logic  0.18  1.13 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2.F
routing  0.12  1.25 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C_Z[1] (122,29) -> (122,29)
setup  0.00  1.25 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_2_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.68 ns routing
```
