#!/usr/bin/env python3
"""Flat static timing of a design with its partitions' routed netlists and extraction, in OpenSTA."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSION = Path(__file__).resolve().with_name("session.tcl")
CORNERS = ["slow", "fast", "typ"]
MAX_JOBS = 4

PRESETS = {
    "trk_top": {
        "netlist": "{build}/trk_top/6_final.v",
        "spef": "{build}/trk_top/6_final_{corner}.spef",
        "partitions": [["trk_band", "{build}/trk_band/6_final.v", "{build}/trk_band/6_final_{corner}.spef",
                        "u_band1", "u_band2", "u_band3", "u_band4"]],
        "modes": [["func", "flow/trk_top/func.sdc"], ["shift", "flow/trk_top/shift.sdc"]],
    },
    "trk_band": {
        "netlist": "{build}/trk_band/6_final.v",
        "spef": "{build}/trk_band/6_final_{corner}.spef",
        "partitions": [],
        "modes": [["func", "flow/trk_band/func.sdc"], ["shift", "flow/trk_band/shift.sdc"]],
    },
}

# the same after the pulse-blanking ECO: the top's own layout is frozen, the partition's is new
ECO_PRESETS = {
    "trk_top": dict(PRESETS["trk_top"], netlist="{build}/trk_top_eco/6_final.v",
                    spef="{build}/trk_top_eco/6_final_{corner}.spef",
                    partitions=[["trk_band", "{build}/trk_band_eco/6_final.v",
                                 "{build}/trk_band_eco/6_final_{corner}.spef",
                                 "u_band1", "u_band2", "u_band3", "u_band4"]]),
    "trk_band": dict(PRESETS["trk_band"], netlist="{build}/trk_band_eco/6_final.v",
                     spef="{build}/trk_band_eco/6_final_{corner}.spef"),
}

# the top after the blanked-count ECO as well, over the partitions after theirs
COUNT_PRESETS = {
    "trk_top": dict(ECO_PRESETS["trk_top"], netlist="{build}/trk_top_count/6_final.v",
                    spef="{build}/trk_top_count/6_final_{corner}.spef"),
}

# sections of session.tcl's log, in order
SETUP_SECTIONS = ["libraries", "netlists", "parasitics", "constraints"]


def expected_sections(partitions):
    names = SETUP_SECTIONS + ["annotation", "slack"]
    for delay in ("max", "min"):
        names += [f"groups {delay}", f"violators {delay}"]
    for delay in ("max", "min"):
        names += [f"worst {delay}", f"inputs {delay}", f"outputs {delay}"]
    if partitions:
        names.append("partitions")
        for delay in ("max", "min"):
            names += [f"crossing {delay}", f"partition to partition {delay}"]
            for instance in partitions:
                names += [f"into {instance} {delay}", f"out {instance} {delay}"]
        names += ["inside max", "inside min"]
    return names + ["end"]


class ParseError(Exception):
    pass


def check_kind(group, delay):
    if group == "asynchronous":
        return "recovery" if delay == "max" else "removal"
    if group == "gated clock":
        return "gating setup" if delay == "max" else "gating hold"
    return "setup" if delay == "max" else "hold"


# report_checks -format end
END_GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
END_ROW = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
END_FRAME = [re.compile(r"^\s+Required\s+Actual$"), re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
             re.compile(r"^-+$")]


def parse_endpoints(name, lines):
    rows = []
    group = None
    for number, line in lines:
        if not line.strip() or line.startswith("Warning") or line == "No paths found.":
            continue
        match = END_GROUP.match(line)
        if match:
            group = match.group(2)
            delay = "max" if match.group(1).startswith("max") else "min"
            continue
        if any(pattern.match(line) for pattern in END_FRAME):
            continue
        match = END_ROW.match(line)
        if match and group is not None:
            slack = float(match.group(5))
            if (slack < 0) != (match.group(6) == "VIOLATED"):
                raise ParseError(f"line {number} of section '{name}' disagrees with itself: {line}")
            rows.append({"endpoint": match.group(1), "group": group, "kind": check_kind(group, delay),
                         "slack": slack})
            continue
        raise ParseError(f"cannot parse line {number} of section '{name}': {line}")
    return rows


# report_checks -format full and full_clock_expanded
PATH_POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
PATH_NOTE = re.compile(r"^\s+\((.*)\)$")
PATH_GROUP = re.compile(r"^Path Group: (.+)$")
PATH_TYPE = re.compile(r"^Path Type: (max|min)$")
PATH_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
PATH_ROWS = [re.compile(r"^\s*(Fanout\s+Cap\s+Slew\s+)?Delay\s+Time\s+Description$"), re.compile(r"^-+$"),
             re.compile(r"^\s*-?\d+\.\d+(\s+-?\d+\.\d+)*\s+\S.*$")]


def parse_paths(name, lines):
    paths = []
    path = None
    last = None
    for number, line in lines:
        where = f"line {number} of section '{name}'"
        match = PATH_POINT.match(line)
        if match:
            if match.group(1) == "Startpoint":
                if path is not None:
                    raise ParseError(f"{where}: the path before it has no slack")
                path = {"text": []}
            elif path is None:
                raise ParseError(f"{where}: endpoint without a startpoint")
            last = match.group(1).lower()
            path[last] = match.group(2)
            path[last + "_note"] = match.group(3) or ""
            path["text"].append(line)
            continue
        if path is None:
            if not line.strip() or line.startswith("Warning") or line in ("No paths found.", ) \
                    or line.startswith("no inside path among"):
                continue
            raise ParseError(f"cannot parse {where}: {line}")
        path["text"].append(line)
        match = PATH_NOTE.match(line)
        if match and last in ("startpoint", "endpoint") and not path[last + "_note"]:
            path[last + "_note"] = match.group(1)
            continue
        last = None
        match = PATH_GROUP.match(line)
        if match:
            path["group"] = match.group(1)
            continue
        match = PATH_TYPE.match(line)
        if match:
            path["delay"] = match.group(1)
            continue
        match = PATH_SLACK.match(line)
        if match:
            missing = [key for key in ("endpoint", "group", "delay") if key not in path]
            if missing:
                raise ParseError(f"{where}: the path has no {', '.join(missing)}")
            path["slack"] = float(match.group(1))
            if (path["slack"] < 0) != (match.group(2) == "VIOLATED"):
                raise ParseError(f"{where} disagrees with itself: {line}")
            path["kind"] = check_kind(path["group"], path["delay"])
            paths.append(path)
            path = None
            continue
        if not line.strip() or any(pattern.match(line) for pattern in PATH_ROWS):
            continue
        raise ParseError(f"cannot parse {where}: {line}")
    if path is not None:
        raise ParseError(f"section '{name}' ends inside a path")
    return paths


def parse_annotation(lines):
    drivers = partial = floating = loaded = None
    listed = [0, 0]
    unannotated = []
    partial_loads = []
    for number, line in lines:
        match = re.match(r"^Found (\d+) (partially )?unannotated drivers\.$", line)
        if match:
            if match.group(2):
                partial = int(match.group(1))
            else:
                drivers = int(match.group(1))
            continue
        if re.match(r"^ \S+$", line):
            listed[partial is not None] += 1
            driver = line.strip()
            continue
        # a partially annotated driver's loads that its parasitics miss
        if partial is not None and listed[1] and re.match(r"^  \S+$", line):
            partial_loads.append(f"{driver} to {line.strip()}")
            continue
        match = re.match(r"^loaded unannotated (\S+)$", line)
        if match:
            unannotated.append(match.group(1))
            continue
        match = re.match(r"^drivers without load (\d+)$", line)
        if match:
            floating = int(match.group(1))
            continue
        match = re.match(r"^loaded drivers without parasitics (\d+)$", line)
        if match:
            loaded = int(match.group(1))
            continue
        if line.strip():
            raise ParseError(f"cannot parse line {number} of section 'annotation': {line}")
    if None in (drivers, partial, floating, loaded):
        raise ParseError("the annotation report is incomplete")
    if listed != [drivers, partial] or floating + loaded != drivers or loaded != len(unannotated):
        raise ParseError("the annotation counts disagree with the drivers listed")
    return {"drivers": drivers, "partial": partial, "floating": floating, "loaded": loaded,
            "unannotated": unannotated, "partial_loads": partial_loads}


SLACK_LINES = {
    "worst max": r"worst slack max (-?\d+\.\d+)",
    "worst min": r"worst slack min (-?\d+\.\d+)",
    "tns max": r"tns max (-?\d+\.\d+)",
    "tns min": r"tns min (-?\d+\.\d+)",
    "count max": r"violating endpoints max (\d+)",
    "count min": r"violating endpoints min (\d+)",
}


def parse_slack(lines):
    found = {}
    for number, line in lines:
        if not line.strip():
            continue
        for key, pattern in SLACK_LINES.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[key] = float(match.group(1))
                break
        else:
            raise ParseError(f"cannot parse line {number} of section 'slack': {line}")
    missing = [key for key in SLACK_LINES if key not in found]
    if missing:
        raise ParseError(f"section 'slack' lacks {', '.join(missing)}")
    return found


def split_sections(text):
    sections = {}
    order = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("### "):
            current = line[4:]
            if current in sections:
                raise ParseError(f"section '{current}' appears twice")
            sections[current] = []
            order.append(current)
        elif current is not None:
            sections[current].append((number, line))
    return sections, order


def region(name, partitions):
    head = name.split("/", 1)[0]
    return head if "/" in name and head in partitions else "top"


def describe(path, partitions):
    start = region(path["startpoint"], partitions)
    end = region(path["endpoint"], partitions)
    return f"{start} to {end}" if start != end or start == "top" else f"within {start}"


def parse_log(text, partitions):
    """Figures of one session's log; raises ParseError on anything it cannot read."""
    sections, order = split_sections(text)
    expected = expected_sections(partitions)
    missing = [name for name in expected if name not in sections]
    if missing:
        more = f" and {len(missing) - 1} more" if len(missing) > 1 else ""
        raise ParseError(f"section '{missing[0]}' missing{more}")
    extra = [name for name in order if name not in expected]
    if extra:
        raise ParseError(f"unexpected section '{extra[0]}'")
    for name in SETUP_SECTIONS:
        for number, line in sections[name]:
            if line.strip() and not (name == "libraries" and re.fullmatch(r"macros \d+", line)):
                raise ParseError(f"line {number} while reading the {name}: {line}")
    result = {"annotation": parse_annotation(sections["annotation"]), "slack": parse_slack(sections["slack"])}

    kinds = {}
    for delay in ("max", "min"):
        for row in parse_endpoints(f"groups {delay}", sections[f"groups {delay}"]):
            entry = kinds.setdefault(row["kind"], {"wns": row["slack"], "tns": 0.0, "count": 0})
            entry["wns"] = min(entry["wns"], row["slack"])
        worst_by_endpoint = {}
        for row in parse_endpoints(f"violators {delay}", sections[f"violators {delay}"]):
            if row["slack"] >= 0:
                continue
            if row["kind"] not in kinds:
                raise ParseError(f"violator in group '{row['group']}', which has no worst endpoint")
            kinds[row["kind"]]["tns"] += row["slack"]
            kinds[row["kind"]]["count"] += 1
            previous = worst_by_endpoint.get(row["endpoint"], 0.0)
            worst_by_endpoint[row["endpoint"]] = min(previous, row["slack"])

        # the per-group listing must add up to OpenSTA's own totals
        slack = result["slack"]
        late = ("setup", "recovery", "gating setup")
        listed = [entry["wns"] for kind, entry in kinds.items() if (kind in late) == (delay == "max")]
        if not listed:
            raise ParseError(f"no {delay} path group reported")
        if abs(min(listed) - slack[f"worst {delay}"]) > 1.5e-4:
            raise ParseError(f"worst {delay} slack {slack[f'worst {delay}']} differs from the groups' {min(listed)}")
        if len(worst_by_endpoint) != int(slack[f"count {delay}"]):
            raise ParseError(f"{len(worst_by_endpoint)} violating {delay} endpoints listed, "
                             f"OpenSTA counts {int(slack[f'count {delay}'])}")
        total = sum(worst_by_endpoint.values())
        if abs(total - min(slack[f"tns {delay}"], 0.0)) > 1e-3 + 1e-4 * len(worst_by_endpoint):
            raise ParseError(f"listed {delay} violations add up to {total:.4f}, "
                             f"OpenSTA's TNS is {slack[f'tns {delay}']}")
    result["kinds"] = kinds

    paths = {}
    for name in expected:
        if name.split()[0] in ("worst", "inputs", "outputs", "crossing", "partition", "inside"):
            paths[name] = parse_paths(name, sections[name])
            for path in paths[name]:
                path["region"] = describe(path, partitions) if partitions else ""
    for delay in ("max", "min"):
        if not paths[f"worst {delay}"]:
            raise ParseError(f"section 'worst {delay}' holds no path")
    result["paths"] = paths

    sides = {}
    for instance in partitions:
        for side in ("into", "out"):
            for delay in ("max", "min"):
                name = f"{side} {instance} {delay}"
                rows = [row for row in parse_endpoints(name, sections[name])
                        if row["kind"] in ("setup", "hold")]
                sides[(instance, side, delay)] = min((row["slack"] for row in rows), default=None)
    result["sides"] = sides

    if partitions:
        lines = [line for _, line in sections["partitions"] if line.strip()]
        match = re.fullmatch(r"boundary pins (\d+)", lines[0]) if len(lines) == 1 else None
        if not match or int(match.group(1)) == 0:
            raise ParseError("section 'partitions' gives no boundary pins")

    warnings = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Warning"):
            warnings[line] = warnings.get(line, 0) + 1
    result["warnings"] = warnings
    return result


