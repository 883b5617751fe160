# Sequencer growth of the later netlist drop

The requirements let the sequencers grow by at most a tenth when each channel gets a second trigger condition and its table grows from 256 to 280 entries. The base is the sequencer unit of release 1.0 in `make utilization` (`runs/release_ed588b7879/utilization.md`): 9,522 LUTs for the four sequencers with their COMMIT engines and table decoders, so the limit is 10,474 LUTs, and the four tables stay at 8 block RAMs.

## Result

The figures come from `make utilization` with Yosys 0.69, in the release run of `ba18837` (`runs/release_ba18837717/utilization.md`) for the change, and in a clone of that commit with the COMMIT engine of release 1.0 (`rtl/core/awg_channel_commit.sv` of `ed588b7`, which is sized by the table depth) put back, to show the first build of the change before the engine was reworked.

| Instance, four channels | Release 1.0 LUT | FF | First build LUT | FF | Release 1.1 LUT | FF |
|---|---:|---:|---:|---:|---:|---:|
| `sequencer` | 4,384 | 4,084 | 4,383 | 4,140 | 4,383 | 4,140 |
| `commit` | 3,742 | 1,416 | 4,092 | 1,512 | 2,777 | 1,512 |
| `table_decoder` | 820 | 0 | 820 | 0 | 820 | 0 |
| `table_memory` | 8 | 0 | 8 | 0 | 8 | 0 |
| `channel_unit`, own logic | 568 | 8 | 568 | 8 | 568 | 8 |
| Sequencer x4 | 9,522 | 5,508 | 9,871 | 5,660 | 8,556 | 5,660 |
| Against release 1.0 | | | +3.7 % | +2.8 % | -10.1 % | +2.8 % |

The tables take 8 DP16KD in all three builds.

## Where it grew

The second condition costs the sequencer module no LUTs and 56 flip-flops. The jump and branch hits of the two conditions are merged before the select, the condition of a counted branch is one flop beside the pending-branch flag, and the record's condition travels with the word control to the funnel. The first build grew by 349 LUTs, all in COMMIT, because its map of referable entries was written by index and cleared bit by bit, and both decodes grow with the 280 entries.

The release fills that map as a shift register in scan order, since the scan reads the entries in index order anyway, and no longer clears it at the start, because the scan rewrites every bit before the checks read it. The per-bit write decode and clear go, and COMMIT falls to 694 or 695 LUTs per channel against 933 to 938 in release 1.0. The checks and the COMMIT cycle counts are unchanged, and the channel unit bench and the COMMIT cases of the testbench run on it. Nothing was moved out of the unit, and no other unit was changed to meet the figure. The 96 more COMMIT flip-flops are the map's 24 more entries in each channel.

The trigger conditioning unit, which holds the second condition's source select and holdoff compare, grew from 720 to 947 LUTs against its estimate of 1,200, and the register file (`awg_registers`) from 2,851 to 2,906.

## Not checked

The figures come from the synthesis with the hierarchy kept, whose totals lie about 2.5 % above the flattened synthesis, and nothing of the first build was placed.
