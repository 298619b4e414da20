#!/usr/bin/env python3
# Line-end gaps on M4 to M7 over the whole die of a GDS
#
# The kit's rules M4.S.2 to M7.S.2 ask 40 nm between facing shapes along each layer's routing
# direction (horizontal spacing on M4 and M6, vertical on M5 and M7), and M4.S.3 to M7.S.3 the
# same between line ends on the next track. This check measures every pair of facing edges across
# the routing direction (vertical edges on M4 and M6, horizontal ones on M5 and M7), whatever their
# length, that lie closer than 40 nm along it and at most one track gap (24 nm) apart across it,
# on the merged metal of the whole die, and fails on any such pair. It reads drawing datatype 0,
# as the kit's deck does.
#
#   check_metal_gaps.py GDS          a layout, whole
#   check_metal_gaps.py --case FILE  a test layout drawn from text: "LAYER x1 y1 x2 y2" in nm a line

import argparse
import os
import sys
import tempfile
import time

import klayout.db as kdb

# name, GDS layer, routing direction
LAYERS = [("M4", 40, "horizontal"), ("M5", 50, "vertical"), ("M6", 60, "horizontal"), ("M7", 70, "vertical")]
GAP_NM = 40.0
ACROSS_NM = 24.0
SHOWN = 20

failed = False


def say(message):
    print(f"check-metal-gaps: {message}", flush=True)


def fail(message):
    global failed
    failed = True
    print(f"FAIL check-metal-gaps: {message}", flush=True)


def draw_case(case_file, gds_file):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CASE")
    numbers = {name: number for name, number, _ in LAYERS}
    with open(case_file) as handle:
        for count, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0] not in numbers:
                raise SystemExit(f"check-metal-gaps: {case_file}:{count}: unread line: {line}")
            x1, y1, x2, y2 = (int(value) for value in fields[1:])
            top.shapes(layout.layer(numbers[fields[0]], 0)).insert(kdb.Box(x1, y1, x2, y2))
    layout.write(gds_file)


def span_gap(a1, a2, b1, b2):
    """Distance between the intervals [a1, a2] and [b1, b2], 0 where they overlap"""
    low_a, high_a = min(a1, a2), max(a1, a2)
    low_b, high_b = min(b1, b2), max(b1, b2)
    return max(0, max(low_a, low_b) - min(high_a, high_b))


def check_layer(layout, top, name, number, direction):
    layer = layout.find_layer(number, 0)
    if layer is None:
        return None
    dbu = layout.dbu
    region = kdb.Region(top.begin_shapes_rec(layer))
    region.merge()
    if region.is_empty():
        return None
    # Pairs of facing edges closer than the diagonal of the window; kept are those that cross
    # the routing direction and lie within the gap along it and one track gap across it
    reach = int(round(((GAP_NM ** 2 + ACROSS_NM ** 2) ** 0.5 + 1.0) / 1000.0 / dbu))
    ends = region.edges().with_angle(90 if direction == "horizontal" else 0, False)
    pairs = ends.space_check(reach, False, kdb.Edges.Euclidian, None, None, None)
    found = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if direction == "horizontal":
            if first.dx() != 0 or second.dx() != 0:
                continue
            along = abs(first.x1 - second.x1) * dbu * 1000.0
            across = span_gap(first.y1, first.y2, second.y1, second.y2) * dbu * 1000.0
        else:
            if first.dy() != 0 or second.dy() != 0:
                continue
            along = abs(first.y1 - second.y1) * dbu * 1000.0
            across = span_gap(first.x1, first.x2, second.x1, second.x2) * dbu * 1000.0
        if along < GAP_NM - 1e-6 and across <= ACROSS_NM + 1e-6:
            box = pair.bbox()
            found.append((along, across, box.center().x * dbu, box.center().y * dbu,
                          first.length() * dbu * 1000.0, second.length() * dbu * 1000.0))
    return region.count(), sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--case")
    args = parser.parse_args()
    if bool(args.gds) == bool(args.case):
        raise SystemExit("check-metal-gaps: give a GDS or --case FILE")
    work = None
    gds = args.gds
    if args.case:
        work = tempfile.TemporaryDirectory()
        gds = os.path.join(work.name, "case.gds")
        draw_case(args.case, gds)
    if not os.path.isfile(gds):
        fail(f"no layout at {gds}")
        return 1
    start = time.time()
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, not one")
        return 1
    top = tops[0]
    say(f"{gds}: top cell {top.name}, database unit {layout.dbu * 1000.0:g} nm")
    measured = 0
    for name, number, direction in LAYERS:
        result = check_layer(layout, top, name, number, direction)
        if result is None:
            say(f"{name}: no shapes")
            continue
        measured += 1
        shapes, found = result
        if not found:
            say(f"{name}: {shapes} merged shapes, no line-end gap under {GAP_NM:g} nm")
            continue
        fail(f"{name}: {len(found)} line-end gaps under {GAP_NM:g} nm among {shapes} merged shapes, "
             f"the smallest {found[0][0]:.1f} nm")
        for along, across, x, y, first, second in found[:SHOWN]:
            say(f"  {name} gap {along:.1f} nm along, {across:.1f} nm across, edges of {first:.1f} and "
                f"{second:.1f} nm, at ({x:.3f}, {y:.3f}) um")
        if len(found) > SHOWN:
            say(f"  ... and {len(found) - SHOWN} more")
    if measured == 0:
        fail("no shapes on M4 to M7")
    say(f"done in {time.time() - start:.0f} s")
    if failed:
        return 1
    print(f"PASS check-metal-gaps: no line-end gap under {GAP_NM:g} nm on M4 to M7 of {gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
