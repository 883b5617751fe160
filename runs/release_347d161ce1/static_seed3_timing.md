# Timing, static_seed3

| Clock | Target (MHz) | Fmax (MHz) | Margin | Result |
|---|---:|---:|---:|---|
| clk_core | 40 | 68.31 | +70.8% | met |
| clk_hram | 100 | 127.57 | +27.6% | met |
| clk_hram_90 | 100 | 245.94 | +145.9% | met |
| clk_ref | 10 | 266.52 | +2565.2% | met |
| clk_word | 80 | 269.83 | +237.3% | met |
| usb_clock | 60 | 91.00 | +51.7% | met |
| hram.phy.rwds_clock | 100 | 365.50 | +265.5% | met |
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
| clocks.clk_check_late | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |

Hold: nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available

## Critical path report for clock 'hram.phy.rwds_clock' (posedge -> negedge):

```
clk-to-q  0.40  0.40 Source hram.phy.rise_byte_TRELLIS_FF_Q.Q
routing  0.90  1.30 Net hram.phy.rise_byte[1] (124,26) -> (121,27)
logic  0.00  1.30 Source hram.phy.slot.0.2$RAMW_SLICE.WDO1
routing  0.07  1.37 Net hram.phy.slot.0.2$RAMW_SLICE$conn$WDO1 (121,27) -> (121,27)
setup  0.00  1.37 Source hram.phy.slot.0.2$DPRAM_COMB1.WD
0.40 ns logic, 0.97 ns routing
```

## Critical path report for clock '$glbnet$clk_hram_90' (negedge -> posedge):

```
clk-to-q  0.40  0.40 Source hram.phy.staged_low_TRELLIS_FF_Q_7.Q
routing  1.54  1.93 Net hram.phy.staged_low[0] (122,33) -> (126,23)
setup  0.10  2.03 Source hram_dq[0]$tr_io$IOL.TXDATA0
0.50 ns logic, 1.54 ns routing
```

## Critical path report for clock '$glbnet$clk_hram' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source trace.record_fifo.memory.0.3.DOB4
routing  0.85  5.11 Net hram_write_data[31] (98,46) -> (100,42)
logic  0.18  5.29 Source hram.burst_data_LUT4_Z_2_C_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_7_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
...
routing  0.12  7.84 Net hram.burst_data_LUT4_Z_2_C_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z[15] (104,37) -> (104,37)
setup  0.00  7.84 Source hram.write_word_TRELLIS_FF_Q_15.DI
4.98 ns logic, 2.86 ns routing
```

## Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.pop_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.Q
routing  0.66  1.06 Net host.fifo.send_last_LUT4_B_Z_LUT4_Z_C[0] (70,21) -> (69,21)
logic  0.18  1.24 Source host.fifo.send_last_LUT4_B_Z_LUT4_Z_2_C_LUT4_Z.F
...
routing  1.04  10.89 Net host.fifo.oe_n_next (82,3) -> (89,0)
setup  0.10  10.99 Source usb_oe_n$tr_io$IOL.TXDATA0
2.84 ns logic, 8.15 ns routing
```

