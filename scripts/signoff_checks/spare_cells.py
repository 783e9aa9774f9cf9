#!/usr/bin/env python3
# ============================================================================
# spare_cells.py  Spare-cell clusters, reach and leakage of a layout
# ============================================================================

import argparse
import collections
import fnmatch
import gzip
import hashlib
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "pictures"))
from placed_units import footprint, plain, read_def, read_lef  # noqa: E402

# Contents of one cluster: type, cells per cluster, master
CLUSTER = [
    ("inv",   2, "INVx2_ASAP7_75t_R"),
    ("buf",   1, "BUFx2_ASAP7_75t_R"),
    ("nand2", 1, "NAND2x1_ASAP7_75t_R"),
    ("nor2",  1, "NOR2x1_ASAP7_75t_R"),
    ("aoi22", 1, "AOI22x1_ASAP7_75t_R"),
    ("oai22", 1, "OAI22x1_ASAP7_75t_R"),
    ("xor2",  1, "XOR2x1_ASAP7_75t_R"),
    ("ao32",  1, "AO32x1_ASAP7_75t_R"),
    ("oa332", 1, "OA332x1_ASAP7_75t_R"),
    ("ao21",  1, "AO21x1_ASAP7_75t_R"),
    ("or2",   1, "OR2x2_ASAP7_75t_R"),
    ("sdfh",  2, "SDFHx1_ASAP7_75t_L"),
    ("tiehi", 1, "TIEHIx1_ASAP7_75t_R"),
    ("tielo", 1, "TIELOx1_ASAP7_75t_R"),
]
TYPES = [name for name, _, _ in CLUSTER]
WANTED = {name: count for name, count, _ in CLUSTER}
MASTER = {name: master for name, _, master in CLUSTER}

SPARE_NAME = re.compile(r"^(.*_c\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}

TAKEN_ROW = re.compile(r"^([A-Z0-9]+)\s+(c\d+)\s+(\S+)\s+(\S+)$")
TAKEN_DIGEST = re.compile(r"DEF digest ([0-9a-f]{8,64})\b")


def verdict(name, problems, passed):
    for problem in problems[1:10]:
        print(f"  {problem}")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"{name}: FAIL, {problems[0]}{more}")
        return 1
    print(f"{name}: PASS, {passed}")
    return 0


def centre(component, masters, scale):
    left, bottom, right, top = footprint(component, masters, scale)
    return (left + right) / 2, (bottom + top) / 2


def worst_reach(targets, places):
    """Index and distance of the cell farthest from its nearest target."""
    nearest = numpy.full(len(places), numpy.inf)
    for x, y in targets:
        nearest = numpy.minimum(nearest, numpy.abs(places[:, 0] - x) + numpy.abs(places[:, 1] - y))
    worst = int(numpy.argmax(nearest))
    return worst, nearest[worst]


def type_table(title, counts, total=None):
    rows = [(prefix, counts[prefix]) for prefix in sorted(counts)] + ([total] if total else [])
    print(f"{title:<12}" + "".join(f"{kind:>6}" for kind in TYPES) + f"{'Cells':>7}")
    for prefix, row in rows:
        print(f"{prefix:<12}" + "".join(f"{row[kind]:>6}" for kind in TYPES) + f"{sum(row.values()):>7}")


# ----------------------------------------------------------------------------
# Spares taken by a metal-only ECO
# ----------------------------------------------------------------------------

def read_taken(path):
    """Rows of a spares report (type, cluster, spare, new name) and the digest
    of the layout that the spares were taken from."""
    digest = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                match = TAKEN_DIGEST.search(text)
                if match and digest is None:
                    digest = match.group(1)
                continue
            if text.split()[:2] == ["type", "cluster"]:
                continue
            match = TAKEN_ROW.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
            kind, cluster, spare, new = match.groups()
            rows.append({"line": number, "type": kind.lower(), "cluster": cluster,
                         "spare": plain(spare), "new": plain(new)})
    if digest is None:
        raise ValueError(f"{path}: no DEF digest of the layout the spares were taken from")
    if not rows:
        raise ValueError(f"{path}: no taken cell")
    return digest, rows


