#!/usr/bin/env python3
# ============================================================================
# lint.py  Verilator lint and shared writers of the RTL
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

MESSAGE = re.compile(r"^%(Warning|Error)(?:-([A-Z0-9_]+))?: (.*)$")
EXITING = re.compile(r"^%Error: Exiting due to \d+ (?:warning|error)\(s\)$")
REPORT = re.compile(r"^- (V e r i l a t i o n   R e p o r t|Verilator): ")
DETAIL = re.compile(r"^(\s|\d+\s*\||$)")

# Processes whose variables no other process may write (IEEE 1800-2017,
# sections 9.2.2.2 to 9.2.2.4)
EXCLUSIVE = {"always_ff", "always_comb", "always_latch"}
PROCESSES = {"ALWAYS", "INITIAL", "FINAL", "CELL", "ASSIGNW", "ALWAYSPUBLIC"}
WRITES = {"WR", "RW"}


def verilator(arguments, log):
    try:
        with open(log, "w") as handle:
            return subprocess.run(["verilator"] + arguments, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        with open(log, "a") as handle:
            handle.write(f"lint.py: {error}\n")
        return None


# ----------------------------------------------------------------------------
# Messages of the lint run
# ----------------------------------------------------------------------------

def messages(log):
    warnings, errors, unparsed = [], [], []
    report = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if REPORT.match(line):
                report = True
                continue
            if EXITING.match(line):
                continue
            match = MESSAGE.match(line)
            if match:
                kind = match.group(2) or "ERROR"
                (warnings if match.group(1) == "Warning" else errors).append((kind, match.group(3)))
            elif not DETAIL.match(line) and not line.lstrip().startswith("..."):
                unparsed.append(line)
    return warnings, errors, unparsed, report


# ----------------------------------------------------------------------------
# Shared writers in the elaborated tree
# ----------------------------------------------------------------------------

def location(node, files):
    tag, _, rest = node.get("loc", "?,0").partition(",")
    return f"{files.get(tag, tag)}:{rest.split(':')[0]}"


def shared_writers(tree, meta):
    with open(tree) as handle:
        netlist = json.load(handle)
    with open(meta) as handle:
        files = {tag: entry["filename"] for tag, entry in json.load(handle)["files"].items()}

    findings = []
    modules = netlist.get("modulesp", [])
    for module in modules:
        variables = {}
        writers = {}

        def walk(node, process):
            kind = node.get("type")
            if kind == "VAR":
                variables[node["addr"]] = node
            if process is None:
                if kind in ("FUNC", "TASK", "INITIALSTATICSTMT", "INITIALAUTOMATICSTMT"):
                    return
                if kind in PROCESSES:
                    if kind == "ALWAYS":
                        label = {"cont_assign": "assign"}.get(node.get("keyword"), node.get("keyword", "always"))
                    elif kind == "CELL":
                        label = f"instance {node.get('name')}"
                    else:
                        label = kind.lower()
                    process = (node["addr"], label, location(node, files))
            if kind == "VARREF" and node.get("access") in WRITES:
                owner = process or (node["addr"], "statement", location(node, files))
                writers.setdefault(node["varp"], {})[owner[0]] = owner
            for value in node.values():
                if isinstance(value, list):
                    for child in value:
                        if isinstance(child, dict):
                            walk(child, process)

        walk(module, None)
        for address, owners in writers.items():
            kinds = {label for _, label, _ in owners.values()}
            if len(owners) > 1 and kinds & EXCLUSIVE:
                variable = variables.get(address, {})
                places = ", ".join(f"{label} at {place}" for _, label, place in
                                   sorted(owners.values(), key=lambda owner: owner[2]))
                findings.append(f"{module['name']}.{variable.get('name', address)} "
                                f"({location(variable, files)}): {places}")
    return findings, len(modules)


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--name", default="RTL lint")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    common = ["--top-module", args.top, "-j", str(args.threads)] + args.files
    lint_log = os.path.join(args.out, "verilator.log")
    tree_dir = os.path.join(args.out, "tree")
    tree_log = os.path.join(args.out, "tree.log")

    # Every warning on, multiple drivers fatal
    status = verilator(["--lint-only", "-Wall", "-Wno-fatal", "-Werror-MULTIDRIVEN"] + common, lint_log)
    warnings, errors, unparsed, report = messages(lint_log)

    # The tree run repeats no warning of the lint run.
    for stale in glob.glob(os.path.join(tree_dir, "*.json")):
        os.remove(stale)
    tree_status = verilator(["--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", tree_dir]
                            + common, tree_log)
    trees = glob.glob(os.path.join(tree_dir, "*.tree.json"))
    findings, modules = [], 0
    tree_problem = None
    if tree_status != 0 or len(trees) != 1:
        tree_problem = f"no elaborated tree (exit {tree_status}, see {tree_log})"
    else:
        try:
            findings, modules = shared_writers(trees[0], trees[0].replace(".tree.json", ".tree.meta.json"))
        except (OSError, ValueError, KeyError) as error:
            tree_problem = f"unreadable tree {trees[0]}: {error}"
        if not tree_problem and modules == 0:
            tree_problem = f"no module in {trees[0]}"

    for kind, text in warnings:
        print(f"Warning {kind}: {text}")
    for kind, text in errors:
        print(f"Error {kind}: {text}")
    for line in unparsed:
        print(f"Unparsed: {line}")
    for finding in findings:
        print(f"Shared writer: {finding}")

    counts = {}
    for kind, _ in warnings + errors:
        counts[kind] = counts.get(kind, 0) + 1
    multidriven = counts.get("MULTIDRIVEN", 0)
    kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "none"
    print(f"Messages by kind: {kinds}")
    figures = (f"{len(warnings)} warnings, {len(errors)} errors, {multidriven} MULTIDRIVEN, "
               f"{len(findings)} shared writers in {modules} modules")

    problems = []
    if status is None or not (report or errors):
        problems.append(f"the lint did not run to its report (see {lint_log})")
    if status not in (0, None) and not errors:
        problems.append(f"exit {status} without an error message (see {lint_log})")
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines")
    if tree_problem:
        problems.append(tree_problem)
    if multidriven or errors or findings:
        problems.append("multiple drivers or errors")
    if problems:
        print(f"{args.name}: FAIL, {figures}; " + "; ".join(problems))
        return 1
    print(f"{args.name}: PASS, {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
