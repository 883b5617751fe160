"""Harness builds with a fault planted in a copy of the RTL"""

import fcntl
import os
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))
import mutants  # noqa: E402
BUILD = pathlib.Path(os.environ.get("COSIM_BUILD", ROOT / "build" / "cosim")).resolve()

# Name: file, text to replace, replacement
PLANTS = {
    # Shift the head lanes by one at a natural boundary of splice offset 2 after a pass of length residue 1
    "offset_2_residue_1": ("rtl/core/awg_channel_funnel.sv",
                           "head_lane = 2'(lane) - control.tail_lanes[1:0];",
                           "head_lane = 2'(lane) - control.tail_lanes[1:0]"
                           " + 2'(control.tail_lanes == 3'd2 && control.offset == 2'd1);"),
    # Keep lane 0 of the current target's head buffer from its previous contents when it is refilled
    "stale_target_head": ("rtl/core/awg_channel_sequencer.sv",
                          "if (head_write[SlotCurrentTargetHead]) current_target_head <= head_data[SlotCurrentTargetHead];",
                          "if (head_write[SlotCurrentTargetHead]) current_target_head <= "
                          "{head_data[SlotCurrentTargetHead].data[63:16], current_target_head.data[15:0], "
                          "head_data[SlotCurrentTargetHead].uncorrectable, head_data[SlotCurrentTargetHead].corrected};"),
    # Send the channel idle at the end of its sequence without an end record
    "no_end_record": ("rtl/core/awg_channel_funnel.sv",
                      "event_valid <= control.boundary;",
                      "event_valid <= control.boundary && control.code != EventEnd;"),
    # Take PLL A as unlocked while trigger pin 3 is high, so that the simulation can reset the core domain alone
    "core_reset_on_pin_3": ("rtl/fpga/awg_top.sv",
                            ".pll_a_lock,\n    .pll_b_lock,\n    .clk_core,",
                            ".pll_a_lock(pll_a_lock && !trigger_pin[3]),\n    .pll_b_lock,\n    .clk_core,"),
    # Take PLL B as unlocked while trigger pin 2 is high, so that the simulation can reset the clk_hram domain alone
    "hram_reset_on_pin_2": ("rtl/fpga/awg_top.sv",
                            ".pll_a_lock,\n    .pll_b_lock,\n    .clk_core,",
                            ".pll_a_lock,\n    .pll_b_lock(pll_b_lock && !trigger_pin[2]),\n    .clk_core,"),
    # End the hold of an accepted retrain at once, whatever the record FIFO holds
    "retrain_not_held": ("rtl/fpga/trace_ring.sv",
                         "localparam logic [11:0] RetrainLevel = 12'd720;",
                         "localparam logic [11:0] RetrainLevel = 12'd4095;"),
    # Stick check bit 6 (codeword bit 70) of the waveform memory at 0 in words 2048 to 4095, one data line
    # of a block RAM of the upper half
    "wave_check_bit_70_stuck_low": (
        "rtl/core/awg_channel.sv",
        "    .address(wave_address),\n    .write_data(write_codeword ^ memory_flip),",
        "    .address(wave_address),\n"
        "    .write_data((write_codeword ^ memory_flip) & ~{1'b0, wave_address[11], 70'd0}),"),
    # Stick waveform address line 10 at 0, so that words 1024 to 2047 and 3072 to 4095 alias the words
    # 1024 below them
    "wave_address_line_10_stuck_low": ("rtl/core/awg_channel.sv",
                                       "    .address(wave_address),\n",
                                       "    .address(wave_address & ~12'd1024),\n"),
    # Stick codeword bit 8 (start_word bit 3) of every sequence table entry at 1
    "table_start_word_bit_3_stuck_high": (
        "rtl/core/awg_channel.sv",
        "    .address(table_address),\n    .write_data(write_codeword ^ memory_flip),",
        "    .address(table_address),\n"
        "    .write_data((write_codeword ^ memory_flip) | 72'd256),"),
    # Stick codeword bit 20 (sample 1, bit 4) at 1 in waveform words 0 to 1,023, one column of the first
    # 1,024-word block
    "wave_bit_20_stuck": (
        "rtl/core/awg_channel.sv",
        "    .address(wave_address),\n    .write_data(write_codeword ^ memory_flip),",
        "    .address(wave_address),\n"
        "    .write_data((write_codeword ^ memory_flip) | {51'd0, wave_address < 12'd1024, 20'd0}),"),
}


def plant(name, destination):
    """Copy rtl/ into destination with one fault planted, and return the copy's root"""
    path, old, new = PLANTS[name]
    return mutants.plant_text(f"plant {name}", path, old, new, destination / "tree")


def build_planted(name):
    """Build the harness from a planted copy under the build folder and return its binary"""
    import build
    destination = BUILD / "planted" / name
    destination.mkdir(parents=True, exist_ok=True)

    # Hold a lock on the folder, because tests in other processes of the run may want the same build,
    # and two builds into one folder corrupt each other
    with open(BUILD / "planted" / f"{name}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        tree = plant(name, destination)
        print(f"cosim: building the harness with {name} planted into {destination / 'model'}", flush=True)
        return build.build(destination / "model", rtl_root=tree)
