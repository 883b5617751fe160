# Timing, static_seed2

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 65.52 | +63.8% | met |
| clk_hram | 100 | 130.45 | +30.4% | met |
| clk_hram_90 | 100 | 283.45 | +183.4% | met |
| clk_ref | 10 | 310.95 | +3009.5% | met |
| clk_word | 80 | 270.93 | +238.7% | met |
| usb_clock | 60 | 86.56 | +44.3% | met |
| hram.phy.rwds_clock | 100 | 372.86 | +272.9% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q.Q
routing  0.88  1.27 Net hram.phy.rise_byte[5] (123,26) -> (123,29)
logic  0.00  1.27 Source hram.phy.slot.0.3$RAMW_SLICE.WDO1
routing  0.07  1.34 Net hram.phy.slot.0.3$RAMW_SLICE$conn$WDO1 (123,29) -> (123,29)
setup  0.00  1.34 Source hram.phy.slot.0.3$DPRAM_COMB1.WD
0.40 ns logic, 0.95 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_low_TRELLIS_FF_Q_6.Q
routing  1.27  1.66 Net hram.phy.staged_low[3] (121,29) -> (126,26)
setup  0.10  1.76 Source hram_dq[3]$tr_io$IOL.TXDATA0
0.50 ns logic, 1.27 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_D_1_Z_TRELLIS_FF_CE_4.Q
routing  0.87  1.26 Net hram.phy.capture_block_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_D_1_Z_TRELLIS_FF_CE_4_Q (97,30) -> (98,31)
logic  0.35  1.62 Source hram.phy.capture_block_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_B_Z_LUT4_Z_C_TRELLIS_FF_DI_Q_LUT4_Z_D_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB0.FCO
...
routing  1.04  7.49 Net trace.record_fifo.read_address[3] (90,44) -> (93,46)
setup  0.17  7.67 Source trace.record_fifo.memory.0.1.ADB7
2.26 ns logic, 5.40 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.crossing.access_write_LUT4_C_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_1.Q
routing  0.61  1.01 Net host.crossing.access_write_LUT4_C_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_1_Q[0] (66,25) -> (66,25)
logic  0.18  1.19 Source host.crossing.access_write_LUT4_C_Z_LUT4_Z_C_LUT4_Z.F
...
routing  1.18  11.45 Net host.fifo.oe_n_next (82,4) -> (89,0)
setup  0.10  11.55 Source usb_oe_n$tr_io$IOL.TXDATA0
3.02 ns logic, 8.54 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.65  1.05 Net resets.button_count[3] (8,4) -> (8,5)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_LUT4_Z.F
...
routing  0.82  3.22 Net resets.board_reset_TRELLIS_FF_Q_CE (8,7) -> (22,7)
setup  0.00  3.22 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.28 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.37  0.76 Net dac_lanes.gearbox_reset_LUT4_Z_D (12,44) -> (11,44)
logic  0.18  0.94 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.65  3.59 Net dac_lanes.gearbox_reset (11,44) -> (0,83)
setup  0.10  3.69 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 3.02 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[2].channel_unit.table_memory.memory.0.1.DOB4
routing  1.14  5.41 Net subsystem.g_channel[2].channel_unit.table_codeword[58] (51,70) -> (52,71)
logic  0.18  5.59 Source subsystem.g_channel[2].channel_unit.commit.table_entry_LUT4_Z_58_C_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_1_C_LUT4_B_Z_LUT4_D_Z_LUT4_Z_B_LUT4_Z_1.F
...
routing  0.98  15.26 Net subsystem.g_channel[2].channel_unit.commit.table_uncorrectable_LUT4_D_Z[0] (62,77) -> (69,79)
setup  0.00  15.26 Source subsystem.g_channel[2].channel_unit.commit.reason_TRELLIS_FF_Q_DI_LUT4_Z_2_B_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q.M
6.60 ns logic, 8.66 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.71  4.71 Net trigger_pin[3]$TRELLIS_IO_IN (11,0) -> (55,48)
setup  0.00  4.71 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q_2.M
0.00 ns logic, 4.71 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.05  1.05 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (8,6)
setup  0.00  1.05 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.05 ns routing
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
routing  2.08  2.48 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,29) -> (76,29)
logic  0.18  2.66 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.63  3.29 Net trace.core_hram_clear (76,29) -> (76,32)
setup  0.29  3.58 Source trace.control.hram_end_rst_n_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.72 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.19  2.59 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,29) -> (68,41)
logic  0.18  2.77 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.50  5.27 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (68,41) -> (14,41)
setup  0.29  5.55 Source clocks.slip_sync_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 4.69 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.10  2.49 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,29) -> (72,28)
logic  0.18  2.67 Source host.crossing.crossing_clear_LUT4_Z.F
routing  0.27  2.94 Net host.crossing_clear (72,28) -> (72,28)
setup  0.29  3.23 Source host.crossing.usb_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.37 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram_reset_n_TRELLIS_FF_Q.Q
routing  1.65  2.05 Net hram_reset_n$TRELLIS_IO_OUT (108,36) -> (126,32)
0.40 ns logic, 1.65 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.53  0.92 Net hram.phy.output_reset_LUT4_Z_D (75,29) -> (76,29)
logic  0.18  1.10 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.26  1.36 Net trace.core_hram_clear (76,29) -> (76,29)
setup  0.29  1.65 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.78 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.27  1.66 Net hram.phy.output_reset_LUT4_Z_D (75,29) -> (99,29)
logic  0.18  1.85 Source hram.phy.output_reset_LUT4_Z.F
routing  1.72  3.56 Net hram.phy.output_reset (99,29) -> (126,26)
setup  0.10  3.66 Source hram_dq[2]$tr_io$IOL.LSR
0.68 ns logic, 2.99 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.27  1.66 Net hram.phy.output_reset_LUT4_Z_D (75,29) -> (99,29)
logic  0.18  1.85 Source hram.phy.output_reset_LUT4_Z.F
routing  1.38  3.22 Net hram.phy.output_reset (99,29) -> (121,28)
setup  0.29  3.51 Source hram.phy.staged_word_TRELLIS_FF_Q_9.LSR
0.86 ns logic, 2.65 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.94  1.33 Net trace.upload_fifo.clear_LUT4_Z_B[0] (78,33) -> (77,29)
logic  0.18  1.51 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.48  2.00 Net trace.upload_clear (77,29) -> (77,28)
setup  0.29  2.28 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.42 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.26  1.65 Net hram.phy.capture_block (114,36) -> (124,29)
logic  0.18  1.83 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.46  2.29 Net hram.phy.slot.0.2_WRE (124,29) -> (124,27)
setup  0.27  2.56 Source hram.phy.slot.0.0$DPRAM_COMB3.WRE
0.84 ns logic, 1.72 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  0.38  0.78 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (102,29) -> (102,29)
logic  0.18  0.96 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  3.18 Source hram_dq[0]$tr_io$invert_T.F
routing  0.94  4.12 Net hram_dq[0]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 3.37 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[5]$tr_io$IOL.INDD
routing  0.95  1.46 Net hram.phy.dq_in[5] (126,26) -> (123,26)
setup  0.00  1.46 Source hram.phy.rise_byte_TRELLIS_FF_Q.M
0.50 ns logic, 0.95 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[1]$tr_io$IOL.INDD
routing  0.93  1.42 Net hram.phy.dq_in[1] (126,23) -> (124,27)
logic  0.00  1.42 Source hram.phy.slot.0.0$RAMW_SLICE.WDO1
routing  0.07  1.49 Net hram.phy.slot.0.0$RAMW_SLICE$conn$WDO1 (124,27) -> (124,27)
setup  0.00  1.49 Source hram.phy.slot.0.0$DPRAM_COMB1.WD
0.50 ns logic, 0.99 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.62  2.02 Net pll_reset (22,7) -> (31,27)
logic  0.18  2.20 Source resets.core_sync.reset_LUT4_Z.F
routing  0.44  2.64 Net resets.core_assert (31,27) -> (31,29)
setup  0.29  2.93 Source resets.core_sync.stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.07 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.52  3.92 Net pll_reset (22,7) -> (75,29)
logic  0.18  4.10 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.24  4.34 Net resets.hram_assert (75,29) -> (75,29)
setup  0.29  4.62 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 3.76 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.17  3.56 Net pll_reset (22,7) -> (72,27)
setup  0.29  3.85 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 3.17 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.45  1.84 Net clocks.align_pulse (12,41) -> (0,46)
0.40 ns logic, 1.45 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.53  0.93 Net clocks.word_toggle (13,36) -> (13,38)
setup  0.00  0.93 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.53 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.53  0.92 Net clocks.word_toggle (13,36) -> (13,37)
setup  0.00  0.92 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.53 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.67  1.06 Net host.usb_source_LUT4_Z_C[0] (72,27) -> (72,28)
logic  0.18  1.24 Source host.usb_source_LUT4_Z.F
...
routing  0.43  1.88 Net host.crossing_clear (72,28) -> (73,28)
setup  0.29  2.17 Source host.crossing.core_end_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.13 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.39  0.79 Net trace.upload_fifo.clear_LUT4_Z_B[1] (77,31) -> (77,29)
logic  0.18  0.97 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.25  1.22 Net trace.upload_clear (77,29) -> (78,29)
setup  0.29  1.50 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.64 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.46  0.85 Net clocks.early_sample (13,38) -> (14,38)
setup  0.00  0.85 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.46 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.38  0.77 Net clocks.late_sample (13,37) -> (14,37)
setup  0.00  0.77 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.38 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_TRELLIS_FF_Q.Q
routing  0.58  0.97 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A[0] (123,28) -> (123,31)
logic  0.18  1.15 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C.F
routing  0.12  1.27 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_2_A_LUT4_C_Z[3] (123,31) -> (123,31)
setup  0.00  1.27 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_3_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.69 ns routing
```
