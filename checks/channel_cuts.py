#!/usr/bin/env python3
# Nets of the top's global route across each channel cut, against the planned tracks

import argparse
import os
import re
import sys

DBU_PER_UM = 1000
HORIZONTAL_LAYERS = ("M2", "M4", "M6")

# Tracks and cuts
# Usable horizontal tracks per um of channel width, from the Uganda-BTB
# implementation plan, section Channel tracks (494 in an open 12 um channel, 428
# where the page table or the register bridge fill it with cells). The cuts are
# that section's, with the kind of channel at each. The gaps between banks get no
# cuts, since that section counts no tracks for them.
TRACKS_PER_UM = {"open": 494 / 12, "cells": 428 / 12}
CUTS = {
    "south": [(13, "open"), (106, "open"), (155, "cells"), (206, "cells"), (306, "open"), (399, "open")],
    "north": [(24, "open"), (106, "open"), (206, "cells"), (306, "open"), (388, "open")],
}


class InputError(Exception):
    pass


def read_channels(path):
    """Channel extents in um from lines 'NAME LOW HIGH', with the cuts of each."""
    channels = []
    with open(path) as extents:
        for number, line in enumerate(extents, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[0] not in CUTS:
                raise InputError(f"{path} line {number}: '{line.strip()}' is not 'south|north LOW HIGH'")
            try:
                low, high = float(fields[1]), float(fields[2])
            except ValueError:
                raise InputError(f"{path} line {number}: '{line.strip()}' has an extent that is not a number")
            if high <= low:
                raise InputError(f"{path} line {number}: the {fields[0]} channel is empty")
            width = high - low
            cuts = [(x, int(width * TRACKS_PER_UM[kind])) for x, kind in CUTS[fields[0]]]
            channels.append({"name": fields[0], "low": low, "high": high, "cuts": cuts})
    if sorted(channel["name"] for channel in channels) != sorted(CUTS):
        raise InputError(f"{path} does not give both the south and the north channel once")
    return channels


def read_guides(path):
    """Horizontal-layer boxes of every net, in DBU, and the count of nets read."""
    boxes = {}
    net_count = 0
    net = None
    inside = False
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            text = line.strip()
            if not text:
                continue
            if text == "(":
                if net is None or inside:
                    raise InputError(f"{path} line {number}: '(' without a net name before it")
                inside = True
            elif text == ")":
                if not inside:
                    raise InputError(f"{path} line {number}: ')' without an open '('")
                inside = False
                net = None
            elif inside:
                fields = text.split()
                if len(fields) != 5:
                    raise InputError(f"{path} line {number}: '{text}' is not 'xl yl xh yh LAYER'")
                try:
                    xl, yl, xh, yh = (int(field) for field in fields[:4])
                except ValueError:
                    raise InputError(f"{path} line {number}: '{text}' has a coordinate that is not an integer")
                if xl > xh or yl > yh:
                    raise InputError(f"{path} line {number}: '{text}' is not a box")
                if fields[4] in HORIZONTAL_LAYERS:
                    boxes.setdefault(net, []).append((xl, yl, xh, yh))
            else:
                if net is not None:
                    raise InputError(f"{path} line {number}: net {net} has no '(' after its name")
                net = text
                net_count += 1
    if inside or net is not None:
        raise InputError(f"{path} ends inside the guides of a net")
    return boxes, net_count


def crossing_nets(boxes, x, low, high):
    """Nets with a horizontal box that spans the cut line at x between low and high (DBU)."""
    return {
        net
        for net, net_boxes in boxes.items()
        if any(xl < x < xh and yl < high and yh > low for xl, yl, xh, yh in net_boxes)
    }


def read_overflow(path):
    """Horizontal, vertical and total overflow from the last congestion table of a 5_1_grt log."""
    total_row = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
    overflow = None
    in_table = False
    with open(path, errors="replace") as log:
        for line in log:
            if "Final congestion report" in line:
                in_table = True
                continue
            match = total_row.match(line.strip())
            if in_table and match:
                overflow = tuple(int(value) for value in match.groups())
                in_table = False
    if overflow is None:
        raise InputError(f"{path} has no congestion table with a Total row")
    return overflow


def read_congestion(path):
    """Horizontal congestion markers of the router's report, as (xl, yl, xh, yh, overflow) in um."""
    bbox = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    markers = []
    kind = None
    overflow = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                overflow = None
            elif "overflow:" in text:
                match = re.search(r"overflow:\s*(-?\d+)", text)
                if not match:
                    raise InputError(f"{path} line {number}: no overflow figure in '{text}'")
                overflow = int(match.group(1))
            elif text.startswith("bbox"):
                match = bbox.search(text)
                if kind is None or overflow is None or not match:
                    raise InputError(f"{path} line {number}: '{text}' does not follow a marker with its overflow")
                if kind == "Horizontal congestion":
                    markers.append(tuple(float(value) for value in match.groups()) + (overflow,))
                kind = None
    return markers


def main():
    parser = argparse.ArgumentParser(description="Nets of the top's global route across each channel cut")
    parser.add_argument("--channels", required=True, help="channel extents, lines 'south|north LOW HIGH' in um")
    parser.add_argument("--guide", required=True, help="route.guide of the top's global route")
    parser.add_argument("--log", required=True, help="5_1_grt.log of the same run")
    parser.add_argument("--congestion", help="congestion.rpt, which the flow writes only on overflow")
    arguments = parser.parse_args()

    findings = []

    # Channels
    channels = []
    try:
        channels = read_channels(arguments.channels)
        for channel in channels:
            print(f"channel cuts: {channel['name']} channel from y = {channel['low']} to {channel['high']} um")
    except (OSError, InputError) as error:
        findings.append(f"cannot run, {error}")

    # Guides
    boxes = {}
    if not os.path.isfile(arguments.guide):
        findings.append(f"cannot run, {arguments.guide} does not exist")
    elif os.path.getsize(arguments.guide) == 0:
        findings.append(f"cannot run, {arguments.guide} is empty")
    else:
        try:
            boxes, net_count = read_guides(arguments.guide)
            print(f"channel cuts: {net_count} nets in {arguments.guide}")
            if net_count == 0:
                findings.append(f"cannot run, {arguments.guide} holds no net")
        except InputError as error:
            findings.append(f"cannot run, {error}")
        except UnicodeDecodeError:
            findings.append(f"cannot run, {arguments.guide} is not a text file")

    # Overflow of the whole route
    overflow = None
    if not os.path.isfile(arguments.log):
        findings.append(f"cannot run, {arguments.log} does not exist")
    else:
        try:
            overflow = read_overflow(arguments.log)
            print(f"channel cuts: global route overflow {overflow[2]} (H {overflow[0]}, V {overflow[1]}) in {arguments.log}")
        except InputError as error:
            findings.append(f"cannot run, {error}")

    # Overflow markers
    # A congestion.rpt from an earlier run outlives a route without overflow, so the
    # report is read only when the log shows overflow.
    markers = None
    if overflow is not None and overflow[2] > 0:
        if arguments.congestion and os.path.isfile(arguments.congestion):
            try:
                markers = read_congestion(arguments.congestion)
            except InputError as error:
                findings.append(f"cannot run, {error}")
        else:
            findings.append(f"cannot place the overflow of {overflow[2]} at the cuts, no congestion report {arguments.congestion or ''}".rstrip())
    elif overflow is not None:
        markers = []

    # Cuts
    if boxes:
        print(f"{'channel':8} {'x (um)':>7} {'nets':>6} {'usable':>7} {'margin':>7} {'overflow':>9}")
        crossed = 0
        for channel in channels:
            low = round(channel["low"] * DBU_PER_UM)
            high = round(channel["high"] * DBU_PER_UM)
            for x, usable in channel["cuts"]:
                nets = len(crossing_nets(boxes, round(x * DBU_PER_UM), low, high))
                crossed += nets
                cut_overflow = "-"
                if markers is not None:
                    cut_overflow = sum(
                        marker[4]
                        for marker in markers
                        if marker[0] <= x < marker[2] and marker[1] < channel["high"] and marker[3] > channel["low"]
                    )
                print(f"{channel['name']:8} {x:>7} {nets:>6} {usable:>7} {usable - nets:>7} {cut_overflow:>9}")
                if nets > usable:
                    findings.append(f"{channel['name']} x = {x} um: {nets} nets cross on {usable} usable tracks")
                if cut_overflow != "-" and cut_overflow > 0:
                    findings.append(f"{channel['name']} x = {x} um: global route overflow {cut_overflow} in the channel at the cut")
        if crossed == 0:
            findings.append(f"cannot run, no net of {arguments.guide} crosses a channel cut on {', '.join(HORIZONTAL_LAYERS)}")

    # Overflow between the cuts
    if markers:
        for channel in channels:
            channel_overflow = sum(
                marker[4] for marker in markers if marker[1] < channel["high"] and marker[3] > channel["low"]
            )
            if channel_overflow > 0:
                findings.append(f"{channel['name']} channel: global route overflow {channel_overflow} in the channel")

    # Verdict
    cut_count = sum(len(channel["cuts"]) for channel in channels)
    if findings:
        for finding in findings:
            print(f"CHANNEL FAIL: {finding}")
        plural = "s" if len(findings) > 1 else ""
        print(f"CHANNEL FAIL: {len(findings)} finding{plural} on the {cut_count} channel cuts")
        return 1
    print(f"CHANNEL PASS: the {cut_count} channel cuts are within their usable tracks, without overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