## Critical path report for clock '$glbnet$clk_ref$TRELLIS_IO_IN' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source resets.button_count_TRELLIS_FF_Q_1.Q
routing  0.84  1.24 Net resets.button_count[2] (6,6) -> (6,5)
logic  0.18  1.41 Source resets.board_reset_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
routing  0.93  3.75 Net resets.board_reset_TRELLIS_FF_Q_CE (6,8) -> (15,8)
setup  0.00  3.75 Source resets.board_reset_TRELLIS_FF_Q.CE
0.94 ns logic, 2.82 ns routing
```

## Critical path report for clock '$glbnet$clk_word' (posedge -> posedge):

```
clk-to-q  0.40  0.40 Source bridge.lanes_TRELLIS_FF_Q_62.Q
routing  3.21  3.61 Net lanes[113] (30,54) -> (0,83)
setup  0.10  3.71 Source dac_a_marker$tr_io$IOL.TXDATA2
0.50 ns logic, 3.21 ns routing
```

## Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[1].channel_unit.history_memory.memory.0.0.DOB0
routing  2.02  6.29 Net subsystem.g_channel[1].channel_unit.history_b_codeword[0] (62,22) -> (90,23)
logic  0.18  6.47 Source subsystem.g_channel[1].channel_unit.sequencer.history_b_decoder.data_LUT4_Z_14_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_D_C_LUT4_Z_D_LUT4_Z.F
...
routing  0.12  14.64 Net subsystem.g_channel[1].channel_unit.sequencer.decoded_b[1] (98,26) -> (98,26)
setup  0.00  14.64 Source subsystem.g_channel[1].channel_unit.sequencer.head_b_TRELLIS_FF_Q_1.DI
6.42 ns logic, 8.22 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_core':

```
routing  4.66  4.66 Net trigger_pin[1]$TRELLIS_IO_IN (9,0) -> (56,44)
setup  0.00  4.66 Source subsystem.trigger_conditioning.pin_meta_TRELLIS_FF_Q_2.M
0.00 ns logic, 4.66 ns routing
```

## Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_ref$TRELLIS_IO_IN':

```
routing  1.02  1.02 Net reset_button_n$TRELLIS_IO_IN (6,0) -> (6,5)
setup  0.00  1.02 Source resets.button_sync_TRELLIS_FF_Q.M
0.00 ns logic, 1.02 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.eclk_stop_TRELLIS_FF_Q.Q
routing  0.97  1.36 Net clocks.eclk_stop (11,45) -> (0,46)
0.40 ns logic, 0.97 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.97  3.37 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,30) -> (85,38)
logic  0.18  3.55 Source trace.control.handshake.crossing_clear_LUT4_Z.F
routing  0.71  4.25 Net trace.core_hram_clear (85,38) -> (86,41)
setup  0.29  4.54 Source trace.control.handshake.destination_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.68 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.69  3.08 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,30) -> (68,47)
logic  0.18  3.26 Source resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D.F
routing  2.47  5.73 Net resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (68,47) -> (14,47)
setup  0.29  6.02 Source clocks.slip_sync_TRELLIS_FF_Q.LSR
0.86 ns logic, 5.16 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.core_sync.stage_TRELLIS_FF_DI.Q
routing  2.08  2.48 Net resets.core_sync.stage_TRELLIS_FF_DI_Q (29,30) -> (74,30)
logic  0.18  2.66 Source host.crossing.handshake.crossing_clear_LUT4_Z.F
routing  0.25  2.91 Net host.crossing_clear (74,30) -> (75,36)
setup  0.29  3.20 Source host.crossing.handshake.source_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 2.34 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  0.36  0.76 Net hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z_D (123,32) -> (124,32)
logic  0.18  0.94 Source hram.phy.hram_cs_n_$_TBUF__Y_E_LUT4_Z.F
...
logic  0.18  1.44 Source hram_cs_n$tr_io$invert_T.F
routing  0.73  2.17 Net hram_cs_n$tr_io$invert_T$conn$Z (124,32) -> (126,32)
0.75 ns logic, 1.41 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source trace.ring.command_error_TRELLIS_FF_DI.Q
routing  1.23  1.62 Net trace.control.core_end_running_LUT4_C_Z[1] (77,43) -> (72,47)
logic  0.18  1.80 Source trace.ring.command_error_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_11.F
routing  0.12  1.92 Net trace.ring.command_error_TRELLIS_FF_DI_Q_LUT4_C_Z[22] (72,47) -> (72,47)
setup  0.00  1.92 Source registers.reg_write_LUT4_C_Z_TRELLIS_FF_Q_1.DI
0.57 ns logic, 1.35 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.21  1.60 Net hram.phy.output_reset_LUT4_Z_D (83,32) -> (101,33)
logic  0.18  1.78 Source hram.phy.output_reset_LUT4_Z.F
routing  1.64  3.43 Net hram.phy.output_reset (101,33) -> (126,23)
setup  0.10  3.53 Source hram_dq[1]$tr_io$IOL.LSR
0.68 ns logic, 2.85 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge $glbnet$clk_hram_90':

```
clk-to-q  0.40  0.40 Source hram.phy.output_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
routing  1.21  1.60 Net hram.phy.output_reset_LUT4_Z_D (83,32) -> (101,33)
logic  0.18  1.78 Source hram.phy.output_reset_LUT4_Z.F
routing  1.35  3.13 Net hram.phy.output_reset (101,33) -> (122,32)
setup  0.29  3.41 Source hram.phy.staged_word_TRELLIS_FF_Q_13.LSR
0.86 ns logic, 2.55 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_B_TRELLIS_FF_Q.Q
routing  0.94  1.34 Net trace.upload_fifo.clear_LUT4_Z_B[0] (81,37) -> (81,32)
logic  0.18  1.52 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.25  1.77 Net trace.upload_clear (81,32) -> (81,32)
setup  0.29  2.06 Source trace.upload_fifo.read_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 1.20 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.40  0.40 Source hram.phy.capture_block_TRELLIS_FF_Q.Q
routing  1.28  1.68 Net hram.phy.capture_block (109,35) -> (122,27)
logic  0.18  1.86 Source hram.phy.slot.0.0_WRE_LUT4_Z.F
routing  0.41  2.26 Net hram.phy.slot.0.0_WRE (122,27) -> (122,28)
setup  0.27  2.53 Source hram.phy.slot.0.3$DPRAM_COMB3.WRE
0.84 ns logic, 1.69 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> '<async>':

```
clk-to-q  0.40  0.40 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI.Q
routing  0.60  1.00 Net hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q (119,28) -> (123,28)
logic  0.18  1.18 Source hram.phy.staged_drive_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_D.F
...
logic  0.18  2.52 Source hram_dq[1]$tr_io$invert_T.F
routing  0.94  3.46 Net hram_dq[1]$tr_io$invert_T$conn$Z (124,23) -> (126,23)
0.75 ns logic, 2.70 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'posedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[5]$tr_io$IOL.INDD
routing  0.86  1.36 Net hram.phy.dq_in[5] (126,26) -> (122,26)
setup  0.00  1.36 Source hram.phy.rise_byte_TRELLIS_FF_Q_5.M
0.50 ns logic, 0.86 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_hram_90' -> 'negedge hram.phy.rwds_clock':

