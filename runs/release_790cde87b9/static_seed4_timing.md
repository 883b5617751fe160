# Timing, static_seed4

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 65.07 | +62.7% | met |
| clk_hram | 100 | 129.58 | +29.6% | met |
| clk_hram_90 | 100 | 299.22 | +199.2% | met |
| clk_ref | 10 | 260.48 | +2504.8% | met |
| clk_word | 80 | 223.31 | +179.1% | met |
| usb_clock | 60 | 100.27 | +67.1% | met |
| hram.phy.rwds_clock | 100 | 381.39 | +281.4% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q_5.Q
routing  0.85  1.24 Net hram.phy.rise_byte[5] (123,26) -> (122,27)
logic  0.00  1.24 Source hram.phy.slot.0.3$RAMW_SLICE.WDO1
routing  0.07  1.31 Net hram.phy.slot.0.3$RAMW_SLICE$conn$WDO1 (122,27) -> (122,27)
setup  0.00  1.31 Source hram.phy.slot.0.3$DPRAM_COMB1.WD
0.40 ns logic, 0.92 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_low_TRELLIS_FF_Q_4.Q
routing  1.18  1.57 Net hram.phy.staged_low[3] (120,28) -> (126,26)
setup  0.10  1.67 Source hram_dq[3]$tr_io$IOL.TXDATA0
0.50 ns logic, 1.18 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.2.DOB8
routing  0.61  4.88 Net hram_write_data[26] (93,46) -> (96,45)
logic  0.18  5.05 Source hram.burst_data_LUT4_Z_4_D_LUT4_D.F
...
routing  0.12  7.72 Net hram.burst_data_LUT4_Z_4_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[10] (98,33) -> (98,33)
setup  0.00  7.72 Source hram.write_word_TRELLIS_FF_Q_12.DI
4.98 ns logic, 2.73 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source host.fifo.send_last_LUT4_A_Z_LUT4_Z_C_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q_1.Q
routing  0.69  1.09 Net host.fifo.send_last_LUT4_A_Z_LUT4_Z_C_LUT4_D_Z_LUT4_Z_D[0] (70,21) -> (70,20)
logic  0.18  1.26 Source host.fifo.send_last_LUT4_A_Z_LUT4_Z_C_LUT4_D_Z_LUT4_Z.F
...
routing  1.18  9.87 Net host.fifo.oe_n_next (82,5) -> (89,0)
setup  0.10  9.97 Source usb_oe_n$tr_io$IOL.TXDATA0
2.65 ns logic, 7.32 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_3.Q
routing  0.65  1.05 Net resets.button_count[3] (8,5) -> (8,6)
logic  0.18  1.23 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  1.24  3.84 Net resets.board_reset_TRELLIS_FF_Q_CE (13,7) -> (38,7)
setup  0.00  3.84 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.90 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source dac_lanes.gearbox_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.92  1.31 Net dac_lanes.gearbox_reset_LUT4_Z_D (11,32) -> (11,39)
logic  0.18  1.49 Source dac_lanes.gearbox_reset_LUT4_Z.F
routing  2.88  4.38 Net dac_lanes.gearbox_reset (11,39) -> (0,83)
setup  0.10  4.48 Source dac_a_marker$tr_io$IOL.LSR
0.68 ns logic, 3.80 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.10  4.10 Source subsystem.g_channel[2].channel_unit.wave_memory.memory.0.4.DOA2
routing  1.71  5.81 Net subsystem.g_channel[2].channel_unit.wave_memory.memory.0.4_DOA2[1] (22,70) -> (39,69)
logic  0.18  5.99 Source subsystem.g_channel[2].channel_unit.wave_memory.read_data_LUT4_Z_36.F
...
routing  0.12  15.37 Net subsystem.g_channel[2].channel_unit.funnel.decoded_uncorrectable (41,67) -> (41,67)
setup  0.00  15.37 Source subsystem.g_channel[2].channel_unit.funnel.body_uncorrectable_TRELLIS_FF_Q.DI
6.80 ns logic, 8.57 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.62  4.62 Net trigger_pin[2]$TRELLIS_IO_IN (11,0) -> (53,47)
setup  0.00  4.62 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q_1.M
0.00 ns logic, 4.62 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.01  1.01 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (8,4)
setup  0.00  1.01 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.01 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  1.53  1.92 Net clocks.eclk_stop (11,40) -> (0,46)
0.40 ns logic, 1.53 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  1.90  2.29 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (38,26) -> (73,28)
logic  0.18  2.47 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.51  2.98 Net trace.core_hram_clear (73,28) -> (78,28)
setup  0.29  3.27 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.41 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.00  2.39 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (38,26) -> (68,40)
logic  0.18  2.57 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.32  4.89 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (68,40) -> (14,40)
setup  0.29  5.17 Source clocks.slip_sync_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 4.31 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source host.supervisor.hold_TRELLIS_FF_Q.Q
routing  0.99  1.38 Net usb_clock_lost (63,25) -> (68,26)
logic  0.18  1.56 Source host.usb_source_LUT4_Z.F
...
routing  0.25  2.72 Net host.crossing_clear (67,25) -> (67,25)
setup  0.29  3.01 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.97 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.67  1.06 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (124,31) -> (124,32)
logic  0.18  1.24 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.73 Source hram_cs_n$tr_io$invert_T.F
routing  0.74  2.47 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.72 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.79  1.19 Net hram.phy.output_reset_LUT4_Z_D (70,27) -> (73,28)
logic  0.18  1.37 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.26  1.62 Net trace.core_hram_clear (73,28) -> (73,28)
setup  0.29  1.91 Source trace.pointer.core_end_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.05 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.46  1.86 Net hram.phy.output_reset_LUT4_Z_D (70,27) -> (92,28)
logic  0.18  2.04 Source hram.phy.output_reset_LUT4_Z.F
routing  1.87  3.90 Net hram.phy.output_reset (92,28) -> (126,23)
setup  0.10  4.00 Source hram_dq[0]$tr_io$IOL.LSR
0.68 ns logic, 3.33 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.46  1.86 Net hram.phy.output_reset_LUT4_Z_D (70,27) -> (92,28)
logic  0.18  2.04 Source hram.phy.output_reset_LUT4_Z.F
routing  1.59  3.63 Net hram.phy.output_reset (92,28) -> (122,28)
setup  0.29  3.91 Source hram.phy.staged_word_TRELLIS_FF_Q_4.LSR
0.86 ns logic, 3.05 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.86  1.25 Net hram.phy.output_reset_LUT4_Z_D (70,27) -> (71,29)
logic  0.18  1.43 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.43  1.87 Net trace.upload_clear (71,29) -> (71,30)
setup  0.29  2.15 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.29 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.24  1.64 Net hram.phy.capture_block (99,27) -> (122,27)
logic  0.18  1.82 Source hram.phy.slot.0.2_WRE_LUT4_Z.F
routing  0.49  2.30 Net hram.phy.slot.0.2_WRE (122,27) -> (121,26)
setup  0.27  2.57 Source hram.phy.slot.0.2$DPRAM_COMB3.WRE
0.84 ns logic, 1.73 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram_rwds_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.24  1.64 Net hram_rwds_$_TBUF__Y_E_LUT4_Z_D (102,28) -> (120,28)
logic  0.18  1.82 Source hram_rwds_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  2.74 Source hram_rwds$tr_io$invert_T.F
routing  1.00  3.74 Net hram_rwds$tr_io$invert_T$conn$Z (122,28) -> (126,29)
0.75 ns logic, 2.99 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.08  1.58 Net hram.phy.dq_in[7] (126,29) -> (123,26)
setup  0.00  1.58 Source hram.phy.rise_byte_TRELLIS_FF_Q_7.M
0.50 ns logic, 1.08 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.18  1.68 Net hram.phy.dq_in[7] (126,29) -> (122,28)
logic  0.00  1.68 Source hram.phy.slot.0.1$RAMW_SLICE.WDO3
routing  0.07  1.75 Net hram.phy.slot.0.1$RAMW_SLICE$conn$WDO3 (122,28) -> (122,28)
setup  0.00  1.75 Source hram.phy.slot.0.1$DPRAM_COMB3.WD
0.50 ns logic, 1.25 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  1.15  1.54 Net pll_reset (38,7) -> (38,26)
logic  0.18  1.73 Source resets.core_sync.reset_LUT4_Z.F
routing  0.22  1.95 Net resets.core_assert (38,26) -> (38,26)
setup  0.29  2.24 Source resets.core_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 1.37 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.45  2.85 Net pll_reset (38,7) -> (70,27)
logic  0.18  3.03 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.24  3.27 Net resets.hram_assert (70,27) -> (70,27)
setup  0.29  3.56 Source resets.hram_sync.stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.69 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.56  2.95 Net pll_reset (38,7) -> (71,24)
setup  0.29  3.24 Source resets.usb_sync.stage_TRELLIS_FF_Q.LSR
0.68 ns logic, 2.56 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.50  1.90 Net clocks.align_pulse (14,40) -> (0,46)
0.40 ns logic, 1.50 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.56  0.96 Net clocks.word_toggle (14,38) -> (13,39)
setup  0.00  0.96 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.56 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.37  0.76 Net clocks.word_toggle (14,38) -> (13,38)
setup  0.00  0.76 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.37 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.32  0.72 Net host.usb_source_LUT4_Z_C[0] (68,26) -> (68,26)
logic  0.18  0.90 Source host.usb_source_LUT4_Z.F
...
routing  0.59  2.39 Net host.crossing_clear (67,25) -> (68,27)
setup  0.29  2.68 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 1.64 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.56  0.95 Net trace.upload_fifo.clear_LUT4_Z_B[1] (71,28) -> (71,29)
logic  0.18  1.13 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.24  1.37 Net trace.upload_clear (71,29) -> (71,29)
setup  0.29  1.66 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.80 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.early_sample (13,39) -> (12,39)
setup  0.00  0.91 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.39  0.79 Net clocks.late_sample (13,38) -> (12,38)
setup  0.00  0.79 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.39 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C_TRELLIS_FF_Q.Q
routing  0.74  1.13 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2_C[0] (121,25) -> (121,28)
logic  0.18  1.31 Source hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z_LUT4_Z_2.F
routing  0.12  1.43 Net hram.phy.write_count_TRELLIS_FF_Q_1_DI_LUT4_Z_2_A_LUT4_C_Z[1] (121,28) -> (121,28)
setup  0.00  1.43 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.86 ns routing
```
