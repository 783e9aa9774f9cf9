#!/usr/bin/env python3
# ============================================================================
# hold_needs.py  Hold budget of hold-buffered endpoints by class
# ============================================================================

import argparse
import os
import sys

CLASSES = [
    ("scan", "scan input (SI)"),
    ("sram", "SRAM input"),
    ("port", "output port"),
    ("register", "other register input"),
]

PATH_COLUMNS = ["endpoint", "class", "startpoint", "launch_ps", "capture_ps", "library_hold_ps",
                "uncertainty_ps", "crpr_ps", "path_slack_ps", "endpoint_slack_ps", "hold_delay_ps",
                "hold_cells"]

# Quantities of the class table, each a row column and its label
QUANTITIES = [
    ("library_hold_ps", "library hold time"),
    ("launch_ps", "launch clock arrival"),
    ("capture_ps", "capture clock arrival"),
    ("skew_ps", "skew, capture minus launch"),
    ("crpr_ps", "pessimism removal"),
    ("uncertainty_ps", "hold uncertainty"),
    ("margin_ps", "repair margin"),
    ("slack_ps", "extracted hold slack"),
    ("hold_delay_ps", "hold cell delay"),
    ("without_ps", "slack without hold cells"),
    ("estimate_ps", "slack at global routing"),
    ("error_ps", "estimate error"),
    ("constraint_part_ps", "error from layout constraints"),
    ("wire_part_ps", "error from wire estimate"),
    ("timer_part_ps", "error from timer"),
    ("cells", "hold cells on the path"),
]


# Repair margins of the what-if table, in ps
SWEEP = [4.0, 6.0, 8.0, 10.0, 12.0, 15.0]


class Fault(Exception):
    pass


def read_slacks(path):
    """Endpoint slacks and the hold cells, with their masters, of one timing run."""
    slacks = {}
    cells = None
    try:
        handle = open(path)
    except OSError as error:
        raise Fault("cannot read %s (%s)" % (path, error))
    with handle:
        header = False
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# hold_cells\t"):
                cells = {}
                for entry in line.split("\t")[1].split(","):
                    name, _, master = entry.partition("=")
                    if not master:
                        raise Fault("%s:%d: unparsed hold cell %s" % (path, number, entry))
                    cells[name] = master
                continue
            if line.startswith("#") or not line:
                continue
            fields = line.split("\t")
            if fields == ["endpoint", "slack_ps"]:
                header = True
                continue
            if not header or len(fields) != 2:
                raise Fault("%s:%d: unparsed line" % (path, number))
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                raise Fault("%s:%d: unparsed line" % (path, number))
    if not slacks:
        raise Fault("%s: no endpoint slacks" % path)
    if cells is None:
        raise Fault("%s: no hold cell list" % path)
    return slacks, cells


