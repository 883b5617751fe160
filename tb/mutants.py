"""Planted RTL faults that the top-level testbench must catch"""

import pathlib
import shutil

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Name: file, text to replace, replacement, case that must fail
MUTANTS = {
    "funnel_lane_compare": ("rtl/core/awg_channel_funnel.sv",
                            "lane < control.offset ? previous[body_lane]",
                            "lane <= control.offset ? previous[body_lane]",
                            "residues_all_offsets"),
    "dac_marker_swap": ("rtl/fpga/dac_bridge.sv",
                        "{sample[0][i][15:2], marker[0][i]}",
                        "{sample[0][i][15:2], marker[1][i]}",
                        "marker_single_sample"),
    "retrain_never_held": ("rtl/fpga/trace_ring.sv",
                           "retrain_held <= record_count > RetrainLevel && ring_free >= HoldRoom;",
                           "retrain_held <= 1'b0;",
                           "trace_retrain_back_to_back"),
    "retrain_hold_level_low": ("rtl/fpga/trace_ring.sv",
                               "localparam logic [11:0] RetrainLevel = 12'd720;",
                               "localparam logic [11:0] RetrainLevel = 12'd100;",
                               "trace_retrain_longest_hold"),
}


def plant_text(label, path, old, new, destination):
    """Copy the RTL into destination with old replaced by new in path, and return the new root."""
    if destination.exists():
        shutil.rmtree(destination)
    shutil.copytree(ROOT / "rtl", destination / "rtl")
    target = destination / path
    text = target.read_text()
    if text.count(old) != 1:
        raise RuntimeError(f"{label}: the text to replace occurs {text.count(old)} times in {path}")
    target.write_text(text.replace(old, new))
    return destination


def plant(name, destination):
    """Copy the RTL into destination with one fault planted, and return the new root."""
    if name not in MUTANTS:
        raise RuntimeError(f"unknown mutant {name}, known: {' '.join(sorted(MUTANTS))}")
    path, old, new, _ = MUTANTS[name]
    return plant_text(f"mutant {name}", path, old, new, destination)


def case_of(name):
    return MUTANTS[name][3]
