# Timing, static_seed2

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 66.94 | +67.3% | met |
| clk_hram | 100 | 125.68 | +25.7% | met |
| clk_hram_90 | 100 | 291.55 | +191.5% | met |
| clk_ref | 10 | 253.87 | +2438.7% | met |
| clk_word | 80 | 246.00 | +207.5% | met |
| usb_clock | 60 | 96.50 | +60.8% | met |
| hram.phy.rwds_clock | 100 | 376.51 | +276.5% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q_2.Q
routing  0.87  1.26 Net hram.phy.rise_byte[1] (123,25) -> (122,27)
logic  0.00  1.26 Source hram.phy.slot.0.2$RAMW_SLICE.WDO1
routing  0.07  1.33 Net hram.phy.slot.0.2$RAMW_SLICE$conn$WDO1 (122,27) -> (122,27)
setup  0.00  1.33 Source hram.phy.slot.0.2$DPRAM_COMB1.WD
0.40 ns logic, 0.93 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.mask_history_TRELLIS_FF_Q_1.Q
routing  1.02  1.42 Net hram.phy.mask_history[1] (106,27) -> (107,29)
logic  0.18  1.60 Source hram_rwds_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z.F
routing  0.12  1.72 Net hram_rwds_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q_DI (107,29) -> (107,29)
setup  0.00  1.72 Source hram_rwds_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.DI
0.57 ns logic, 1.14 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.read_gray_sync_TRELLIS_FF_DI_Q_CCU2C_B0_S0_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1_TRELLIS_FF_Q_1.Q
routing  0.96  1.35 Net trace.upload_fifo.read_gray_sync_TRELLIS_FF_DI_Q_CCU2C_B0_S0_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1[1] (83,38) -> (81,35)
logic  0.18  1.53 Source trace.upload_fifo.read_gray_sync_TRELLIS_FF_DI_Q_CCU2C_B0_S0_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B0_CCU2C_B0_A0_CCU2C_A0_COUT_CCU2C_CIN_B1_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z.F
...
routing  0.12  7.96 Net trace.ring.read_pointer_next_LUT4_Z_2_B_LUT4_B_Z_LUT4_C_Z_LUT4_D_Z[12] (85,33) -> (85,33)
setup  0.00  7.96 Source trace.ring.read_pointer_next_LUT4_Z_2_B_LUT4_B_Z_LUT4_C_Z_CCU2C_S0_CIN_CCU2C_COUT_A0_LUT4_C_Z_LUT4_Z_2_B_CCU2C_A1_S0_LUT4_C_Z_LUT4_D_Z_LUT4_Z_13_B_CCU2C_A0_S1_CCU2C_S1_B1_CCU2C_S1_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_TRELLIS_FF_Q.DI
2.02 ns logic, 5.94 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.access_write_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_2.Q
routing  0.48  0.88 Net host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C[0] (70,24) -> (70,24)
logic  0.18  1.06 Source host.fifo.send_last_LUT4_A_Z_LUT4_Z_C_LUT4_Z.F
...
routing  1.14  10.26 Net host.fifo.oe_n_next (83,4) -> (89,0)
setup  0.10  10.36 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 7.53 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.65  1.05 Net resets.button_count[3] (7,7) -> (6,7)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  1.07  3.94 Net resets.board_reset_TRELLIS_FF_Q_CE (18,8) -> (18,26)
setup  0.00  3.94 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 3.00 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.91  1.30 Net dac_lanes.gearbox_reset_LUT4_Z_D (15,33) -> (15,47)
logic  0.18  1.48 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.48  3.96 Net dac_lanes.gearbox_reset (15,47) -> (0,14)
setup  0.10  4.07 Source dac_b_data[0]$tr_io$IOL.LSR
0.68 ns logic, 3.39 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.10  4.10 Source subsystem.g_channel[2].channel_unit.wave_memory.memory.0.1.DOA4
routing  1.27  5.37 Net subsystem.g_channel[2].channel_unit.wave_memory.memory.0.1_DOA4[1] (15,70) -> (30,69)
logic  0.18  5.55 Source subsystem.g_channel[2].channel_unit.wave_memory.read_data_LUT4_Z_21.F
...
routing  0.12  14.94 Net subsystem.g_channel[2].channel_unit.funnel.decoded_uncorrectable (41,67) -> (41,67)
setup  0.00  14.94 Source subsystem.g_channel[2].channel_unit.funnel.body_uncorrectable_TRELLIS_FF_Q.DI
6.80 ns logic, 8.14 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.38  4.38 Net trigger_pin[3]$TRELLIS_IO_IN (11,0) -> (51,40)
setup  0.00  4.38 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 4.38 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.16  1.16 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (11,7)
setup  0.00  1.16 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.16 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.24  1.63 Net clocks.eclk_stop (10,41) -> (0,46)
0.40 ns logic, 1.24 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.33  2.72 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (34,24) -> (76,28)
logic  0.18  2.90 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.72  3.62 Net trace.core_hram_clear (76,28) -> (76,33)
setup  0.29  3.91 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.05 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.65  3.05 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (34,24) -> (72,41)
logic  0.18  3.23 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.69  5.92 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (72,41) -> (14,42)
setup  0.29  6.21 Source clocks.align_pulse_TRELLIS_FF_Q.LSR
0.86 ns logic, 5.35 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  1.87  2.26 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (34,24) -> (70,26)
logic  0.18  2.44 Source host.crossing.handshake.crossing_clear_LUT4_Z.F
routing  0.18  2.62 Net host.crossing_clear (70,26) -> (71,27)
setup  0.29  2.91 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.05 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram_reset_n_TRELLIS_FF_Q.Q
routing  1.93  2.33 Net hram_reset_n$TRELLIS_IO_OUT (100,30) -> (126,32)
0.40 ns logic, 1.93 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.57  0.97 Net hram.phy.output_reset_LUT4_Z_D (74,29) -> (76,28)
logic  0.18  1.15 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.49  1.63 Net trace.core_hram_clear (76,28) -> (76,27)
setup  0.29  1.92 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.06 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.24  1.64 Net hram.phy.output_reset_LUT4_Z_D (74,29) -> (97,29)
logic  0.18  1.82 Source hram.phy.output_reset_LUT4_Z.F
routing  1.87  3.69 Net hram.phy.output_reset (97,29) -> (126,23)
setup  0.10  3.79 Source hram_dq[0]$tr_io$IOL.LSR
0.68 ns logic, 3.12 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.24  1.64 Net hram.phy.output_reset_LUT4_Z_D (74,29) -> (97,29)
logic  0.18  1.82 Source hram.phy.output_reset_LUT4_Z.F
routing  1.58  3.39 Net hram.phy.output_reset (97,29) -> (124,27)
setup  0.29  3.68 Source hram.phy.staged_word_TRELLIS_FF_Q_8.LSR
0.86 ns logic, 2.82 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.79  1.19 Net hram.phy.output_reset_LUT4_Z_D (74,29) -> (77,30)
logic  0.18  1.37 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.43  1.80 Net trace.upload_clear (77,30) -> (77,29)
setup  0.29  2.09 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.22 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.26  1.65 Net hram.phy.capture_block (103,29) -> (123,27)
logic  0.18  1.83 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.45  2.28 Net hram.phy.slot.0.2_WRE (123,27) -> (123,26)
setup  0.27  2.55 Source hram.phy.slot.0.0$DPRAM_COMB3.WRE
0.84 ns logic, 1.71 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  0.36  0.76 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (103,27) -> (104,27)
logic  0.18  0.94 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  3.34 Source hram_dq[5]$tr_io$invert_T.F
routing  0.90  4.24 Net hram_dq[5]$tr_io$invert_T$conn$Z (124,26) -> (126,26)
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
routing  1.25  1.65 Net pll_reset (18,26) -> (35,25)
logic  0.18  1.83 Source resets.core_sync.reset_LUT4_Z.F
routing  0.70  2.53 Net resets.core_assert (35,25) -> (40,25)
setup  0.29  2.81 Source resets.core_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 1.95 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.54  2.94 Net pll_reset (18,26) -> (74,28)
logic  0.18  3.12 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.44  3.56 Net resets.hram_assert (74,28) -> (74,29)
setup  0.29  3.84 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 2.98 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.23  2.63 Net pll_reset (18,26) -> (70,26)
setup  0.29  2.91 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 2.23 ns routing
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
routing  0.52  0.92 Net clocks.word_toggle (14,38) -> (13,38)
setup  0.00  0.92 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.54  0.94 Net clocks.word_toggle (14,38) -> (14,37)
setup  0.00  0.94 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.54 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.17  0.57 Net host.usb_source_LUT4_Z_C[0] (70,26) -> (70,26)
logic  0.18  0.75 Source host.usb_source_LUT4_Z.F
...
routing  0.16  1.25 Net host.crossing_clear (70,26) -> (70,27)
setup  0.29  1.53 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 0.49 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.90  1.29 Net trace.upload_fifo.clear_LUT4_Z_B[1] (71,31) -> (77,30)
logic  0.18  1.47 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.05  1.52 Net trace.upload_clear (77,30) -> (78,30)
setup  0.29  1.81 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.95 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.37  0.76 Net clocks.early_sample (13,38) -> (12,38)
setup  0.00  0.76 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.37 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.52  0.92 Net clocks.late_sample (14,37) -> (13,37)
setup  0.00  0.92 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.52 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.60  1.00 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_C[0] (123,30) -> (121,28)
logic  0.18  1.18 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z.F
routing  0.12  1.29 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z[0] (121,28) -> (121,28)
setup  0.00  1.29 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.72 ns routing
```
