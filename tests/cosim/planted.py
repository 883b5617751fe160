"""Harness builds with a fault planted in a copy of the RTL"""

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
}


def plant(name, destination):
    """Copy rtl/ into destination with one fault planted, and return the copy's root"""
    path, old, new = PLANTS[name]
    return mutants.plant_text(f"plant {name}", path, old, new, destination / "tree")


def build_planted(name):
    """Build the harness from a planted copy under the build folder and return its binary"""
    import build
    destination = BUILD / "planted" / name
    tree = plant(name, destination)
    print(f"cosim: building the harness with {name} planted into {destination / 'model'}", flush=True)
    return build.build(destination / "model", rtl_root=tree)