def worst(paths, kind):
    chosen = [path for path in paths if path["kind"] == kind]
    return min(chosen, key=lambda path: path["slack"]) if chosen else None


def judge(run, result):
    problems = []
    annotation = result["annotation"]
    if annotation["loaded"]:
        problems.append(f"{annotation['loaded']} loaded nets without parasitics, first "
                        f"{annotation['unannotated'][0]}")
    if annotation["partial"]:
        problems.append(f"{annotation['partial']} nets with partial parasitics, first "
                        f"{annotation['partial_loads'][0] if annotation['partial_loads'] else ''}")
    for kind, entry in sorted(result["kinds"].items()):
        if entry["wns"] < 0:
            endpoints = f"{entry['count']} endpoint" + ("s" if entry["count"] != 1 else "")
            problems.append(f"negative {kind} slack {entry['wns']:.4f} ns, {endpoints}, TNS {entry['tns']:.4f} ns")
    return [f"{run}: {problem}" for problem in problems]


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for index, row in enumerate([header] + rows):
        lines.append("  ".join(str(cell).ljust(width) if column < 2 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def slack_row(mode, corner, result):
    kinds = result["kinds"]
    row = [mode, corner]
    for kind in ("setup", "hold"):
        entry = kinds.get(kind, {"wns": None, "tns": 0.0, "count": 0})
        row += [figure(entry["wns"]), figure(entry["tns"]), entry["count"]]
    for kind in ("recovery", "removal"):
        row.append(figure(kinds[kind]["wns"]) if kind in kinds else "none")
    annotation = result["annotation"]
    row += [annotation["loaded"] + annotation["partial"], annotation["floating"]]
    return row


SLACK_HEADER = ["mode", "corner", "setup WNS", "setup TNS", "viol", "hold WNS", "hold TNS", "viol",
                "recovery WNS", "removal WNS", "unannotated", "unloaded"]


SIDES_HEADER = ["mode", "corner", "into, setup", "into, hold", "out of, setup", "out of, hold"]


def sides_row(mode, corner, result, partitions):
    row = [mode, corner]
    for side in ("into", "out"):
        for delay in ("max", "min"):
            found = [(result["sides"][(instance, side, delay)], instance) for instance in partitions
                     if result["sides"][(instance, side, delay)] is not None]
            row.append(f"{min(found)[0]:.3f} {min(found)[1]}" if found else "-")
    return row


def path_line(label, path):
    if path is None:
        return f"{label}: none"
    where = f"{path['region']}, " if path["region"] else ""
    return f"{label}: {path['slack']:+.4f} ns, {where}{path['startpoint']} -> {path['endpoint']} ({path['group']})"


def boundary_lines(mode, corner, result, partitions):
    paths = result["paths"]
    lines = []
    names = [("crossing", "crossing"), ("partition to partition", "partition to partition"),
             ("inside", "inside a partition")] if partitions else []
    names += [("inputs", "from inputs"), ("outputs", "to outputs")]
    for section, label in names:
        for delay, kind in (("max", "setup"), ("min", "hold")):
            lines.append(path_line(f"{mode} {corner} {kind} {label}", worst(paths[f"{section} {delay}"], kind)))
        if section == "crossing":
            for delay, kind in (("max", "recovery"), ("min", "removal")):
                path = worst(paths[f"{section} {delay}"], kind)
                if path:
                    lines.append(path_line(f"{mode} {corner} {kind} {label}", path))
    return lines


def run_report(design, mode, corner, result, partitions, problems):
    out = [f"Flat timing of {design}, mode {mode}, corner {corner}", ""]
    out.append(table(SLACK_HEADER, [slack_row(mode, corner, result)]))
    out.append("")
    kinds = result["kinds"]
    rows = [[kind, "", figure(entry["wns"]), figure(entry["tns"]), entry["count"]]
            for kind, entry in sorted(kinds.items())]
    out.append(table(["check", "", "WNS", "TNS", "violating endpoints"], rows))
    out.append("")
    if partitions:
        rows = []
        for instance in partitions:
            rows.append([instance, ""] + [figure(result["sides"][(instance, side, delay)])
                                          for side in ("into", "out") for delay in ("max", "min")])
        out.append("Worst slack of paths through each partition's ports (ns)")
        out.append("")
        out.append(table(["partition", "", "into, setup", "into, hold", "out of, setup", "out of, hold"], rows))
        out.append("")
    out += boundary_lines(mode, corner, result, partitions)
    out.append("")
    if problems:
        out += ["Failures:"] + [f"  {problem}" for problem in problems] + [""]
    if result["warnings"]:
        out.append("Warnings:")
        out += [f"  {count} x {line}" for line, count in sorted(result["warnings"].items())]
        out.append("")
    sections = [("worst", "Worst path"), ("crossing", "Worst path across a partition boundary"),
                ("partition to partition", "Worst path from partition to partition"),
                ("inside", "Worst path inside a partition")]
    for section, title in sections:
        if not partitions and section != "worst":
            continue
        kinds = [("max", "setup"), ("min", "hold"), ("max", "recovery"), ("min", "removal")]
        for delay, kind in kinds if section in ("worst", "crossing") else kinds[:2]:
            path = worst(result["paths"][f"{section} {delay}"], kind)
            if path is None and kind in ("recovery", "removal"):
                continue
            out += [f"{title}, {kind}", "=" * len(f"{title}, {kind}"), ""]
            out += (path["text"] if path else ["none"]) + [""]
    return "\n".join(out) + "\n"


def resolve(path):
    return (ROOT / path).resolve() if not os.path.isabs(path) else Path(path)


def session_vars(design, mode, corner, sdc, netlist, spef, partitions):
    netlists = [str(resolve(netlist))]
    parasitics = ["{}", str(resolve(spef.format(corner=corner)))]
    modules = [design]
    instances = []
    for module, block_netlist, block_spef, *block_instances in partitions:
        if str(resolve(block_netlist)) not in netlists:
            netlists.insert(0, str(resolve(block_netlist)))
        if module not in modules:
            modules.append(module)
        for instance in block_instances:
            parasitics += [instance, str(resolve(block_spef.format(corner=corner)))]
            instances.append(instance)
    words = {
        "flow_dir": str(ROOT / "flow"),
        "design": design,
        "corner": corner,
        "sdc": str(resolve(sdc)),
        "modules": " ".join(modules),
        "netlists": " ".join(netlists),
        "parasitics": " ".join(parasitics),
        "partitions": " ".join(instances),
    }
    lines = [f"# {design} {mode} {corner}"]
    lines += [f"set {key} {{{value}}}" for key, value in words.items()]
    lines.append(f"source {SESSION}")
    return "\n".join(lines) + "\n"


def run_session(sta, threads, timeout, folder):
    command = [sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(folder / "session_vars.tcl")]
    with open(folder / "sta.log", "w") as output:
        try:
            status = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {timeout} s"
    (folder / "exit_status").write_text(f"{status}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="top module; trk_top and trk_band have default inputs")
    parser.add_argument("--netlist", help="the design's own netlist")
    parser.add_argument("--spef", help="the design's extraction, {corner} standing for the corner")
    parser.add_argument("--partition", nargs="+", action="append", metavar="ITEM",
                        help="MODULE NETLIST SPEF INSTANCE...; replaces the default partitions")
    parser.add_argument("--no-partitions", action="store_true", help="time the design without partitions")
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"),
                        help="replaces the default modes")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    configuration = parser.add_mutually_exclusive_group()
    configuration.add_argument("--eco", action="store_true", help="default inputs after the pulse-blanking ECO")
    configuration.add_argument("--count", action="store_true",
                               help="default inputs after the blanked-count ECO of the top (trk_top only)")
    parser.add_argument("--build", default="build", help="build folder of the default inputs (default build)")
    parser.add_argument("--out", default="build/flat_timing", help="output folder (default build/flat_timing)")
    parser.add_argument("--jobs", type=int, default=3, help=f"sessions at a time, 1 to {MAX_JOBS}")
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--parse-only", action="store_true", help="judge the logs of an earlier run")
    args = parser.parse_args()

    def fail(reasons):
        for reason in reasons:
            print(f"FLAT TIMING FAIL: {reason}")
        sys.exit(1)

    presets = COUNT_PRESETS if args.count else ECO_PRESETS if args.eco else PRESETS
    preset = presets.get(args.design, {})
    build = args.build.rstrip("/")
    netlist = args.netlist or preset.get("netlist", "").replace("{build}", build)
    spef = args.spef or preset.get("spef", "").replace("{build}", build)
    partitions = [[word.replace("{build}", build) for word in item] for item in preset.get("partitions", [])]
    partitions = [] if args.no_partitions else (args.partition or partitions)
    modes = args.mode or preset.get("modes")
    if not (netlist and spef and modes):
        fail([f"no defaults for {args.design}: give --netlist, --spef and --mode"])
    if any(len(item) < 4 for item in partitions):
        fail(["--partition takes MODULE NETLIST SPEF and at least one INSTANCE"])
    if not 1 <= args.jobs <= MAX_JOBS or not 1 <= args.threads <= 4:
        fail([f"--jobs must lie between 1 and {MAX_JOBS}, --threads between 1 and 4"])
    instances = [instance for item in partitions for instance in item[3:]]
    runs = [(mode, sdc, corner) for mode, sdc in modes for corner in args.corners]
    out = resolve(args.out) / args.design

    # inputs
    needed = [netlist] + [sdc for _, sdc in modes] + [spef.format(corner=corner) for corner in args.corners]
    for _, block_netlist, block_spef, *_ in partitions:
        needed += [block_netlist] + [block_spef.format(corner=corner) for corner in args.corners]
    missing = [path for path in dict.fromkeys(needed) if not resolve(path).is_file()]
    if missing:
        fail([f"missing input {path}" for path in missing])
    if not args.parse_only and shutil.which(args.sta) is None:
        fail([f"{args.sta} not found"])

    # sessions
    problems = []
    if not args.parse_only:
        shutil.rmtree(out, ignore_errors=True)
        for mode, sdc, corner in runs:
            folder = out / f"{mode}_{corner}"
            folder.mkdir(parents=True)
            (folder / "session_vars.tcl").write_text(
                session_vars(args.design, mode, corner, sdc, netlist, spef, partitions))
        print(f"{len(runs)} sessions of {args.design}, {args.jobs} at a time, in {out}", flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(run_session, args.sta, args.threads, args.timeout, out / f"{mode}_{corner}"):
                       f"{mode} {corner}" for mode, _, corner in runs}
            for future in concurrent.futures.as_completed(futures):
                future.result()
                print(f"  {futures[future]} finished", flush=True)

    # verdict
    results = {}
    for mode, _, corner in runs:
        run = f"{mode} {corner}"
        log = out / f"{mode}_{corner}" / "sta.log"
        status = log.with_name("exit_status")
        if not log.is_file() or not status.is_file():
            problems.append(f"{run}: no log or exit status in {log.parent}")
            continue
        if status.read_text().strip() != "0":
            problems.append(f"{run}: sta exit status {status.read_text().strip()}")
        text = log.read_text(errors="replace")
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        if errors:
            problems.append(f"{run}: sta error: {errors[0]}")
            continue
        try:
            result = parse_log(text, instances)
        except ParseError as error:
            problems.append(f"{run}: {error} ({log})")
            continue
        run_problems = judge(run, result)
        problems += run_problems
        results[(mode, corner)] = result
        report = run_report(args.design, mode, corner, result, instances, run_problems)
        (log.parent / "report.txt").write_text(report)

    done = [(mode, corner) for mode, _, corner in runs if (mode, corner) in results]
    summary = [f"Flat timing of {args.design}, slack in ns", ""]
    if instances:
        summary.append("Partitions from their own netlists and extraction: " + ", ".join(
            f"{' '.join(item[3:])} ({item[0]})" for item in partitions))
        summary.append("")
    summary += [table(SLACK_HEADER, [slack_row(mode, corner, results[(mode, corner)]) for mode, corner in done]), ""]
    summary += ["Inputs, as modified:"] + [
        f"  {time.strftime('%Y-%m-%d %H:%M', time.localtime(resolve(path).stat().st_mtime))}  {path}"
        for path in dict.fromkeys(needed)] + [""]
    if instances:
        summary += ["Worst slack through the partitions' ports, with the partition", ""]
        summary += [table(SIDES_HEADER, [sides_row(mode, corner, results[(mode, corner)], instances)
                                         for mode, corner in done]), ""]
    for mode, _, corner in runs:
        if (mode, corner) in results:
            summary += boundary_lines(mode, corner, results[(mode, corner)], instances) + [""]
    if problems:
        summary += ["Failures:"] + [f"  {problem}" for problem in problems] + [""]
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))

    if problems:
        fail(problems)
    overridden = args.netlist or args.spef or args.partition or args.no_partitions or args.mode
    complete = args.design in presets and not overridden and set(args.corners) == set(CORNERS)
    if not complete:
        print(f"FLAT TIMING PARTIAL: {len(runs)} clean sessions, short of every mode and corner ({out / 'summary.txt'})")
        sys.exit(2)
    print(f"FLAT TIMING PASS: {args.design}, {len(runs)} sessions ({out / 'summary.txt'})")


if __name__ == "__main__":
    main()