def taken_problem(row, start, components, pattern, scale, seen):
    """Why a taken cell cannot count for its cluster, or None."""
    spare, new = row["spare"], row["new"]
    match = SPARE_NAME.match(spare)
    if spare in seen or new in seen:
        return f"line {row['line']}: {spare if spare in seen else new} is listed twice"
    seen.update((spare, new))
    if not fnmatch.fnmatchcase(spare, pattern) or not match or match.group(2) != row["type"] \
            or not match.group(1).endswith(f"_{row['cluster']}"):
        return f"line {row['line']}: {spare} is no spare {row['type']} of cluster {row['cluster']}"
    if fnmatch.fnmatchcase(new, pattern):
        return f"{new}, taken from {spare}, still matches the spare name rule"
    if spare not in start:
        return f"{spare} is not in the start layout"
    if spare in components:
        return f"{spare} is still in the layout under its spare name"
    if new not in components:
        return f"{new}, taken from {spare}, is not in the layout"
    before, after = start[spare], components[new]
    if after["master"] != before["master"]:
        return f"{new} is {after['master']}, {spare} was {before['master']}"
    if (after["x"], after["y"], after["orient"]) != (before["x"], before["y"], before["orient"]):
        return (f"{new} is at ({after['x'] / scale:.3f}, {after['y'] / scale:.3f}) {after['orient']}, "
                f"{spare} was at ({before['x'] / scale:.3f}, {before['y'] / scale:.3f}) {before['orient']}")
    return None


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_leakage(paths, wanted):
    """Leakage in watts of each wanted cell, from the first library that has it,
    and the leakage unit of each library."""
    leakage = {}
    units = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        scale = None
        cell = None
        group = None
        states = collections.defaultdict(float)
        total = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("leakage_power_unit"):
                    match = re.search(r'"?\s*([\d.]+)\s*([munpf]?W)\s*"?', text.split(":", 1)[1])
                    if not match:
                        raise ValueError(f"{path}: unreadable {text}")
                    scale = float(match.group(1)) * POWER_UNITS[match.group(2)]
                    units[os.path.basename(path)] = match.group(1) + match.group(2)
                elif text.startswith("cell (") or text.startswith("cell("):
                    if cell in wanted and cell not in leakage:
                        leakage[cell] = cell_value(path, cell, scale, states, total)
                    cell = text.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                    states = collections.defaultdict(float)
                    total = None
                elif cell not in wanted:
                    continue
                elif text.startswith("cell_leakage_power"):
                    total = float(text.split(":", 1)[1].strip(" ;"))
                elif text.startswith("leakage_power"):
                    group = {"when": None, "value": None}
                elif group is not None:
                    if text.startswith("value"):
                        group["value"] = float(text.split(":", 1)[1].strip(' ;"'))
                    elif text.startswith("when"):
                        group["when"] = text.split(":", 1)[1].strip(' ;"')
                    elif text.startswith("}"):
                        if group["value"] is None:
                            raise ValueError(f"{path}: leakage_power of {cell} without a value")
                        states[group["when"]] += group["value"]
                        group = None
        if cell in wanted and cell not in leakage:
            leakage[cell] = cell_value(path, cell, scale, states, total)
    return leakage, units


# A cell's own figure comes first. Without one, the groups without a
# condition give the default state, summed over the supply pins, and the
# mean of the conditional states stands in when there is no default.
def cell_value(path, cell, scale, states, total):
    if scale is None:
        raise ValueError(f"{path}: no leakage_power_unit ahead of cell {cell}")
    if total is not None:
        value = total
    elif None in states:
        value = states[None]
    elif states:
        value = sum(states.values()) / len(states)
    else:
        raise ValueError(f"{path}: cell {cell} has no leakage_power")
    return value * scale, os.path.basename(path)


# ----------------------------------------------------------------------------
# Sign-off figure
# ----------------------------------------------------------------------------

def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            value.update(chunk)
    return value.hexdigest()


