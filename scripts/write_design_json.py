#!/usr/bin/env python3
import glob
import json
import os

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

runs = ["frames", "backpressure", "tile_miss", "workload", "reset_core", "reset_host",
        "reset_both", "geometry", "peaks", "silhouette", "tracking", "tile_errors"]

design = {
    "top": "cherimoya_tvc",
    "files": sorted(glob.glob("rtl/*.sv")),
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
        {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "hresetn", "active": "low", "sync": True}],
    "bench": {
        "top": "cherimoya_tvc_tb",
        "files": ["tb/ahb_master.sv", "tb/dma_model.sv", "tb/cherimoya_tvc_tb.sv"],
        "inc": [],
        "data": ["tb/vectors"],
        "seconds": 40,
        "plusargs": ["+test=" + run for run in runs],
    },
    "spec": "doc/plan.rst",
    "model": "model/cherimoya_tvc.py",
    "macros": ["fakeram_256x128", "fakeram7_256x256", "fakeram7_2048x39",
               "fakeregfile_128x64", "fakeregfile_64x64"],
    "platform": "asap7",
    "flow": {"config": "flow/config.mk", "sdc": ["flow/func.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

with open("design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
