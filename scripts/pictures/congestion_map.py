#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Heat map of the global-route usage per gcell
# ============================================================================

import argparse
import collections
import os
import sys

from drawing import OUTLINE, Canvas

BINS = [
    (0.40, "below 40%", "#1f2f7a"),
    (0.50, "40 to 50%", "#2356c4"),
    (0.60, "50 to 60%", "#1f9bb8"),
    (0.70, "60 to 70%", "#2fb35a"),
    (0.80, "70 to 80%", "#a6cf2f"),
    (0.90, "80 to 90%", "#f2d027"),
    (1.00, "90 to 100%", "#f28a1f"),
    (None, "over 100%", "#e8262b"),
]
MACRO_FILL = "#2c2c2c"
MARKER = "#ffffff"


def fail(message):
    sys.exit(f"congestion_map.py: {message}")


def read_grid(path):
    grid = {"source": None, "die": None, "layers": [], "macros": [], "gcells": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                grid["source"] = words[-1]
                continue
            if words[0] == "die":
                grid["die"] = [float(word) for word in words[1:5]]
            elif words[0] == "layer":
                grid["layers"].append((words[1], words[2]))
            elif words[0] == "macro":
                grid["macros"].append((words[1], [float(word) for word in words[2:6]]))
            elif words[0] == "gcell" and len(words) == 5 + 2 * len(grid["layers"]):
                box = [float(word) for word in words[1:5]]
                values = [int(word) for word in words[5:]]
                grid["gcells"].append((box, values[0::2], values[1::2]))
            else:
                fail(f"{path}:{number}: cannot read: {line.strip()[:80]}")
    if grid["source"] is None or grid["die"] is None or not grid["gcells"]:
        fail(f"{path}: no source, die or gcells")
    return grid


def inside(box, macros):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return any(left <= x <= right and bottom <= y <= top for _, (left, bottom, right, top) in macros)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    grid = read_grid(arguments.grid)
    directions = [direction for _, direction in grid["layers"]]
    if set(directions) != {"HORIZONTAL", "VERTICAL"}:
        fail(f"layers run in {sorted(set(directions))}, not both directions")

    # The router keeps all tracks of a layer as its capacity, and counts as
    # usage its own wires together with the tracks that it withholds for
    # blockages, the supply grid and the layer adjustment. A gcell at 100% has
    # no track left in that direction for detailed routing.
    tiles = []
    for box, capacity, usage in grid["gcells"]:
        shares = {}
        for direction in ("HORIZONTAL", "VERTICAL"):
            total = sum(value for value, way in zip(capacity, directions) if way == direction)
            used = sum(value for value, way in zip(usage, directions) if way == direction)
            shares[direction] = used / total if total else 0.0
        worse = max(shares, key=shares.get)
        overflow = sum(max(0, used - total) for used, total in zip(usage, capacity))
        tiles.append((box, shares[worse], worse, overflow))

    routed = [tile for tile in tiles if not inside(tile[0], grid["macros"])]
    ranked = sorted(routed, key=lambda tile: -tile[1])
    print(f"Gcells {len(tiles)}, outside the macros {len(routed)}")
    print(f"Mean usage outside the macros {sum(tile[1] for tile in routed) / len(routed):.1%}")
    full = [tile for tile in routed if tile[1] > 0.9]
    print(f"Above 90%: {len(full)} gcells, {sum(1 for tile in full if tile[2] == 'HORIZONTAL')} "
          f"of them in the horizontal direction, {sum(1 for tile in routed if tile[1] >= 1.0)} at 100% or more")
    for box, share, worse, overflow in ranked[:8]:
        print(f"  ({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f})  {share:.1%} "
              f"{worse.lower()}, {overflow} over")
    for index, (name, _) in enumerate(grid["layers"]):
        over = sum(max(0, usage[index] - capacity[index]) for _, capacity, usage in grid["gcells"])
        print(f"Overflow on {name}: {over} tracks")

    # Picture
    canvas = Canvas()
    layers = [canvas.layer(colour) for _, _, colour in BINS]
    counts = collections.Counter()
    for box, share, _, _ in routed:
        index = next(rank for rank, (limit, _, _) in enumerate(BINS)
                     if limit is None or share <= limit + 1e-9)
        counts[index] += 1
        canvas.box(layers[index], *box)

    left, bottom, right, top = grid["die"]
    outline = canvas.layer(OUTLINE, fill=False, width=2)
    canvas.box(outline, left, bottom, right, top)
    macro_fill = canvas.layer(MACRO_FILL)
    for name, box in grid["macros"]:
        canvas.box(macro_fill, *box)
        canvas.box(outline, *box)
        unit_path, _, instance = name.rsplit(".", 1)[0].rpartition(".")
        middle = (box[0] + box[2]) / 2
        canvas.text(unit_path + ".", middle - 2.0, (box[1] + box[3]) / 2, 2.6, "centre", rotate=True)
        canvas.text(instance, middle + 2.0, (box[1] + box[3]) / 2, 2.6, "centre", rotate=True)

    # Rings round the fullest gcells, which are too small to see alone
    marker = canvas.layer(MARKER, fill=False, width=2)
    for box, share, _, _ in ranked:
        if share <= 1.0:
            break
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.box(marker, x - 2.5, y - 2.5, x + 2.5, y + 2.5)

    canvas.text(arguments.title, left, top + 8.0, 4.4)
    legend_x = right + 12.0
    y = top - 2.0
    canvas.text("Usage of the fuller direction", legend_x, y, 3.6)
    y -= 6.5
    for rank, (_, label, colour) in reversed(list(enumerate(BINS))):
        canvas.swatch(colour, label, legend_x, y, 3.2)
        canvas.text(f"{counts[rank]:,}", legend_x + 72.0, y, 3.2, "right")
        y -= 5.4
    y -= 1.0
    notes = [f"{len(routed):,} gcells of 0.57 um outside the macros.",
             "Usage holds the routes and the tracks withheld",
             "for blockages, supply grid and adjustment."]
    for note in notes:
        canvas.text(note, legend_x, y, 2.8)
        y -= 4.2
    y -= 3.0
    canvas.box(marker, legend_x, y - 1.45, legend_x + 5.8, y + 1.45)
    canvas.text("Gcell over its capacity", legend_x + 8.0, y, 3.2)
    canvas.swatch(MACRO_FILL, "SRAM macro, named by its wrapper", legend_x, y - 5.4, 3.2)
    canvas.text(f"Drawn from {os.path.basename(grid['source'])} (global routing)",
                legend_x, bottom + 6.5, 2.8)
    canvas.text("by scripts/pictures/congestion_map.py", legend_x, bottom + 2.3, 2.8)
    canvas.save(arguments.out, (left - 5.0, bottom - 5.0, legend_x + 108.0, top + 14.0), arguments.width)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
