#!/usr/bin/env python3
"""Ten worst setup paths at SS and hold paths at FF in each mode, from the timing sessions' reports."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SESSIONS = (("setup", "func", "SS"), ("setup", "shift", "SS"), ("hold", "func", "FF"), ("hold", "shift", "FF"))
COUNT = 10

# Our worst slack may differ from the sign-off run's by this much, in ps. Both read the same
# SPEF and SDC, so anything larger means the sessions are not set up alike.
TOLERANCE_PS = 2.0

# Limits for naming what holds a setup path back, in ps or as a share of the path
SRAM_ACCESS_SHARE = 0.3
WIRE_SHARE = 0.35
SKEW_COST_PS = 25.0

BUFFER_CELL = re.compile(r"^(BUF\w*|HB\dxp67|INV\w*|CKINV\w*)_ASAP7_75t_\w+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def unit(name):
    """The RTL instance that a pin lies in: u_name, or u_name.u_inner."""
    parts = name.split("/")[0].split(".")
    if not parts[0].startswith("u_"):
        return "top"
    if len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def analyse(check):
    """Figures of one path in ps."""
    points = check["source_path"]
    launch = check.get("source_clock_path") or []
    capture = check.get("target_clock_path") or []
    if not points:
        fail(f"path to {check['endpoint']} has no data points")
    start_cell = points[0].get("cell", "")
    end_cell = points[-1].get("cell", "")
    start_port = "/" not in check["startpoint"]
    end_port = "/" not in check["endpoint"]

    launch_clock = launch[-1]["arrival"] if launch else None
    capture_clock = capture[-1]["arrival"] if capture else None
    first_delay = points[0]["arrival"] - launch_clock if launch_clock is not None else 0.0

    cell = first_delay
    wire = 0.0
    instances = []
    for before, point in zip(points, points[1:]):
        step = point["arrival"] - before["arrival"]
        if point.get("instance") == before.get("instance"):
            cell += step
            instances.append(point.get("instance"))
        else:
            wire += step
    logic = [name for name in instances if name]
    cells = {point.get("instance"): point.get("cell", "") for point in points}
    buffers = sum(1 for name in logic if BUFFER_CELL.match(cells[name]))
    hold_buffers = sum(1 for name in logic if HOLD_BUFFER.match(name))

    figures = {
        "start": check["startpoint"],
        "end": check["endpoint"],
        "group": check.get("path_group", ""),
        "slack": check["slack"],
        "depth": len(logic),
        "buffers": buffers,
        "hold_buffers": hold_buffers,
        "cell": cell,
        "wire": wire,
        "first": first_delay,
        "bound": check.get("type") == "path_delay",
        "skew": capture_clock - launch_clock if launch_clock is not None and capture_clock is not None else None,
        "crpr": check.get("crpr", 0.0),
        "check_time": check.get("margin", 0.0),
        "outside": points[0]["arrival"] if start_port else 0.0,
        "start_sram": start_cell.startswith("fakeram"),
        "end_sram": end_cell.startswith("fakeram"),
        "start_port": start_port,
        "end_port": end_port,
    }
    for key in ("slack", "cell", "wire", "first", "crpr", "check_time", "outside"):
        figures[key] *= 1e12
    # A set_max_delay -ignore_clock_latency bound counts from the clock pins, so skew means nothing there.
    if figures["bound"]:
        figures["skew"] = None
    if figures["skew"] is not None:
        figures["skew"] *= 1e12
    return figures


def setup_limit(path):
    total = path["cell"] + path["wire"]
    if path["bound"]:
        return "max-delay bound"
    if path["start_sram"] and path["first"] >= SRAM_ACCESS_SHARE * total:
        return "SRAM access"
    if path["start_port"] or path["end_port"]:
        return "port budget"
    if path["skew"] is not None and path["skew"] + path["crpr"] <= -SKEW_COST_PS:
        return "clock skew"
    if total and path["wire"] >= WIRE_SHARE * total:
        return "wire"
    return "logic depth"


def hold_limit(path):
    if path["start_port"]:
        return "port budget"
    if path["skew"] is not None and path["skew"] + path["crpr"] > path["check_time"]:
        return "clock skew"
    return "register hold time"


def worst(json_path):
    checks = json.loads(Path(json_path).read_text()).get("checks", [])
    chosen = []
    seen = set()
    for check in sorted(checks, key=lambda item: item["slack"]):
        if check["endpoint"] in seen:
            continue
        seen.add(check["endpoint"])
        chosen.append(analyse(check))
    if len(chosen) < COUNT:
        fail(f"{json_path} holds {len(chosen)} endpoints, fewer than {COUNT}")
    return chosen[:COUNT]


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    for key in ("setup_wns_ps", "hold_wns_ps", "untimed_si", "untimed_d", "untimed_other"):
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def annotation(path):
    text = Path(path).read_text()
    found = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
    if len(found) != 2:
        fail(f"cannot read the parasitic annotation report {path}")
    return {kind: int(count) for count, kind in found}


def flags(path):
    marks = []
    if path["start_sram"]:
        marks.append("from SRAM")
    if path["end_sram"]:
        marks.append("to SRAM")
    if path["start_port"]:
        marks.append("from port")
    if path["end_port"]:
        marks.append("to port")
    return ", ".join(marks) or "-"


def table(paths, kind):
    header = (f"{'#':>2} {'slack':>6} {'depth':>5} {'bufs':>4} {'cell':>6} {'wire':>5} {'skew':>6} {'check':>5}  "
              f"{'limit':18} {'ends':22} start -> end")
    lines = [header]
    for number, path in enumerate(paths, 1):
        limit = setup_limit(path) if kind == "setup" else hold_limit(path)
        total = path["cell"] + path["wire"]
        skew = "-" if path["skew"] is None else f"{path['skew']:6.1f}"
        buffers = f"{path['buffers']}" if kind == "setup" else f"{path['buffers']}/{path['hold_buffers']}"
        lines.append(f"{number:2} {path['slack']:6.1f} {path['depth']:5} {buffers:>4} "
                     f"{100 * path['cell'] / total if total else 0:5.0f}% {100 * path['wire'] / total if total else 0:4.0f}% "
                     f"{skew:>6} {path['check_time']:5.1f}  {limit:18} {flags(path):22} "
                     f"{path['start']} -> {path['end']}  [{unit(path['start'])} -> {unit(path['end'])}]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the timing sessions' reports")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off timing run")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the sessions read")
    parser.add_argument("--out", help="report file (default DIR/worst_paths.txt)")
    args = parser.parse_args()

    # The sessions take the sign-off run's parasitics, so they must read the layout it extracted.
    recorded = json.loads(Path(args.signoff).read_text())
    layouts = [value for name, value in recorded.get("inputs", {}).items() if name.endswith(".def")]
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    if layouts != [digest]:
        fail(f"{args.def_file} (sha256 {digest[:8]}) is not the layout of the sign-off run ({layouts})")

    folder = Path(args.dir)
    signoff = recorded.get("figures", {})
    report = []
    problems = []
    for kind, mode, corner in SESSIONS:
        session = f"{mode}_{corner}"
        summary = read_summary(folder / f"{session}.summary")
        drivers = annotation(folder / f"{session}.annotation")
        paths = worst(folder / f"{session}.{kind}.json")

        session_worst = float(summary[f"{kind}_wns_ps"])
        key = f"{kind}_slack_{mode}_{corner}_ns"
        if key not in signoff:
            fail(f"{args.signoff} has no figure {key}")
        theirs = signoff[key] * 1000
        agree = abs(session_worst - theirs) <= TOLERANCE_PS
        if not agree:
            problems.append(f"{kind} {mode} {corner}: ours {session_worst:.1f} ps, sign-off {theirs:.1f} ps")
        if abs(paths[0]["slack"] - session_worst) > 0.1:
            problems.append(f"{kind} {mode} {corner}: worst reported path {paths[0]['slack']:.1f} ps, session's worst {session_worst:.1f} ps")

        # Every scan flop has a scan input, and each one must be timed in both modes.
        untimed_scan = int(summary["untimed_si"].split()[0])
        if untimed_scan:
            problems.append(f"{mode} {corner}: {summary['untimed_si']} scan inputs have no hold check")

        report.append(f"{kind} {mode} {corner}: worst {session_worst:.1f} ps, sign-off {theirs:.1f} ps "
                      f"({'agrees' if agree else 'DIFFERS'}), unannotated drivers {drivers['unannotated']}, "
                      f"partly annotated {drivers['partially unannotated']}")
        report.append(f"  register inputs without a hold check: SI {summary['untimed_si']}, D {summary['untimed_d']}, "
                      f"other data pins (SE, SRAM) {summary['untimed_other']}")
        report.extend(table(paths, kind))
        report.append("")

    report.append("columns: slack, cell and wire share of the data path, skew (capture minus launch clock) and the "
                  "register's setup or hold time in ps; depth counts the cells between the two registers; bufs "
                  "counts buffers and inverters among them (hold: all/hold buffers)")
    text = "\n".join(report) + "\n"
    out = Path(args.out) if args.out else folder / "worst_paths.txt"
    out.write_text(text)
    print(text)
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    main()
