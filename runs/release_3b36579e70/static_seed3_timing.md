# Timing, static_seed3

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 66.32 | +65.8% | met |
| clk_hram | 100 | 130.02 | +30.0% | met |
| clk_hram_90 | 100 | 289.69 | +189.7% | met |
| clk_ref | 10 | 290.02 | +2800.2% | met |
| clk_word | 80 | 229.15 | +186.4% | met |
| usb_clock | 60 | 96.13 | +60.2% | met |
| hram.phy.rwds_clock | 100 | 372.86 | +272.9% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q.Q
routing  0.88  1.27 Net hram.phy.rise_byte[5] (124,31) -> (124,29)
logic  0.00  1.27 Source hram.phy.slot.0.3$RAMW_SLICE.WDO1
routing  0.07  1.34 Net hram.phy.slot.0.3$RAMW_SLICE$conn$WDO1 (124,29) -> (124,29)
setup  0.00  1.34 Source hram.phy.slot.0.3$DPRAM_COMB1.WD
0.40 ns logic, 0.95 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_word_TRELLIS_FF_Q_5.Q
routing  1.23  1.63 Net hram.phy.staged_word[11] (120,33) -> (126,26)
setup  0.10  1.73 Source hram_dq[3]$tr_io$IOL.TXDATA1
0.50 ns logic, 1.23 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.0.DOB16
routing  1.09  5.35 Net hram_write_data[16] (93,46) -> (99,42)
logic  0.18  5.53 Source hram.mask_drive_TRELLIS_FF_Q_DI_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1_LUT4_B_Z_LUT4_D_Z_LUT4_Z_7_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  7.69 Net hram.mask_drive_TRELLIS_FF_Q_DI_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1_LUT4_B_Z_LUT4_D_Z[0] (102,35) -> (102,35)
setup  0.00  7.69 Source hram.write_word_TRELLIS_FF_Q.DI
4.98 ns logic, 2.71 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_B1_TRELLIS_FF_Q_2.Q
routing  0.61  1.00 Net host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_B1[1] (74,19) -> (74,19)
logic  0.18  1.18 Source host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_B1_LUT4_D.F
...
routing  1.18  10.30 Net host.fifo.oe_n_next (82,5) -> (89,0)
setup  0.10  10.40 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 7.57 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.65  1.05 Net resets.button_count[3] (8,5) -> (7,5)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_LUT4_Z.F
...
routing  1.03  3.45 Net resets.board_reset_TRELLIS_FF_Q_CE (10,7) -> (30,7)
setup  0.00  3.45 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.51 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.90  1.29 Net dac_lanes.gearbox_reset_LUT4_Z_D (12,33) -> (12,43)
logic  0.18  1.47 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.79  4.26 Net dac_lanes.gearbox_reset (12,43) -> (0,83)
setup  0.10  4.36 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 3.69 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.10  4.10 Source subsystem.g_channel[1].channel_unit.wave_memory.memory.0.14.DOA2
routing  1.28  5.38 Net subsystem.g_channel[1].channel_unit.wave_memory.memory.0.14_DOA9[2] (105,22) -> (92,21)
logic  0.18  5.56 Source subsystem.g_channel[1].channel_unit.wave_memory.read_data_LUT4_Z_70.F
...
routing  0.12  15.08 Net subsystem.g_channel[1].channel_unit.funnel.decoded_uncorrectable (88,25) -> (88,25)
setup  0.00  15.08 Source subsystem.g_channel[1].channel_unit.funnel.body_uncorrectable_TRELLIS_FF_Q.DI
6.62 ns logic, 8.46 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.20  4.20 Net trigger_pin[1]$TRELLIS_IO_IN (9,0) -> (52,43)
setup  0.00  4.20 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 4.20 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.20  1.20 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (9,7)
setup  0.00  1.20 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.18  1.57 Net clocks.eclk_stop (10,41) -> (0,46)
0.40 ns logic, 1.18 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.74  3.13 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,30) -> (79,37)
logic  0.18  3.31 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.42  3.73 Net trace.core_hram_clear (79,37) -> (79,38)
setup  0.29  4.02 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.16 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.62  3.01 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,30) -> (73,41)
logic  0.18  3.19 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.66  5.85 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (73,41) -> (13,42)
setup  0.29  6.13 Source clocks.slip_sync_TRELLIS_FF_Q.LSR
0.86 ns logic, 5.27 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.36  2.76 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,30) -> (74,35)
logic  0.18  2.94 Source host.crossing.handshake.crossing_clear_LUT4_Z.F
routing  0.48  3.42 Net host.crossing_clear (74,35) -> (75,36)
setup  0.29  3.71 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.85 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.38  0.78 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (124,32) -> (124,32)
logic  0.18  0.96 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.59 Source hram_cs_n$tr_io$invert_T.F
routing  0.74  2.33 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.58 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.82  1.22 Net hram.phy.output_reset_LUT4_Z_D (80,32) -> (79,37)
logic  0.18  1.40 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.41  1.81 Net trace.core_hram_clear (79,37) -> (78,37)
setup  0.29  2.10 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.24 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.25  1.64 Net hram.phy.output_reset_LUT4_Z_D (80,32) -> (97,33)
logic  0.18  1.82 Source hram.phy.output_reset_LUT4_Z.F
routing  1.61  3.44 Net hram.phy.output_reset (97,33) -> (126,29)
setup  0.10  3.54 Source hram_dq[6]$tr_io$IOL.LSR
0.68 ns logic, 2.86 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.25  1.64 Net hram.phy.output_reset_LUT4_Z_D (80,32) -> (97,33)
logic  0.18  1.82 Source hram.phy.output_reset_LUT4_Z.F
routing  1.35  3.17 Net hram.phy.output_reset (97,33) -> (121,33)
setup  0.29  3.46 Source hram.phy.staged_word_TRELLIS_FF_Q_13.LSR
0.86 ns logic, 2.60 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.00  1.40 Net hram.phy.output_reset_LUT4_Z_D (80,32) -> (79,36)
logic  0.18  1.58 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.24  1.82 Net trace.upload_clear (79,36) -> (79,36)
setup  0.29  2.10 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.24 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  0.72  1.11 Net hram.phy.capture_block (124,35) -> (124,28)
logic  0.18  1.29 Source hram.phy.slot.0.3_WRE_LUT4_Z.F
routing  0.43  1.72 Net hram.phy.slot.0.3_WRE (124,28) -> (124,30)
setup  0.27  1.99 Source hram.phy.slot.0.1$DPRAM_COMB3.WRE
0.84 ns logic, 1.14 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  1.07  1.47 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (116,35) -> (123,30)
logic  0.18  1.65 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  2.69 Source hram_dq[0]$tr_io$invert_T.F
routing  0.93  3.62 Net hram_dq[0]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 2.87 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[5]$tr_io$IOL.INDD
routing  0.99  1.49 Net hram.phy.dq_in[5] (126,26) -> (124,31)
setup  0.00  1.49 Source hram.phy.rise_byte_TRELLIS_FF_Q.M
0.50 ns logic, 0.99 ns routing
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
routing  1.41  1.80 Net pll_reset (30,7) -> (30,29)
logic  0.18  1.98 Source resets.core_sync.reset_LUT4_Z.F
routing  0.43  2.41 Net resets.core_assert (30,29) -> (30,30)
setup  0.29  2.70 Source resets.core_sync.stage_TRELLIS_FF_DI.LSR
0.86 ns logic, 1.84 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.48  3.87 Net pll_reset (30,7) -> (80,32)
logic  0.18  4.05 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.24  4.29 Net resets.hram_assert (80,32) -> (80,32)
setup  0.29  4.58 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 3.72 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.02  3.42 Net pll_reset (30,7) -> (74,30)
setup  0.29  3.70 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 3.02 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.56  1.95 Net clocks.align_pulse (13,41) -> (0,46)
0.40 ns logic, 1.56 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.38  0.78 Net clocks.word_toggle (13,38) -> (11,38)
setup  0.00  0.78 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.38 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.52  0.92 Net clocks.word_toggle (13,38) -> (12,38)
setup  0.00  0.92 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.34  0.73 Net host.usb_source_LUT4_Z_C[0] (74,30) -> (74,30)
logic  0.18  0.91 Source host.usb_source_LUT4_Z.F
...
routing  0.40  2.28 Net host.crossing_clear (74,35) -> (73,35)
setup  0.29  2.57 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.53 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.61  1.00 Net trace.upload_fifo.clear_LUT4_Z_B[1] (79,32) -> (79,36)
logic  0.18  1.18 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.44  1.62 Net trace.upload_clear (79,36) -> (79,37)
setup  0.29  1.91 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.05 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.52  0.91 Net clocks.early_sample (11,38) -> (11,39)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.late_sample (12,38) -> (12,39)
setup  0.00  0.91 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1_C_TRELLIS_FF_Q.Q
routing  0.53  0.93 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1_C[0] (123,29) -> (122,29)
logic  0.18  1.11 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1.F
routing  0.12  1.22 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z[0] (122,29) -> (122,29)
setup  0.00  1.22 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_2_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.65 ns routing
```
