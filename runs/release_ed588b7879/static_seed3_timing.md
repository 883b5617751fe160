# Timing, static_seed3

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 60.01 | +50.0% | met |
| clk_hram | 100 | 111.66 | +11.7% | met |
| clk_hram_90 | 100 | 216.54 | +116.5% | met |
| clk_ref | 10 | 313.19 | +3031.9% | met |
| clk_word | 80 | 197.28 | +146.6% | met |
| usb_clock | 60 | 86.35 | +43.9% | met |
| hram.phy.rwds_clock | 100 | 308.45 | +208.5% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q_2.Q
routing  1.16  1.55 Net hram.phy.rise_byte[1] (124,23) -> (121,27)
logic  0.00  1.55 Source hram.phy.slot.0.2$RAMW_SLICE.WDO1
routing  0.07  1.62 Net hram.phy.slot.0.2$RAMW_SLICE$conn$WDO1 (121,27) -> (121,27)
setup  0.00  1.62 Source hram.phy.slot.0.2$DPRAM_COMB1.WD
0.40 ns logic, 1.23 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_low_TRELLIS_FF_Q_2.Q
routing  1.81  2.21 Net hram.phy.staged_low[4] (92,26) -> (126,26)
setup  0.10  2.31 Source hram_dq[4]$tr_io$IOL.TXDATA0
0.50 ns logic, 1.81 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.1.DOB2
routing  2.14  6.40 Net hram_write_data[20] (40,46) -> (80,47)
logic  0.18  6.58 Source hram.phy.capture_block_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  8.96 Net hram.burst_data_LUT4_Z_4_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z[4] (88,42) -> (88,42)
setup  0.00  8.96 Source hram.write_word_TRELLIS_FF_Q_11.DI
4.98 ns logic, 3.97 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.crossing.access_write_LUT4_C_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_1.Q
routing  0.68  1.07 Net host.crossing.access_write_LUT4_C_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_1_Q[0] (67,17) -> (66,17)
logic  0.18  1.25 Source host.crossing.access_write_LUT4_C_Z_LUT4_Z_C_LUT4_Z.F
...
routing  1.14  11.48 Net host.fifo.oe_n_next (85,4) -> (89,0)
setup  0.10  11.58 Source usb_oe_n$tr_io$IOL.TXDATA0
3.02 ns logic, 8.57 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_4.Q
routing  0.71  1.11 Net resets.button_count[4] (53,6) -> (53,7)
logic  0.18  1.28 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_LUT4_Z.F
...
routing  0.49  2.91 Net resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_Z (53,7) -> (53,6)
setup  0.29  3.19 Source resets.button_count_TRELLIS_FF_Q_3.LSR
1.22 ns logic, 1.97 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.41  1.81 Net dac_lanes.gearbox_reset_LUT4_Z_D (38,41) -> (18,43)
logic  0.18  1.99 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.98  4.97 Net dac_lanes.gearbox_reset (18,43) -> (0,83)
setup  0.10  5.07 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 4.39 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[3].channel_unit.table_memory.memory.0.1.DOB9
routing  1.01  5.28 Net subsystem.g_channel[3].channel_unit.table_codeword[63] (111,70) -> (110,71)
logic  0.18  5.46 Source subsystem.g_channel[3].channel_unit.commit.table_entry_LUT4_Z_7_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_LUT4_C_Z_LUT4_D_A_LUT4_D_C_LUT4_Z.F
...
routing  2.07  16.66 Net subsystem.g_channel[3].channel_unit.commit.table_uncorrectable_LUT4_D_Z[0] (77,64) -> (80,35)
setup  0.00  16.66 Source subsystem.g_channel[3].channel_unit.commit.reason_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_Z_D_LUT4_Z_1_C_LUT4_B_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_D_TRELLIS_FF_Q.M
6.60 ns logic, 10.06 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  3.56  3.56 Net trigger_pin[1]$TRELLIS_IO_IN (9,0) -> (43,39)
setup  0.00  3.56 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 3.56 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  2.88  2.88 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (54,7)
setup  0.00  2.88 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 2.88 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.01  1.40 Net clocks.eclk_stop (10,43) -> (0,46)
0.40 ns logic, 1.01 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  1.72  2.11 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (47,32) -> (68,38)
logic  0.18  2.29 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.26  2.55 Net trace.core_hram_clear (68,38) -> (68,38)
setup  0.29  2.84 Source trace.control.hram_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.97 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  0.89  1.28 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (47,32) -> (49,41)
logic  0.18  1.46 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  1.63  3.09 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (49,41) -> (14,41)
setup  0.29  3.37 Source clocks.slip_sync_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 2.51 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source host.supervisor.hold_TRELLIS_FF_Q.Q
routing  1.30  1.69 Net usb_clock_lost (93,39) -> (76,33)
logic  0.18  1.87 Source host.usb_source_LUT4_Z.F
...
routing  0.67  3.63 Net host.crossing_clear (65,32) -> (65,29)
setup  0.29  3.92 Source host.crossing.usb_end_stage_TRELLIS_FF_DI.LSR
1.04 ns logic, 2.88 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.19  1.59 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (108,31) -> (119,32)
logic  0.18  1.77 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  2.44 Source hram_cs_n$tr_io$invert_T.F
routing  0.90  3.34 Net hram_cs_n$tr_io$invert_T$conn$Z (120,32) -> (126,32)
0.75 ns logic, 2.59 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.75  1.14 Net hram.phy.output_reset_LUT4_Z_D (70,36) -> (68,38)
logic  0.18  1.32 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.48  1.80 Net trace.core_hram_clear (68,38) -> (68,36)
setup  0.29  2.09 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.23 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.73  2.13 Net hram.phy.output_reset_LUT4_Z_D (70,36) -> (97,29)
logic  0.18  2.31 Source hram.phy.output_reset_LUT4_Z.F
routing  1.87  4.18 Net hram.phy.output_reset (97,29) -> (126,23)
setup  0.10  4.28 Source hram_dq[0]$tr_io$IOL.LSR
0.68 ns logic, 3.60 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.73  2.13 Net hram.phy.output_reset_LUT4_Z_D (70,36) -> (97,29)
logic  0.18  2.31 Source hram.phy.output_reset_LUT4_Z.F
routing  0.96  3.26 Net hram.phy.output_reset (97,29) -> (92,35)
setup  0.29  3.55 Source hram.phy.staged_word_TRELLIS_FF_Q_3.LSR
0.86 ns logic, 2.69 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.94  1.34 Net trace.upload_fifo.clear_LUT4_Z_B[0] (74,42) -> (74,37)
logic  0.18  1.52 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.90  2.42 Net trace.upload_clear (74,37) -> (91,37)
setup  0.29  2.71 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.85 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  0.75  1.14 Net hram.phy.capture_block (123,28) -> (122,27)
logic  0.18  1.32 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.45  1.77 Net hram.phy.slot.0.2_WRE (122,27) -> (122,26)
setup  0.27  2.04 Source hram.phy.slot.0.0$DPRAM_COMB3.WRE
0.84 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram_rwds_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.64  2.03 Net hram_rwds_$_TBUF__Y_E_LUT4_Z_D (89,30) -> (113,29)
logic  0.18  2.21 Source hram_rwds_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  3.21 Source hram_rwds$tr_io$invert_T.F
routing  0.72  3.93 Net hram_rwds$tr_io$invert_T$conn$Z (123,29) -> (126,29)
0.75 ns logic, 3.18 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  0.95  1.45 Net hram.phy.dq_in[7] (126,29) -> (124,28)
setup  0.00  1.45 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.M
0.50 ns logic, 0.95 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.21  1.71 Net hram.phy.dq_in[7] (126,29) -> (123,27)
logic  0.00  1.71 Source hram.phy.slot.0.1$RAMW_SLICE.WDO3
routing  0.07  1.78 Net hram.phy.slot.0.1$RAMW_SLICE$conn$WDO3 (123,27) -> (123,27)
setup  0.00  1.78 Source hram.phy.slot.0.1$DPRAM_COMB3.WD
0.50 ns logic, 1.28 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.07  2.46 Net pll_reset (57,9) -> (46,31)
logic  0.18  2.64 Source resets.core_sync.reset_LUT4_Z.F
routing  0.47  3.11 Net resets.core_assert (46,31) -> (47,32)
setup  0.29  3.40 Source resets.core_sync.stage_TRELLIS_FF_DI.LSR
0.86 ns logic, 2.53 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.84  2.24 Net pll_reset (57,9) -> (63,36)
logic  0.18  2.42 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.47  2.89 Net resets.hram_assert (63,36) -> (70,36)
setup  0.29  3.17 Source resets.hram_sync.stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.31 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.35  2.74 Net pll_reset (57,9) -> (76,35)
setup  0.29  3.03 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 2.35 ns routing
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
routing  0.51  0.91 Net clocks.word_toggle (14,38) -> (14,39)
setup  0.00  0.91 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.52  0.92 Net clocks.word_toggle (14,38) -> (13,38)
setup  0.00  0.92 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.68  1.08 Net host.usb_source_LUT4_Z_C[0] (76,35) -> (76,33)
logic  0.18  1.26 Source host.usb_source_LUT4_Z.F
...
routing  0.25  2.60 Net host.crossing_clear (65,32) -> (66,32)
setup  0.29  2.89 Source host.crossing.core_end_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.85 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.88  1.27 Net trace.upload_fifo.clear_LUT4_Z_B[1] (70,31) -> (74,37)
logic  0.18  1.45 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.24  1.69 Net trace.upload_clear (74,37) -> (75,36)
setup  0.29  1.98 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.11 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.52  0.91 Net clocks.early_sample (14,39) -> (13,39)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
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
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_TRELLIS_FF_Q.Q
routing  0.41  0.80 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A[0] (121,28) -> (121,29)
logic  0.18  0.98 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C.F
routing  0.12  1.10 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C_Z[3] (121,29) -> (121,29)
setup  0.00  1.10 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_3_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.52 ns routing
```
