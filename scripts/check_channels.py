#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

LANES = 4
MAX_CHANNEL = 30.0
LANE_MASTER = "hre_lane"


def lane_size(lane):
    x0, y0, x1, y1 = lane["die"]
    return x1 - x0, y1 - y0


def check_channels(report, layout, size):
    print("channels between the lanes")
    lanes = sorted(((item["location"], name, item["orientation"]) for name, item in layout["components"].items()
                    if item["master"] == LANE_MASTER), key=lambda lane: lane[0] or (0, 0))
    report.expect(len(lanes) == LANES, f"{LANES} lanes placed ({len(lanes)})")
    if len(lanes) != LANES or any(location is None for location, _, _ in lanes):
        report.expect(False, "every lane has a location")
        return
    names = [name for _, name, _ in lanes]
    report.expect(names == [f"u_lane{index}" for index in range(LANES)], f"lanes 0 to 3 from west to east ({' '.join(names)})")
    turned = [name for _, name, orientation in lanes if orientation in ("W", "E", "FW", "FE")]
    report.expect(not turned, f"no lane turned by 90 degrees ({' '.join(turned)})")
    width, _ = size
    bottoms = {location[1] for location, _, _ in lanes}
    report.expect(len(bottoms) == 1, f"the lanes stand in one row ({len(bottoms)} rows)")
    for (left, west, _), (right, east, _) in zip(lanes, lanes[1:]):
        channel = right[0] - (left[0] + width)
        report.figure(f"channel {west} to {east}", f"{channel:.2f} um")
        report.expect(0.0 <= channel <= MAX_CHANNEL, f"channel {west} to {east} {channel:.2f} um within 0 to {MAX_CHANNEL} um")


def main():
    parser = argparse.ArgumentParser(description="lane utilization on both bases, and the channels between the lanes")
    parser.add_argument("--settings", nargs="+", default=["flow/hre_lane.tcl"])
    parser.add_argument("--lane-def", default="build/hre_lane/place.def")
    parser.add_argument("--utilization", default="build/hre_lane/reports/place_utilization.txt")
    parser.add_argument("--spares", default="build/hre_lane/reports/spare_figures.txt")
    parser.add_argument("--top-def", required=True)
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(sram_lef, master + ".lef")
                                                     for master in check_floorplan.ORIENTATIONS])
    arguments = parser.parse_args()

    report = check_floorplan.Report()
    try:
        settings = check_floorplan.read_settings(arguments.settings)
        sizes = check_floorplan.read_sizes(arguments.lef, settings)
        figures = check_floorplan.read_figures(arguments.utilization)
        spare_figures = check_floorplan.read_figures(arguments.spares, ("spare_cells", "spare_area_um2"))
        lane = check_floorplan.read_def(arguments.lane_def)
        top = check_floorplan.read_def(arguments.top_def)
        size = lane_size(lane)
    except check_floorplan.Unreadable as error:
        print(f"FAIL  cannot run: {error}")
        return 2

    check_floorplan.check_utilization(report, figures, lane, sizes, settings, spare_figures)
    check_channels(report, top, size)

    if report.misses:
        print(f"channel check: {report.misses} misses")
        return 1
    print("channel check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