```
clk-to-q  0.50  0.50 Source hram_dq[7]$tr_io$IOL.INDD
routing  1.18  1.68 Net hram.phy.dq_in[7] (126,29) -> (122,27)
logic  0.00  1.68 Source hram.phy.slot.0.1$RAMW_SLICE.WDO3
routing  0.07  1.75 Net hram.phy.slot.0.1$RAMW_SLICE$conn$WDO3 (122,27) -> (122,27)
setup  0.00  1.75 Source hram.phy.slot.0.1$DPRAM_COMB3.WD
0.50 ns logic, 1.25 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  2.05  2.44 Net pll_reset (15,8) -> (29,30)
logic  0.18  2.62 Source resets.core_sync.reset_LUT4_Z.F
routing  0.23  2.85 Net resets.core_assert (29,30) -> (29,30)
setup  0.29  3.13 Source resets.core_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 2.27 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.95  4.34 Net pll_reset (15,8) -> (83,32)
logic  0.18  4.52 Source resets.hram_sync.reset_LUT4_Z.F
routing  0.24  4.76 Net resets.hram_assert (83,32) -> (83,32)
setup  0.29  5.05 Source resets.hram_sync.stage_TRELLIS_FF_Q_1.LSR
0.86 ns logic, 4.19 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_ref$TRELLIS_IO_IN' -> 'posedge $glbnet$usb_clock$TRELLIS_IO_IN':

```
clk-to-q  0.40  0.40 Source resets.board_reset_TRELLIS_FF_Q.Q
routing  3.45  3.85 Net pll_reset (15,8) -> (74,29)
setup  0.29  4.14 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.LSR
0.68 ns logic, 3.45 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> '<async>':

```
clk-to-q  0.40  0.40 Source clocks.align_pulse_TRELLIS_FF_Q.Q
routing  1.38  1.77 Net clocks.align_pulse (14,47) -> (0,46)
0.40 ns logic, 1.38 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_early':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.55  0.94 Net clocks.word_toggle (12,38) -> (12,37)
setup  0.00  0.94 Source clocks.early_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.55 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$clk_word' -> 'posedge clocks.clk_check_late':

```
clk-to-q  0.40  0.40 Source clocks.word_toggle_TRELLIS_FF_Q.Q
routing  0.60  0.99 Net clocks.word_toggle (12,38) -> (11,37)
setup  0.00  0.99 Source clocks.late_sample_TRELLIS_FF_Q.M
0.40 ns logic, 0.60 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source host.usb_source_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.17  0.57 Net host.usb_source_LUT4_Z_C[0] (74,29) -> (74,29)
logic  0.18  0.75 Source host.usb_source_LUT4_Z.F
...
routing  0.05  1.50 Net host.crossing_clear (74,30) -> (72,30)
setup  0.29  1.79 Source host.crossing.handshake.destination_stage_TRELLIS_FF_Q.LSR
1.04 ns logic, 0.75 ns routing
```

## Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source trace.upload_fifo.clear_LUT4_Z_C_TRELLIS_FF_Q.Q
routing  0.62  1.01 Net trace.upload_fifo.clear_LUT4_Z_B[1] (78,31) -> (81,32)
logic  0.18  1.19 Source trace.upload_fifo.clear_LUT4_Z.F
routing  0.27  1.46 Net trace.upload_clear (81,32) -> (80,32)
setup  0.29  1.75 Source trace.upload_fifo.write_stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 0.89 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_early' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.early_sample_TRELLIS_FF_Q.Q
routing  0.38  0.77 Net clocks.early_sample (12,37) -> (13,37)
setup  0.00  0.77 Source clocks.early_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.38 ns routing
```

## Critical path report for cross-domain path 'posedge clocks.clk_check_late' -> 'posedge $glbnet$clk_core':

```
clk-to-q  0.40  0.40 Source clocks.late_sample_TRELLIS_FF_Q.Q
routing  0.51  0.91 Net clocks.late_sample (11,37) -> (11,38)
setup  0.00  0.91 Source clocks.late_sync_TRELLIS_FF_Q.M
0.40 ns logic, 0.51 ns routing
```

## Critical path report for cross-domain path 'negedge hram.phy.rwds_clock' -> 'posedge $glbnet$clk_hram':

```
clk-to-q  0.40  0.40 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z_1_C_TRELLIS_FF_Q.Q
routing  0.43  0.83 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z_1_C[0] (120,28) -> (121,28)
logic  0.18  1.01 Source hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z_1.F
routing  0.12  1.12 Net hram.phy.write_count_TRELLIS_FF_Q_DI_LUT4_Z_1_A_LUT4_C_Z[0] (121,28) -> (121,28)
setup  0.00  1.12 Source hram.phy.read_count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_3_C_TRELLIS_FF_Q.DI
0.57 ns logic, 0.55 ns routing
```
