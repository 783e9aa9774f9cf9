#!/usr/bin/env python3
# ============================================================================
# near_endpoints.py  Setup endpoints below a slack threshold, by class
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from classify_paths import Fault, instance, read_rows, short, table

THRESHOLD = 101.0
PERIOD = 1000.0
GRADE_PERIOD = 909.0

ENGINE = r"u_search\.gen_engine\[\d+\]\.u_engine\."

# Classes within those of classify_paths.py, tried in order. A row takes the
# first whose base class, start and end match, and keeps its base class
# when none does.
CLASSES = [
    ("merge blend sum", "other: merge", None, r"u_merge\.sum_\w+_5\["),
    ("merge blend product", "other: merge", None, r"u_merge\.blend_\w+_4\["),
    ("merge scaling", "other: merge", None, r"u_merge\.scaled_"),
    ("merge complement", "other: merge", None, r"u_merge\.complement_1\["),
    ("merge first stage", "other: merge", r"u_merge\.queue_", r"u_merge\.(short|long)_1\["),
    ("SAD row sum", "other: SAD engine", None, ENGINE + r"row_sum\["),
    ("SAD penalty product", "other: SAD engine", None, ENGINE + r"s2_penalty\["),
    ("SAD cost sum", "other: SAD engine", None, ENGINE + r"s3_cost\["),
    ("window SRAM address", "other: window SRAM wrapper", None, r"u_search\.u_luma_\w+\.address_q\["),
    ("demux header read", "other: stream demux", r"u_search\.header_read\[", r"u_demux\."),
    ("port m_axis_tready", "port", r"m_axis_tready$", None),
]

FLAVOURS = [("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")]


def refine(row):
    for name, base, start, end in CLASSES:
        if row["kind"] != base:
            continue
        if start and not re.match(start, row["start"]):
            continue
        if end and not re.match(end, row["end"]):
            continue
        return name
    return row["kind"]


# ----------------------------------------------------------------------------
# Cells of the layout
# ----------------------------------------------------------------------------

def read_masters(path):
    """Instance name to cell name, from the COMPONENTS section of a DEF."""
    masters = {}
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    fields = line.split()
                    masters[fields[1].replace("\\", "")] = fields[2]
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    if not masters:
        raise Fault(f"{path}: no components")
    return masters


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return "other"


def path_cells(points, masters):
    """Threshold flavours of the cells between launch and capture, as text."""
    pins = [point.split("=")[0] for point in points]
    ends = {instance(pins[0]), instance(pins[-1]), None}
    cells = []
    for pin in pins:
        name = instance(pin)
        if name not in ends and name not in cells:
            cells.append(name)
    counts = {}
    for name in cells:
        if name not in masters:
            raise Fault(f"cell {name} of the path into {pins[-1]} is not in the layout")
        kind = flavour(masters[name])
        counts[kind] = counts.get(kind, 0) + 1
    order = ["SLVT", "LVT", "RVT", "other"]
    return ", ".join(f"{counts[kind]} {kind}" for kind in order if kind in counts) or "none"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def margin(slack):
    return f"{slack:+.1f}"


def wire(row):
    return f"{100 * row['share']:.0f}%"


def class_rows(near, loss):
    found = {}
    for row in near:
        found.setdefault(row["class"], []).append(row)
    lines = []
    for name, rows in sorted(found.items(), key=lambda item: item[1][0]["slack"]):
        worst = rows[0]
        lines.append([name, len(rows), margin(worst["slack"]), margin(worst["slack"] - loss), worst["depth"],
                      wire(worst), worst["cells"], short(worst["start"]), short(worst["end"])])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="path rows of the slow corner (worst_paths.tcl)")
    parser.add_argument("--def", dest="layout", required=True, help="DEF that was timed")
    parser.add_argument("--report", help="sign-off report.json whose worst setup slack the rows must give")
    parser.add_argument("--threshold", type=float, default=THRESHOLD, help="slack limit in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    loss = PERIOD - GRADE_PERIOD

    try:
        rows, notes = read_rows(arguments.paths)
        setup = [row for row in rows if row["delay"] == "max" and row["set"] == "all"]
        if not setup:
            raise Fault(f"{arguments.paths}: no setup rows")
        ends = [row["end"] for row in setup]
        if len(set(ends)) != len(ends):
            raise Fault(f"{arguments.paths}: an endpoint has more than one worst path")
        worst = min(row["slack"] for row in setup)
        try:
            noted = float(notes["worst"][1])
        except (IndexError, ValueError):
            raise Fault(f"{arguments.paths}: unparsed worst line")
        if abs(worst - noted) > 0.0005:
            raise Fault(f"worst row {worst:.3f} ps, but the timer gave {noted:.3f} ps")

        signoff = None
        if arguments.report:
            try:
                signoff = 1000 * json.load(open(arguments.report))["figures"]["setup_slack_func_SS_ns"]
            except (OSError, ValueError, KeyError, TypeError) as error:
                raise Fault(f"no sign-off setup slack in {arguments.report}: {error}")
            # Both figures are rounded to 0.001 ps.
            if abs(worst - signoff) > 0.0015:
                raise Fault(f"worst setup slack {worst:.3f} ps, sign-off {signoff:.3f} ps")

        masters = read_masters(arguments.layout)
        near = sorted((row for row in setup if row["slack"] < arguments.threshold), key=lambda row: row["slack"])
        # Points of each worst path
        points = {}
        with open(arguments.paths) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 8 and fields[0] == "max" and fields[1] == "all":
                    points[fields[4]] = fields[7].split(" ")
        for row in near:
            row["class"] = refine(row)
            row["cells"] = path_cells(points[row["end"]], masters)
    except Fault as fault:
        print(f"Near endpoints: FAIL, {fault}")
        return 1

    limit = f"{arguments.threshold:g}"
    summary = class_rows(near, loss)
    listing = [[row["class"], margin(row["slack"]), margin(row["slack"] - loss), row["depth"], wire(row), row["cells"],
                short(row["start"]), short(row["end"])]
               for row in sorted(near, key=lambda row: ([line[0] for line in summary].index(row["class"]),
                                                        row["slack"]))]
    unplaced = sum(line[1] for line in summary if line[0].startswith("other: "))

    heading = f"At {GRADE_PERIOD:g} ps"
    classes = table(["Class", "Endpoints", "Worst ps", heading, "Depth", "Wire", "Cells", "Startpoint",
                     "Endpoint"], summary)
    endpoints = table(["Class", "Slack ps", heading, "Depth", "Wire", "Cells", "Startpoint", "Endpoint"], listing)
    title = f"Setup endpoints under +{limit} ps, func, SS: {len(near)} of {len(setup)}"
    note = f"Slack at {PERIOD:g} ps, and after the {loss:g} ps that a {GRADE_PERIOD:g} ps period takes."
    check = f"Worst setup slack {worst:.3f} ps, sign-off {signoff:.3f} ps" if signoff is not None else \
        f"Worst setup slack {worst:.3f} ps, not compared with sign-off"

    text = [".. Generated by scripts/reports/near_endpoints.py (make grade-endpoints); do not edit.", "",
            title, "", note, "", check + ".", "", "Classes", "", *classes, "", "Endpoints", "", *endpoints, ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))

    print(title)
    print("\n".join(classes))
    print(check)
    print(f"Near endpoints: PASS, {len(near)} of {len(setup)} endpoints under +{limit} ps in {len(summary)} classes, "
          f"{unplaced} of them classed by unit only, worst {worst:+.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
