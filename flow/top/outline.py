#!/usr/bin/env python3
"""Top outline from the lane and SRAM abstracts: prints DIE_AREA, CORE_AREA or the strip height."""

import math
import os
import re
import sys

ROW = 0.27
STRIP_ROWS = 8
# Rows in the middle of the strip that hold the south port buffers
STRIP_CELL_ROWS = 2
# Routing band under the SRAMs, in um; TOP_BAND_UM sets another for a trial
BAND = float(os.environ.get("TOP_BAND_UM", "11.5"))


def size(lef, macro):
    text = open(lef).read()
    block = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not block:
        sys.exit(f"outline.py: no macro {macro} in {lef}")
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(found.group(1)), float(found.group(2))


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("die", "core", "strip"):
        sys.exit("usage: outline.py LANE_LEF SRAM_LEF die|core|strip")
    lane_width, lane_height = size(sys.argv[1], "fdts_lane")
    sram_height = size(sys.argv[2], "fakeregfile_128x64")[1]

    # South strip, four abutted lanes, and a north region of whole rows that holds
    # the upright SRAMs above a routing band
    strip = STRIP_ROWS * ROW
    strip_core = (STRIP_ROWS - STRIP_CELL_ROWS) // 2 * ROW
    width = 4 * lane_width
    north_rows = math.ceil((sram_height + BAND) / ROW)
    lane_rows = math.ceil(lane_height / ROW - 1e-6)
    height = strip + (lane_rows + north_rows) * ROW

    # The core starts at the lower strip row, which leaves as many empty rows under the strip rows as over them
    if sys.argv[3] == "die":
        print(f"0 0 {width:.3f} {height:.3f}")
    elif sys.argv[3] == "strip":
        print(f"{strip:.3f}")
    else:
        print(f"0 {strip_core:.3f} {width:.3f} {height:.3f}")


if __name__ == "__main__":
    main()
