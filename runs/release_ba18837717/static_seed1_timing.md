# Timing, static_seed1

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 67.87 | +69.7% | met |
| clk_hram | 100 | 127.02 | +27.0% | met |
| clk_hram_90 | 100 | 245.94 | +145.9% | met |
| clk_ref | 10 | 259.13 | +2491.3% | met |
| clk_word | 80 | 236.91 | +196.1% | met |
| usb_clock | 60 | 86.64 | +44.4% | met |
| hram.phy.rwds_clock | 100 | 377.93 | +277.9% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q_3.Q
routing  0.86  1.25 Net hram.phy.rise_byte[3] (124,28) -> (122,27)
logic  0.00  1.25 Source hram.phy.slot.0.2$RAMW_SLICE.WDO3
routing  0.07  1.32 Net hram.phy.slot.0.2$RAMW_SLICE$conn$WDO3 (122,27) -> (122,27)
setup  0.00  1.32 Source hram.phy.slot.0.2$DPRAM_COMB3.WD
0.40 ns logic, 0.93 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_low_TRELLIS_FF_Q_4.Q
routing  1.54  1.93 Net hram.phy.staged_low[2] (120,35) -> (126,26)
setup  0.10  2.03 Source hram_dq[2]$tr_io$IOL.TXDATA0
0.50 ns logic, 1.54 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.1.DOB1
routing  1.10  5.36 Net hram_write_data[19] (102,46) -> (104,43)
logic  0.18  5.54 Source hram.burst_data_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_10_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  7.87 Net hram.burst_data_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[3] (105,38) -> (105,38)
setup  0.00  7.87 Source hram.write_word_TRELLIS_FF_Q_4.DI
4.98 ns logic, 2.89 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_5_C_CCU2C_S1_B1_TRELLIS_FF_Q_3.Q
routing  0.88  1.27 Net host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_5_C_CCU2C_S1_B1[2] (68,21) -> (70,23)
logic  0.18  1.45 Source host.fifo.send_data_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_B_CCU2C_S1_S0_LUT4_B_Z_LUT4_D_Z_LUT4_Z_A_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_2_C_CCU2C_S0_B0_LUT4_D_Z_LUT4_Z_1.F
...
routing  0.86  11.44 Net host.fifo.oe_n_next (85,3) -> (89,0)
setup  0.10  11.54 Source usb_oe_n$tr_io$IOL.TXDATA0
3.02 ns logic, 8.53 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.65  1.05 Net resets.button_count[3] (8,5) -> (7,5)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  0.81  3.86 Net resets.board_reset_TRELLIS_FF_Q_CE (16,6) -> (29,6)
setup  0.00  3.86 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.92 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.06  1.46 Net dac_lanes.gearbox_reset_LUT4_Z_D (15,33) -> (15,47)
logic  0.18  1.64 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.48  4.12 Net dac_lanes.gearbox_reset (15,47) -> (0,14)
setup  0.10  4.22 Source dac_b_data[0]$tr_io$IOL.LSR
0.68 ns logic, 3.55 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.10  4.10 Source subsystem.g_channel[1].channel_unit.wave_memory.memory.0.8.DOA5
routing  1.29  5.39 Net subsystem.g_channel[1].channel_unit.wave_memory.memory.0.8_DOA5[1] (91,22) -> (76,21)
logic  0.18  5.57 Source subsystem.g_channel[1].channel_unit.wave_memory.read_data_LUT4_Z_23.F
...
routing  0.12  14.73 Net subsystem.g_channel[1].channel_unit.funnel.decoded_uncorrectable (87,25) -> (87,25)
setup  0.00  14.73 Source subsystem.g_channel[1].channel_unit.funnel.body_uncorrectable_TRELLIS_FF_Q.DI
6.62 ns logic, 8.12 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.47  4.47 Net trigger_pin[3]$TRELLIS_IO_IN (11,0) -> (51,42)
setup  0.00  4.47 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 4.47 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.06  1.06 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (7,6)
setup  0.00  1.06 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.06 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.24  1.63 Net clocks.eclk_stop (11,43) -> (0,46)
0.40 ns logic, 1.24 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.14  2.53 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,33) -> (76,35)
logic  0.18  2.71 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.25  2.97 Net trace.core_hram_clear (76,35) -> (77,35)
setup  0.29  3.25 Source trace.control.hram_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.39 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.37  2.76 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,33) -> (74,41)
logic  0.18  2.94 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.50  5.44 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (74,41) -> (14,41)
setup  0.29  5.73 Source clocks.align_pulse_TRELLIS_FF_Q.LSR
0.86 ns logic, 4.87 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  1.83  2.23 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (31,33) -> (69,33)
logic  0.18  2.41 Source host.crossing.crossing_clear_LUT4_Z.F
routing  0.65  3.06 Net host.crossing_clear (69,33) -> (68,36)
setup  0.29  3.35 Source host.crossing.usb_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.48 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.50  0.90 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (122,33) -> (123,32)
logic  0.18  1.08 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.58 Source hram_cs_n$tr_io$invert_T.F
routing  0.58  2.15 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.40 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.75  1.15 Net hram.phy.output_reset_LUT4_Z_D (74,33) -> (76,35)
logic  0.18  1.33 Source trace.control.crossing_clear_LUT4_Z.F
routing  0.24  1.57 Net trace.core_hram_clear (76,35) -> (76,35)
setup  0.29  1.85 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.99 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.25  1.64 Net hram.phy.output_reset_LUT4_Z_D (74,33) -> (94,35)
logic  0.18  1.82 Source hram.phy.output_reset_LUT4_Z.F
routing  2.10  3.93 Net hram.phy.output_reset (94,35) -> (126,23)
setup  0.10  4.03 Source hram_dq[0]$tr_io$IOL.LSR
0.68 ns logic, 3.35 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.25  1.64 Net hram.phy.output_reset_LUT4_Z_D (74,33) -> (94,35)
logic  0.18  1.82 Source hram.phy.output_reset_LUT4_Z.F
routing  1.61  3.43 Net hram.phy.output_reset (94,35) -> (118,30)
setup  0.29  3.71 Source hram.phy.staged_low_TRELLIS_FF_Q_6.LSR
0.86 ns logic, 2.85 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.85  1.25 Net hram.phy.output_reset_LUT4_Z_D (74,33) -> (70,33)
logic  0.18  1.43 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.43  1.86 Net trace.upload_clear (70,33) -> (70,35)
setup  0.29  2.15 Source trace.upload_fifo.read_end_rst_n_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.28 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  0.85  1.24 Net hram.phy.capture_block (122,35) -> (123,28)
logic  0.18  1.42 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.49  1.91 Net hram.phy.slot.0.2_WRE (123,28) -> (122,27)
setup  0.27  2.18 Source hram.phy.slot.0.2$DPRAM_COMB3.WRE
0.84 ns logic, 1.34 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  0.61  1.00 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (117,35) -> (123,33)
logic  0.18  1.18 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  2.30 Source hram_dq[4]$tr_io$invert_T.F
routing  1.16  3.45 Net hram_dq[4]$tr_io$invert_T$conn$Z (124,26) -> (126,26)
0.75 ns logic, 2.70 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  0.87  1.37 Net hram.phy.dq_in[7] (126,29) -> (123,29)
setup  0.00  1.37 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.M
0.50 ns logic, 0.87 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[3]$tr_io$IOL.INDD
routing  1.13  1.63 Net hram.phy.dq_in[3] (126,26) -> (123,27)
logic  0.00  1.63 Source hram.phy.slot.0.0$RAMW_SLICE.WDO3
routing  0.07  1.70 Net hram.phy.slot.0.0$RAMW_SLICE$conn$WDO3 (123,27) -> (123,27)
setup  0.00  1.70 Source hram.phy.slot.0.0$DPRAM_COMB3.WD
0.50 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.40  1.80 Net pll_reset (29,6) -> (29,31)
logic  0.18  1.98 Source resets.core_sync.reset_LUT4_Z.F
routing  0.34  2.32 Net resets.core_assert (29,31) -> (31,33)
setup  0.29  2.61 Source resets.core_sync.stage_TRELLIS_FF_DI.LSR
0.86 ns logic, 1.75 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.16  3.56 Net pll_reset (29,6) -> (74,31)
logic  0.18  3.74 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.45  4.19 Net resets.hram_assert (74,31) -> (74,32)
setup  0.29  4.47 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 3.61 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.04  3.44 Net pll_reset (29,6) -> (69,29)
setup  0.29  3.72 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 3.04 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.36  1.75 Net clocks.align_pulse (14,41) -> (0,46)
0.40 ns logic, 1.36 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.57  0.97 Net clocks.word_toggle (10,36) -> (11,37)
setup  0.00  0.97 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.57 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.word_toggle (10,36) -> (10,37)
setup  0.00  0.91 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.38  0.78 Net host.usb_source_LUT4_Z_C[0] (69,29) -> (69,29)
logic  0.18  0.96 Source host.usb_source_LUT4_Z.F
...
routing  0.45  2.22 Net host.crossing_clear (69,33) -> (73,33)
setup  0.29  2.51 Source host.crossing.core_end_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.47 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.67  1.06 Net trace.upload_fifo.clear_LUT4_Z_B[1] (70,31) -> (70,33)
logic  0.18  1.24 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.63  1.88 Net trace.upload_clear (70,33) -> (72,35)
setup  0.29  2.16 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.30 ns routing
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
routing  0.52  0.91 Net clocks.late_sample (10,37) -> (10,38)
setup  0.00  0.91 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C_TRELLIS_FF_Q.Q
routing  0.72  1.12 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C[0] (121,27) -> (124,27)
logic  0.18  1.30 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2.F
routing  0.12  1.42 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z[2] (124,27) -> (124,27)
setup  0.00  1.42 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_2_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.84 ns routing
```
