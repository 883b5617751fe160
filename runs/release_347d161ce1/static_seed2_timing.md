# Timing, static_seed2

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 66.02 | +65.0% | met |
| clk_hram | 100 | 128.07 | +28.1% | met |
| clk_hram_90 | 100 | 262.88 | +162.9% | met |
| clk_ref | 10 | 255.56 | +2455.6% | met |
| clk_word | 80 | 212.77 | +166.0% | met |
| usb_clock | 60 | 89.58 | +49.3% | met |
| hram.phy.rwds_clock | 100 | 316.06 | +216.1% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q.Q
routing  1.12  1.51 Net hram.phy.rise_byte[1] (124,23) -> (122,27)
logic  0.00  1.51 Source hram.phy.slot.0.2$RAMW_SLICE.WDO1
routing  0.07  1.58 Net hram.phy.slot.0.2$RAMW_SLICE$conn$WDO1 (122,27) -> (122,27)
setup  0.00  1.58 Source hram.phy.slot.0.2$DPRAM_COMB1.WD
0.40 ns logic, 1.19 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_word_TRELLIS_FF_Q_5.Q
routing  1.41  1.80 Net hram.phy.staged_word[13] (116,33) -> (126,26)
setup  0.10  1.90 Source hram_dq[5]$tr_io$IOL.TXDATA1
0.50 ns logic, 1.41 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.2.DOB1
routing  0.99  5.25 Net hram_write_data[19] (100,46) -> (101,41)
logic  0.18  5.43 Source hram.burst_data_LUT4_Z_2_C_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_8_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  7.81 Net hram.burst_data_LUT4_Z_2_C_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z[3] (103,36) -> (103,36)
setup  0.00  7.81 Source hram.write_word_TRELLIS_FF_Q_3.DI
4.98 ns logic, 2.83 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.pop_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.Q
routing  0.65  1.05 Net host.fifo.send_last_LUT4_B_Z_LUT4_Z_C[0] (68,23) -> (68,23)
logic  0.18  1.23 Source host.fifo.send_last_LUT4_B_Z_LUT4_Z_2_C_LUT4_Z.F
...
routing  1.18  11.06 Net host.fifo.oe_n_next (82,4) -> (89,0)
setup  0.10  11.16 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 8.33 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_2.Q
routing  0.65  1.05 Net resets.button_count[3] (7,6) -> (7,7)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  0.95  3.91 Net resets.board_reset_TRELLIS_FF_Q_CE (19,7) -> (30,7)
setup  0.00  3.91 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.98 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.23  1.62 Net dac_lanes.gearbox_reset_LUT4_Z_D (32,42) -> (14,43)
logic  0.18  1.80 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.80  4.60 Net dac_lanes.gearbox_reset (14,43) -> (0,83)
setup  0.10  4.70 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 4.03 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.10  4.10 Source subsystem.g_channel[0].channel_unit.wave_memory.memory.0.8.DOA0
routing  1.01  5.11 Net subsystem.g_channel[0].channel_unit.wave_memory.memory.0.8_DOA0[0] (31,22) -> (20,21)
logic  0.18  5.29 Source subsystem.g_channel[0].channel_unit.wave_memory.read_data_LUT4_Z_65.F
...
routing  0.12  15.15 Net subsystem.g_channel[0].channel_unit.funnel.decoded_uncorrectable (39,25) -> (39,25)
setup  0.00  15.15 Source subsystem.g_channel[0].channel_unit.funnel.body_uncorrectable_TRELLIS_FF_Q.DI
6.62 ns logic, 8.53 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.84  4.84 Net trigger_pin[3]$TRELLIS_IO_IN (11,0) -> (63,44)
setup  0.00  4.84 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 4.84 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.00  1.00 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (8,7)
setup  0.00  1.00 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.00 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.15  1.54 Net clocks.eclk_stop (11,45) -> (0,46)
0.40 ns logic, 1.15 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  3.07  3.47 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,30) -> (88,39)
logic  0.18  3.65 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.47  4.11 Net trace.core_hram_clear (88,39) -> (89,40)
setup  0.29  4.40 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.54 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.68  3.07 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,30) -> (70,45)
logic  0.18  3.25 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.68  5.93 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (70,45) -> (13,44)
setup  0.29  6.22 Source clocks.slip_sync_TRELLIS_FF_Q.LSR
0.86 ns logic, 5.36 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.51  2.90 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,30) -> (71,35)
logic  0.18  3.09 Source host.crossing.handshake.crossing_clear_LUT4_Z.F
routing  0.42  3.51 Net host.crossing_clear (71,35) -> (71,36)
setup  0.29  3.79 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.93 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.32  0.72 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (124,32) -> (124,32)
logic  0.18  0.90 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.11 Source hram_cs_n$tr_io$invert_T.F
routing  0.74  1.85 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.10 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.99  1.38 Net hram.phy.output_reset_LUT4_Z_D (85,36) -> (88,39)
logic  0.18  1.56 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.43  1.99 Net trace.core_hram_clear (88,39) -> (88,40)
setup  0.29  2.28 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.42 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.02  1.41 Net hram.phy.output_reset_LUT4_Z_D (85,36) -> (93,32)
logic  0.18  1.59 Source hram.phy.output_reset_LUT4_Z.F
routing  1.99  3.58 Net hram.phy.output_reset (93,32) -> (126,23)
setup  0.10  3.68 Source hram_dq[0]$tr_io$IOL.LSR
0.68 ns logic, 3.00 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.02  1.41 Net hram.phy.output_reset_LUT4_Z_D (85,36) -> (93,32)
logic  0.18  1.59 Source hram.phy.output_reset_LUT4_Z.F
routing  1.77  3.36 Net hram.phy.output_reset (93,32) -> (120,28)
setup  0.29  3.65 Source hram.phy.staged_low_TRELLIS_FF_Q_7.LSR
0.86 ns logic, 2.79 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.56  0.95 Net trace.upload_fifo.clear_LUT4_Z_B[0] (83,38) -> (83,36)
logic  0.18  1.13 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.48  1.61 Net trace.upload_clear (83,36) -> (84,35)
setup  0.29  1.90 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.03 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.46  1.86 Net hram.phy.capture_block (106,35) -> (124,27)
logic  0.18  2.04 Source hram.phy.slot.0.0_WRE_LUT4_Z.F
routing  0.41  2.44 Net hram.phy.slot.0.0_WRE (124,27) -> (124,28)
setup  0.27  2.71 Source hram.phy.slot.0.1$DPRAM_COMB3.WRE
0.84 ns logic, 1.87 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  1.02  1.41 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (115,35) -> (123,31)
logic  0.18  1.59 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  3.19 Source hram_dq[1]$tr_io$invert_T.F
routing  0.69  3.88 Net hram_dq[1]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 3.12 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.06  1.56 Net hram.phy.dq_in[7] (126,29) -> (124,26)
setup  0.00  1.56 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.M
0.50 ns logic, 1.06 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.13  1.63 Net hram.phy.dq_in[7] (126,29) -> (124,28)
logic  0.00  1.63 Source hram.phy.slot.0.1$RAMW_SLICE.WDO3
routing  0.07  1.70 Net hram.phy.slot.0.1$RAMW_SLICE$conn$WDO3 (124,28) -> (124,28)
setup  0.00  1.70 Source hram.phy.slot.0.1$DPRAM_COMB3.WD
0.50 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.57  1.96 Net pll_reset (30,7) -> (30,30)
logic  0.18  2.14 Source resets.core_sync.reset_LUT4_Z.F
routing  0.15  2.29 Net resets.core_assert (30,30) -> (30,30)
setup  0.29  2.58 Source resets.core_sync.stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.72 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.37  3.77 Net pll_reset (30,7) -> (84,33)
logic  0.18  3.94 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.70  4.65 Net resets.hram_assert (84,33) -> (85,36)
setup  0.29  4.94 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.LSR
0.86 ns logic, 4.07 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.81  3.20 Net pll_reset (30,7) -> (71,28)
setup  0.29  3.49 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 2.81 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.20  1.60 Net clocks.align_pulse (12,45) -> (0,46)
0.40 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.word_toggle (13,38) -> (13,39)
setup  0.00  0.91 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.57  0.97 Net clocks.word_toggle (13,38) -> (14,39)
setup  0.00  0.97 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.57 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.67  1.06 Net host.usb_source_LUT4_Z_C[0] (71,28) -> (71,29)
logic  0.18  1.24 Source host.usb_source_LUT4_Z.F
...
routing  0.42  2.68 Net host.crossing_clear (71,35) -> (74,35)
setup  0.29  2.97 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.93 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.89  1.29 Net trace.upload_fifo.clear_LUT4_Z_B[1] (79,36) -> (83,36)
logic  0.18  1.47 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.48  1.95 Net trace.upload_clear (83,36) -> (83,35)
setup  0.29  2.24 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.38 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.52  0.91 Net clocks.early_sample (13,39) -> (13,40)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.52  0.91 Net clocks.late_sample (14,39) -> (14,40)
setup  0.00  0.91 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z_2_C_TRELLIS_FF_Q.Q
routing  0.53  0.93 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z_2_C[0] (122,29) -> (121,29)
logic  0.18  1.11 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z_2.F
routing  0.12  1.23 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z[2] (121,29) -> (121,29)
setup  0.00  1.23 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.65 ns routing
```