def read_paths(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise Fault("cannot read %s (%s)" % (path, error))
    with handle:
        header = False
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line:
                continue
            fields = line.split("\t")
            if fields == PATH_COLUMNS:
                header = True
                continue
            if not header or len(fields) != len(PATH_COLUMNS):
                raise Fault("%s:%d: unparsed line" % (path, number))
            row = dict(zip(PATH_COLUMNS, fields))
            try:
                for column in PATH_COLUMNS[3:-1]:
                    row[column] = float(row[column])
            except ValueError:
                raise Fault("%s:%d: unparsed line" % (path, number))
            row["hold_cells"] = row["hold_cells"].split(",")
            rows.append(row)
    if not rows:
        raise Fault("%s: no path through a hold cell" % path)
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def spread(values):
    return "%.1f (%.1f to %.1f)" % (percentile(values, 0.5), percentile(values, 0.1), percentile(values, 0.9))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="paths through hold cells, extracted")
    parser.add_argument("--extracted", required=True, help="endpoint slacks, extracted, sign-off timer")
    parser.add_argument("--routed", required=True, help="endpoint slacks, extracted, layout tool")
    parser.add_argument("--estimate", required=True, help="endpoint slacks at global routing, layout SDC")
    parser.add_argument("--estimate-func", required=True, help="endpoint slacks at global routing, func SDC")
    parser.add_argument("--tree", required=True, help="hold cells after the clock tree")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--budget", type=float, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--inputs", required=True, help="layout and parasitics, for the report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rows", required=True)
    args = parser.parse_args()

    paths = read_paths(args.paths)
    extracted, cells = read_slacks(args.extracted)
    runs = {}
    for name in ("routed", "estimate", "estimate_func"):
        runs[name], other = read_slacks(getattr(args, name))
        if set(other) != set(cells):
            raise Fault("the hold cells of %s differ from those of %s (%d only there, %d missing)"
                        % (getattr(args, name), args.extracted, len(set(other) - set(cells)),
                           len(set(cells) - set(other))))
    try:
        with open(args.tree) as handle:
            tree = set(line.strip() for line in handle if line.strip() and not line.startswith("#"))
    except OSError as error:
        raise Fault("cannot read %s (%s)" % (args.tree, error))
    if not tree:
        raise Fault("%s: no hold cell names" % args.tree)

    # Derived quantities of each endpoint
    known = dict(CLASSES)
    for row in paths:
        endpoint = row["endpoint"]
        if row["class"] not in known:
            raise Fault("%s: unknown class %s" % (endpoint, row["class"]))
        for name, slacks in [("extracted", extracted)] + sorted(runs.items()):
            if endpoint not in slacks:
                raise Fault("%s has no slack in the %s run" % (endpoint, name))
        unknown = [cell for cell in row["hold_cells"] if cell not in cells]
        if unknown:
            raise Fault("%s: %s is not a hold cell of the layout" % (endpoint, unknown[0]))
        row["skew_ps"] = row["capture_ps"] - row["launch_ps"]
        row["margin_ps"] = args.margin
        row["slack_ps"] = extracted[endpoint]
        row["without_ps"] = min(row["path_slack_ps"] - row["hold_delay_ps"], row["endpoint_slack_ps"])
        row["estimate_ps"] = runs["estimate"][endpoint]
        row["error_ps"] = row["estimate_ps"] - row["slack_ps"]
        row["constraint_part_ps"] = row["estimate_ps"] - runs["estimate_func"][endpoint]
        row["wire_part_ps"] = runs["estimate_func"][endpoint] - runs["routed"][endpoint]
        row["timer_part_ps"] = runs["routed"][endpoint] - row["slack_ps"]
        row["cells"] = len(row["hold_cells"])
        row["tree_cells"] = sum(cell in tree for cell in row["hold_cells"])

    # Rows of every endpoint
    columns = ["endpoint", "class", "startpoint"] + [name for name, _ in QUANTITIES] + ["tree_cells", "hold_cells"]
    with open(args.rows + ".partial", "w") as handle:
        handle.write("# Generated by scripts/reports/hold_needs.py from %s\n" % args.paths)
        handle.write("\t".join(columns) + "\n")
        for row in sorted(paths, key=lambda row: (row["class"], row["slack_ps"])):
            values = []
            for column in columns:
                value = row[column]
                if isinstance(value, float):
                    value = "%.3f" % value
                elif isinstance(value, list):
                    value = ",".join(value)
                values.append(str(value))
            handle.write("\t".join(values) + "\n")
    os.replace(args.rows + ".partial", args.rows)

    # A hold cell that serves endpoints of several classes is owned by the
    # endpoint with the least slack without hold cells.
    owner = {}
    for row in sorted(paths, key=lambda row: row["without_ps"]):
        for cell in row["hold_cells"]:
            owner.setdefault(cell, row["class"])

    # Class figures
    groups = {key: [row for row in paths if row["class"] == key] for key, _ in CLASSES}
    groups["all"] = paths
    present = [(key, label) for key, label in CLASSES + [("all", "all")] if groups[key]]
    on_paths = set(owner)
    tree = tree & set(cells)

    # At a repair margin, an endpoint whose estimated slack without hold
    # cells reaches the margin keeps none and signs off at its slack without
    # them. Every other endpoint is repaired to the margin and signs off at
    # the margin less its estimate error.
    def estimated_without(row):
        return row["estimate_ps"] - row["hold_delay_ps"]

    def spared(rows, key, margin):
        free = [row for row in rows if estimated_without(row) >= margin]
        return set(cell for row in free for cell in row["hold_cells"] if key == "all" or owner[cell] == key)

    def below(rows, margin):
        return sum((row["without_ps"] if estimated_without(row) >= margin else margin - row["error_ps"])
                   < args.budget for row in rows)

    # The endpoints that miss the budget without hold cells set the margin.
    summary = []
    lines_out = []
    for key, label in CLASSES + [("all", "all")]:
        rows = groups[key]
        if not rows:
            summary.append([label, "0"] + ["-"] * 10)
            lines_out.append("Hold needs %s: no endpoint behind a hold cell" % key)
            continue
        held = set(cell for row in rows for cell in row["hold_cells"])
        owned = set(cell for cell in held if key == "all" or owner[cell] == key)
        short = [row for row in rows if row["without_ps"] < args.budget]
        worst_slack = min(row["slack_ps"] for row in rows)
        if short:
            errors = [row["error_ps"] for row in short]
            worst = max(short, key=lambda row: row["error_ps"])
            needed = args.budget + max(errors)
            figures = ["%.1f" % max(errors), "%.1f" % needed, str(len(spared(rows, key, needed))),
                       "%.1f" % (args.budget + percentile(errors, 0.9))]
            note = "margin %.1f ps, set by %s with %.1f ps of estimate error" % (needed, worst["endpoint"], max(errors))
        else:
            figures = ["-"] * 4
            note = "every endpoint keeps %.0f ps without its hold cells" % args.budget
        summary.append([label, str(len(rows)), str(len(short)), str(len(held)), str(len(owned)),
                        str(len(owned & tree)), str(len(owned - tree)), "%.1f" % worst_slack] + figures)
        lines_out.append("Hold needs %s: %d endpoints, %d short of %.0f ps without hold cells, %d hold cells "
                         "(%d owned), worst slack %.1f ps, %s"
                         % (key, len(rows), len(short), args.budget, len(held), len(owned), worst_slack, note))

    quantity_rows = []
    for column, label in QUANTITIES:
        quantity_rows.append([label] + [spread([row[column] for row in groups[key]]) for key, _ in present])

    masters = {}
    for cell in cells:
        masters[cells[cell]] = masters.get(cells[cell], 0) + 1
    unused = sorted(set(cells) - on_paths)
    text = [args.title, "=" * len(args.title), "",
            "Generated by scripts/reports/hold_needs.py from the timing runs of %s." % args.inputs, "",
            "Every endpoint that a hold path at FF in the functional mode reaches through a cell named",
            "hold<N> is listed once, with the worst such path. The layout holds %d hold cells, %d of them"
            % (len(cells), len(tree)),
            "placed by the repair after the clock tree and %d by the repair at global routing. %d lie on"
            % (len(cells) - len(tree), len(unused)),
            "none of these paths%s. The cells are %s."
            % ((" (%s)" % ", ".join(unused[:8])) if unused else "",
               ", ".join("%d %s" % (count, master) for master, count in
                         sorted(masters.items(), key=lambda item: (-item[1], item[0])))), "",
            "A hold cell that serves several classes counts in each, and it is owned by the endpoint",
            "with the least slack without hold cells. Short counts the endpoints whose extracted slack",
            "without hold cells is under %.0f ps. Repair must reach these, so the largest estimate error"
            % args.budget,
            "among them sets the margin: the smallest repair margin at which every endpoint of the class",
            "keeps %.0f ps at sign-off when repair leaves it exactly at the margin at global routing. The"
            % args.budget,
            "spared column counts the owned hold cells of endpoints whose slack at global routing less",
            "their hold cell delay reaches that margin, so repair at that margin would not place them.",
            "This takes the layout as it is and leaves out the repair after the clock tree, which works",
            "on placement estimates. The last column is the margin for nine short endpoints in ten.", ""]
    text += table(["class", "endpoints", "short", "hold cells", "owned", "after tree", "at routing",
                   "worst slack", "worst error", "margin", "spared", "margin, 90%"], summary)
    text += ["", "The following table applies one margin to every class. Each entry gives the owned hold cells",
             "spared and, after the slash, the endpoints that would sign off under %.0f ps at that margin."
             % args.budget,
             "Repair would also shorten the chains that it keeps, which the table does not count.", ""]
    sweep = []
    for margin in SWEEP:
        entries = ["%d / %d" % (len(spared(groups[key], key, margin)), below(groups[key], margin))
                   for key, _ in present]
        sweep.append(["%.0f" % margin] + entries)
    text += table(["margin"] + [label for _, label in present], sweep)
    text += ["", "Each entry is the median with the 10th and 90th percentiles, in ps.", ""]
    text += table(["quantity"] + [label for _, label in present], quantity_rows)
    with open(args.out + ".partial", "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(args.out + ".partial", args.out)

    for line in lines_out:
        print(line)
    print("Hold needs: %d endpoints behind %d of %d hold cells, table in %s"
          % (len(paths), len(on_paths), len(cells), args.out))


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print("Hold needs: FAIL, %s" % fault)
        sys.exit(1)
