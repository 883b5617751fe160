# Timing, static_seed4

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 66.37 | +65.9% | met |
| clk_hram | 100 | 128.01 | +28.0% | met |
| clk_hram_90 | 100 | 289.18 | +189.2% | met |
| clk_ref | 10 | 267.52 | +2575.2% | met |
| clk_word | 80 | 238.38 | +198.0% | met |
| usb_clock | 60 | 97.96 | +63.3% | met |
| hram.phy.rwds_clock | 100 | 378.21 | +278.2% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q.Q
routing  0.86  1.25 Net hram.phy.rise_byte[5] (124,26) -> (123,28)
logic  0.00  1.25 Source hram.phy.slot.0.3$RAMW_SLICE.WDO1
routing  0.07  1.32 Net hram.phy.slot.0.3$RAMW_SLICE$conn$WDO1 (123,28) -> (123,28)
setup  0.00  1.32 Source hram.phy.slot.0.3$DPRAM_COMB1.WD
0.40 ns logic, 0.93 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_word_TRELLIS_FF_Q_5.Q
routing  1.23  1.63 Net hram.phy.staged_word[11] (124,31) -> (126,26)
setup  0.10  1.73 Source hram_dq[3]$tr_io$IOL.TXDATA1
0.50 ns logic, 1.23 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.1.DOB1
routing  1.02  5.28 Net hram_write_data[19] (100,46) -> (101,41)
logic  0.18  5.46 Source hram.mask_drive_TRELLIS_FF_Q_DI_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1_LUT4_B_Z_LUT4_D_Z_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  7.81 Net hram.mask_drive_TRELLIS_FF_Q_DI_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1_LUT4_B_Z_LUT4_D_Z[3] (103,38) -> (103,38)
setup  0.00  7.81 Source hram.write_word_TRELLIS_FF_Q_7.DI
4.98 ns logic, 2.83 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_B1_TRELLIS_FF_Q_2.Q
routing  0.67  1.06 Net host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_B1[1] (73,17) -> (73,18)
logic  0.18  1.24 Source host.access_write_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S0_B1_LUT4_D.F
...
routing  1.18  10.11 Net host.fifo.oe_n_next (82,4) -> (89,0)
setup  0.10  10.21 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 7.37 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_4.Q
routing  0.71  1.11 Net resets.button_count[4] (7,6) -> (7,7)
logic  0.18  1.28 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_LUT4_Z.F
...
routing  0.95  3.74 Net resets.board_reset_TRELLIS_FF_Q_CE (19,8) -> (30,8)
setup  0.00  3.74 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.80 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.07  1.47 Net dac_lanes.gearbox_reset_LUT4_Z_D (14,33) -> (14,47)
logic  0.18  1.64 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.45  4.09 Net dac_lanes.gearbox_reset (14,47) -> (0,14)
setup  0.10  4.20 Source dac_b_data[0]$tr_io$IOL.LSR
0.68 ns logic, 3.52 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.10  4.10 Source subsystem.g_channel[0].channel_unit.wave_memory.memory.0.10.DOA7
routing  1.41  5.51 Net subsystem.g_channel[0].channel_unit.wave_memory.memory.0.10_DOA9[7] (35,22) -> (29,23)
logic  0.18  5.69 Source subsystem.g_channel[0].channel_unit.wave_memory.read_data_LUT4_Z_71.F
...
routing  0.12  15.07 Net subsystem.g_channel[0].channel_unit.funnel.decoded_uncorrectable (36,26) -> (36,26)
setup  0.00  15.07 Source subsystem.g_channel[0].channel_unit.funnel.body_uncorrectable_TRELLIS_FF_Q.DI
6.62 ns logic, 8.45 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.17  4.17 Net trigger_pin[1]$TRELLIS_IO_IN (9,0) -> (54,41)
setup  0.00  4.17 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q.M
0.00 ns logic, 4.17 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.07  1.07 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (7,8)
setup  0.00  1.07 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.07 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.34  1.74 Net clocks.eclk_stop (11,41) -> (0,46)
0.40 ns logic, 1.34 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.12  2.52 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,37) -> (78,35)
logic  0.18  2.70 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.43  3.12 Net trace.core_hram_clear (78,35) -> (79,35)
setup  0.29  3.41 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.55 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.39  2.79 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (30,37) -> (71,41)
logic  0.18  2.97 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.66  5.63 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (71,41) -> (12,40)
setup  0.29  5.91 Source clocks.slip_sync_TRELLIS_FF_Q.LSR
0.86 ns logic, 5.05 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source host.supervisor.hold_TRELLIS_FF_Q.Q
routing  1.11  1.50 Net usb_clock_lost (68,25) -> (73,27)
logic  0.18  1.68 Source host.usb_source_LUT4_Z.F
...
routing  0.24  3.11 Net host.crossing_clear (74,35) -> (74,35)
setup  0.29  3.39 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 2.35 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.32  0.72 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (124,32) -> (124,32)
logic  0.18  0.90 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.46 Source hram_cs_n$tr_io$invert_T.F
routing  0.73  2.19 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.43 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.01  1.41 Net hram.phy.output_reset_LUT4_Z_D (80,31) -> (78,35)
logic  0.18  1.59 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.46  2.05 Net trace.core_hram_clear (78,35) -> (78,33)
setup  0.29  2.34 Source trace.control.core_end_running_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.48 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.82  1.21 Net hram.phy.output_reset_LUT4_Z_D (80,31) -> (90,31)
logic  0.18  1.39 Source hram.phy.output_reset_LUT4_Z.F
routing  2.17  3.56 Net hram.phy.output_reset (90,31) -> (126,26)
setup  0.10  3.66 Source hram_dq[4]$tr_io$IOL.LSR
0.68 ns logic, 2.98 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.82  1.21 Net hram.phy.output_reset_LUT4_Z_D (80,31) -> (90,31)
logic  0.18  1.39 Source hram.phy.output_reset_LUT4_Z.F
routing  1.80  3.19 Net hram.phy.output_reset (90,31) -> (124,30)
setup  0.29  3.48 Source hram.phy.staged_word_TRELLIS_FF_Q_6.LSR
0.86 ns logic, 2.62 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.94  1.34 Net trace.upload_fifo.clear_LUT4_Z_B[0] (80,38) -> (80,33)
logic  0.18  1.52 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.27  1.79 Net trace.upload_clear (80,33) -> (81,33)
setup  0.29  2.07 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.21 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.23  1.62 Net hram.phy.capture_block (115,35) -> (123,28)
logic  0.18  1.80 Source hram.phy.slot.0.3_WRE_LUT4_Z.F
routing  0.46  2.26 Net hram.phy.slot.0.3_WRE (123,28) -> (123,26)
setup  0.27  2.53 Source hram.phy.slot.0.2$DPRAM_COMB3.WRE
0.84 ns logic, 1.68 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  1.03  1.42 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (114,32) -> (124,31)
logic  0.18  1.60 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  2.78 Source hram_dq[3]$tr_io$invert_T.F
routing  0.93  3.72 Net hram_dq[3]$tr_io$invert_T$conn$Z (124,26) -> (126,26)
0.75 ns logic, 2.96 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  0.78  1.28 Net hram.phy.dq_in[7] (126,29) -> (124,29)
setup  0.00  1.28 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.M
0.50 ns logic, 0.78 ns routing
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
routing  1.57  1.96 Net pll_reset (30,8) -> (30,31)
logic  0.18  2.14 Source resets.core_sync.reset_LUT4_Z.F
routing  0.65  2.80 Net resets.core_assert (30,31) -> (30,37)
setup  0.29  3.08 Source resets.core_sync.stage_TRELLIS_FF_DI.LSR
0.86 ns logic, 2.22 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.51  3.90 Net pll_reset (30,8) -> (80,31)
logic  0.18  4.08 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.24  4.32 Net resets.hram_assert (80,31) -> (80,31)
setup  0.29  4.61 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 3.75 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.95  3.35 Net pll_reset (30,8) -> (73,27)
setup  0.29  3.63 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 2.95 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.47  1.87 Net clocks.align_pulse (14,41) -> (0,46)
0.40 ns logic, 1.47 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.54  0.93 Net clocks.word_toggle (13,36) -> (13,38)
setup  0.00  0.93 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.54 ns routing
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
routing  0.32  0.72 Net host.usb_source_LUT4_Z_C[0] (73,27) -> (73,27)
logic  0.18  0.90 Source host.usb_source_LUT4_Z.F
...
routing  0.46  2.54 Net host.crossing_clear (74,35) -> (74,33)
setup  0.29  2.83 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.79 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.56  0.96 Net trace.upload_fifo.clear_LUT4_Z_B[1] (76,33) -> (80,33)
logic  0.18  1.14 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.51  1.64 Net trace.upload_clear (80,33) -> (83,32)
setup  0.29  1.93 Source trace.upload_fifo.write_end_rst_n_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.07 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.early_sample (13,38) -> (13,39)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.37  0.76 Net clocks.late_sample (13,37) -> (12,37)
setup  0.00  0.76 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.37 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1_C_TRELLIS_FF_Q.Q
routing  0.58  0.97 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1_C[0] (122,29) -> (122,28)
logic  0.18  1.15 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1.F
routing  0.12  1.27 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_A_LUT4_C_Z[0] (122,28) -> (122,28)
setup  0.00  1.27 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_2_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.70 ns routing
```