def block_leakage(report_path, def_path):
    """Block leakage in mW from a sign-off report, and the layout it names."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"no block figure ({report_path}: {error})"
    figure = report.get("figures", {}).get("leakage_power_mw")
    if figure is None:
        return None, f"no block figure ({report_path} gives no leakage_power_mw)"
    layouts = [path for path in report.get("inputs", {}) if path.endswith(".def")]
    if not layouts:
        return figure, f"{report_path}, layout not recorded"
    same = report["inputs"][layouts[0]] == digest(def_path)
    return figure, f"{report_path}, layout {layouts[0]}, {'this' if same else 'another'} layout by digest"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="TT Liberty files of the cells")
    parser.add_argument("--pattern", required=True, help="spare name rule, a glob")
    parser.add_argument("--clusters", type=int, nargs=2, required=True, metavar=("FEWEST", "MOST"))
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a spare, um")
    parser.add_argument("--signoff-report", help="report.json of a sign-off run")
    parser.add_argument("--taken", help="spares report of a metal-only ECO on this layout")
    parser.add_argument("--start", help="layout the ECO started from, with every spare")
    args = parser.parse_args()

    if not args.pattern:
        print("Spare cells: FAIL, no spare name rule given")
        return 1
    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except OSError as error:
        print(f"Spare cells: FAIL, cannot read {error.filename} ({error.strerror})")
        return 1
    except SystemExit as error:
        print(f"Spare cells: FAIL, {error.code}")
        return 1
    components = design["components"]
    scale = design["units"]
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        print(f"Spare cells: FAIL, no LEF master for {' '.join(unknown[:5])}")
        return 1

    spares = {name: component for name, component in components.items()
              if fnmatch.fnmatchcase(name, args.pattern)}
    fails = 0

    # A metal-only ECO renames the spares it takes, so each one is looked up
    # under its new name at the place that the start layout gives it.
    rows = []
    start = {}
    if args.taken:
        if not args.start:
            print("Spare cells: FAIL, --taken needs --start")
            return 1
        try:
            listed, rows = read_taken(args.taken)
            start_design = read_def(args.start)
            start_digest = digest(args.start)
        except OSError as error:
            print(f"Spare cells: FAIL, cannot read {error.filename} ({error.strerror})")
            return 1
        except ValueError as error:
            print(f"Spare cells: FAIL, {error}")
            return 1
        except SystemExit as error:
            print(f"Spare cells: FAIL, {error.code}")
            return 1
        if not start_digest.startswith(listed):
            print(f"Spare cells: FAIL, {args.taken} was taken from layout {listed}, "
                  f"{args.start} is {start_digest[:8]}")
            return 1
        if start_design["units"] != scale:
            print(f"Spare cells: FAIL, {args.start} has {start_design['units']} units per um, not {scale}")
            return 1
        start = start_design["components"]
        print(f"Taken cells from {args.taken}: {len(rows)}, start layout {args.start} ({start_digest[:8]})")

    # ------------------------------------------------------------------------
    # Clusters
    # ------------------------------------------------------------------------

    problems = []
    clusters = collections.defaultdict(collections.Counter)
    kinds = {}
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in WANTED:
            problems.append(f"{name} ({component['master']}) is no spare type")
            continue
        prefix, kind, _ = match.groups()
        clusters[prefix][kind] += 1
        kinds[name] = kind
        if component["master"] != MASTER[kind]:
            problems.append(f"{name} is {component['master']}, not {MASTER[kind]}")

    # A taken cell counts for its cluster only where the layout has it under
    # its new name, as the same cell and at the same place as the spare.
    taken = {}
    taken_clusters = collections.defaultdict(collections.Counter)
    taken_problems = []
    seen = set()
    for row in rows:
        problem = taken_problem(row, start, components, args.pattern, scale, seen)
        if problem:
            taken_problems.append(problem)
            continue
        prefix, kind, _ = SPARE_NAME.match(row["spare"]).groups()
        clusters[prefix][kind] += 1
        taken_clusters[prefix][kind] += 1
        taken[row["new"]] = row
    problems = taken_problems + problems

    fewest, most = args.clusters
    if not fewest <= len(clusters) <= most:
        problems.insert(0, f"{len(clusters)} clusters, outside {fewest} to {most}")
    type_table("Cluster", clusters)
    for prefix in sorted(clusters):
        counts = clusters[prefix]
        for kind in TYPES:
            if counts[kind] < WANTED[kind]:
                problems.append(f"{prefix} lacks {kind} ({counts[kind]} of {WANTED[kind]})")
            elif counts[kind] > WANTED[kind]:
                problems.append(f"{prefix} has {counts[kind]} {kind}, not {WANTED[kind]}")
    per_cluster = sum(WANTED.values())
    passed = f"{len(clusters)} clusters of {per_cluster} cells (range {fewest} to {most})"
    if args.taken:
        print()
        print(f"Taken cells by cluster and type, {len(taken)} of {len(rows)} listed found in place")
        total = collections.Counter()
        for counts in taken_clusters.values():
            total.update(counts)
        type_table("Taken", taken_clusters, ("all", total))
        print()
        passed += f", {len(spares)} spares left and {len(taken)} taken"
    fails += verdict("Spare clusters", problems, passed)

    # ------------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------------

    # Every standard cell counts but the spares themselves, the macros and the
    # tap, fill and decap cells.
    left_out = collections.Counter()
    cells = []
    for name, component in components.items():
        master = component["master"]
        if name in spares or name in taken:
            continue
        if not FLAVOUR.search(master):
            left_out["macros"] += 1
        elif PHYSICAL.match(master):
            left_out[PHYSICAL.match(master).group(1).lower()] += 1
        else:
            cells.append(name)
    print(f"Reach measured from {len(cells)} standard cells; left out: {len(spares)} spares, "
          + (f"{len(taken)} taken, " if args.taken else "")
          + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))

    problems = []
    if not cells:
        problems.append("no standard cells to measure from")
    # The limit holds for the clusters as built, so taken cells still count
    # as spares here, at their start places.
    places = numpy.array([centre(components[name], masters, scale) for name in cells]).reshape(-1, 2)
    built = {}
    print(f"{'Type':<8}{'Spares':>7}{'Worst um':>10}  Worst cell and its centre (um)")
    for kind in TYPES:
        names = [name for name in spares if kinds.get(name) == kind]
        targets = [centre(components[name], masters, scale) for name in names]
        targets += [centre(start[row["spare"]], masters, scale) for row in taken.values() if row["type"] == kind]
        if not targets:
            print(f"{kind:<8}{0:>7}{'-':>10}")
            problems.append(f"{kind} has no spare in the layout")
            continue
        if not cells:
            continue
        worst, distance = worst_reach(targets, places)
        built[kind] = distance
        x, y = places[worst]
        where = f"{cells[worst]} at ({x:.2f}, {y:.2f})"
        print(f"{kind:<8}{len(targets):>7}{distance:>10.2f}  {where}")
        if distance > args.reach:
            problems.append(f"{kind} {distance:.2f} um from {where}, over {args.reach:g} um")
    passed = f"every type within {args.reach:g} um of every standard cell"
    fails += verdict("Spare reach", problems, passed + (", clusters as built" if args.taken else ""))

    # Reach of what the ECO left, from every standard cell that is no spare
    if args.taken and cells:
        functional = cells + sorted(taken)
        places = numpy.array([centre(components[name], masters, scale) for name in functional])
        print()
        print(f"Reach of the spares left, from {len(functional)} standard cells with the taken ones; "
              f"a figure, not judged")
        print(f"{'Type':<8}{'Left':>7}{'Taken':>7}{'Worst um':>10}{'Built um':>10}  Worst cell and its centre (um)")
        for kind in TYPES:
            names = [name for name in spares if kinds.get(name) == kind]
            count = sum(1 for row in taken.values() if row["type"] == kind)
            before = f"{built[kind]:>10.2f}" if kind in built else f"{'-':>10}"
            if not names:
                print(f"{kind:<8}{0:>7}{count:>7}{'-':>10}{before}  none left")
                continue
            worst, distance = worst_reach([centre(components[name], masters, scale) for name in names], places)
            x, y = places[worst]
            print(f"{kind:<8}{len(names):>7}{count:>7}{distance:>10.2f}{before}  "
                  f"{functional[worst]} at ({x:.2f}, {y:.2f})")
        print()

    # ------------------------------------------------------------------------
    # Leakage at TT
    # ------------------------------------------------------------------------

    problems = []
    used = collections.Counter(component["master"] for component in spares.values())
    try:
        leakage, units = read_leakage(args.liberty, set(used))
    except OSError as error:
        leakage = {}
        problems.append(f"cannot read {error.filename} ({error.strerror})")
    except ValueError as error:
        leakage = {}
        problems.append(str(error))
    total = 0.0
    if not problems:
        for unit in sorted(set(units.values())):
            files = sum(1 for value in units.values() if value == unit)
            print(f"Liberty leakage_power_unit {unit} in {files} of {len(args.liberty)} files")
        print(f"{'Master':<24}{'Vt':>6}{'Cells':>7}{'nW each':>10}{'uW':>9}  Liberty")
        for master, count in sorted(used.items()):
            flavour = FLAVOUR.search(master)
            flavour = FLAVOURS[flavour.group(1)] if flavour else "-"
            if master not in leakage:
                problems.append(f"no TT Liberty model of {master} ({count} spares)")
                print(f"{master:<24}{flavour:>6}{count:>7}{'-':>10}{'-':>9}  none")
                continue
            value, source = leakage[master]
            total += value * count
            print(f"{master:<24}{flavour:>6}{count:>7}{value * 1e9:>10.3f}{value * count * 1e6:>9.3f}  {source}")
    if not used:
        problems.append("no spare cells to sum")
    share = "no sign-off report given"
    if args.signoff_report and not problems:
        block, source = block_leakage(args.signoff_report, args.def_file)
        if block:
            share = f"{100.0 * total * 1e3 / block:.2f}% of the block's {block:.3f} mW ({source})"
        else:
            share = source
    left = " left" if args.taken else ""
    fails += verdict("Spare leakage", problems,
                     f"{total * 1e6:.3f} uW at TT in {sum(used.values())} spares{left}, {share}")

    # ------------------------------------------------------------------------
    # Cell counts
    # ------------------------------------------------------------------------

    # The README counts standard cells without macros, taps, fill and decap.
    everything = len(components)
    standard = len(cells) + len(taken) + len(spares)
    print(f"{'Cells':<44}{'With spares':>12}{'Without':>12}")
    print(f"{'Every cell of the layout':<44}{everything:>12,}{everything - len(spares):>12,}")
    print(f"{'Standard cells (no macro, tap, fill, decap)':<44}{standard:>12,}{standard - len(spares):>12,}")

    taken_cells = f" and {len(taken)} taken cells" if args.taken else ""
    print(f"Spare cells: {'FAIL' if fails else 'PASS'}, {len(spares)} spares{taken_cells} in {len(clusters)} "
          f"clusters, {fails} of 3 checks failed")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
