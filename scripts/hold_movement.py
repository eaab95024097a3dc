#!/usr/bin/env python3
"""How far the hold slack of repaired endpoints moves from the repair stages to sign-off."""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

import hold_buffers

CLASSES = ("scan", "data", "sram", "other")
MODES = ("func", "shift")
SIGNOFF_CORNERS = ("SS", "TT", "FF")
QUANTILES = (50, 90, 99, 99.9)

# Each group of repaired endpoints is held against the estimate of the stage that last repaired
# it. Endpoints repaired by the ECO alone were last timed by the flow after global routing.
ESTIMATE = {"cts": "stage_cts", "grt": "stage_grt", "eco": "stage_grt"}

END_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
REPORT_LINE = re.compile(r"^(min_delay/hold group \S+|No paths found\.|Endpoint .*|-+|\s+Required\s+Actual)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# A hold buffer that keeps its name from one stage to the next but moved further than this was
# taken out and inserted again, in um.
MOVED_UM = 10.0


def fail(message):
    sys.exit(f"hold_movement: {message}")


def placed_hold_buffers(path):
    """{name: (x, y)} in um of the hold buffers in a DEF."""
    found = {}
    scale = None
    inside = False
    with open(path, errors="replace") as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and hold_buffers.HOLD_NAME.match(match.group(1)):
                    found[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    if scale is None or not inside:
        fail(f"{path} has no units or no components")
    return found


def buffer_stages(stage_defs, final):
    """The stage that inserted each hold buffer of the final layout, with eco for none."""
    snapshots = [(stage, placed_hold_buffers(path)) for stage, path in stage_defs]
    origin = {}
    for name, location in final.items():
        origin[name] = "eco"
        for stage, snapshot in reversed(snapshots):
            if name not in snapshot or math.dist(snapshot[name], location) > MOVED_UM:
                break
            origin[name] = stage
            location = snapshot[name]
    return origin


def repaired_endpoints(instances, drivers, loads):
    """{(class, pin): hold buffers in front of it}. Chains that feed logic are keyed by their
    first buffer's input, since their endpoints lie beyond the logic."""
    hold, _, classes, _, heads, _ = hold_buffers.classify(instances, drivers, loads)
    found = {}
    for name in hold:
        for load, pin in loads.get(instances[name][1].get("Y"), []):
            label = None if load in hold else hold_buffers.sink_class(instances, load, pin)
            if label not in ("scan", "data", "sram"):
                continue
            chain = [name]
            while drivers.get(instances[chain[-1]][1].get("A"), ("", ""))[0] in hold:
                chain.append(drivers[instances[chain[-1]][1]["A"]][0])
            found[label, f"{load}/{pin}"] = chain
    for head in sorted(heads):
        if classes[head] == "other":
            tree = [head]
            for name in tree:
                tree.extend(load for load, _ in loads.get(instances[name][1].get("Y"), []) if load in hold)
            found["other", f"{head}/A"] = tree
    return found


def read_report(path, heads=None):
    """{pin: hold slack in ps}, the worst over path groups. With heads, the file holds one
    report through each chain head, and the slack is keyed by the head."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    slacks = {}
    seen = []
    key = None
    for line in Path(path).read_text().splitlines():
        if heads is not None and line.startswith("through "):
            key = line.split()[1]
            seen.append(key)
            continue
        match = END_LINE.match(line)
        if match:
            pin = key if heads is not None else match.group(1)
            if pin is None:
                fail(f"{path}: a path ahead of the first chain")
            slacks[pin] = min(float(match.group(5)), slacks.get(pin, math.inf))
        elif line.strip() and not REPORT_LINE.match(line):
            fail(f"{path}: unexpected line '{line}'")
    if heads is not None and seen != heads:
        fail(f"{path} reports other chains than the list of heads")
    if heads is None and not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def session(directory, prefix, corners, heads):
    """{pin: slack} of a session, the worst over its corners."""
    merged = {}
    for corner in corners:
        for report, listed in ((f"{prefix}.{corner}.end", None), (f"{prefix}.{corner}.through", heads)):
            for pin, slack in read_report(directory / report, listed).items():
                merged[pin] = min(slack, merged.get(pin, math.inf))
    return merged


def quantile(values, share):
    """Nearest-rank quantile of sorted values."""
    return values[max(1, math.ceil(share / 100 * len(values))) - 1]


def figures(values):
    values = sorted(values)
    return [len(values), sum(values) / len(values)] + [quantile(values, share) for share in QUANTILES] + [values[-1]]


def table(title, rows):
    lines = [title, f"{'':28} {'count':>6} {'mean':>7} {'p50':>7} {'p90':>7} {'p99':>7} {'p99.9':>7} {'worst':>7}"]
    for label, values in rows:
        count, *rest = figures(values)
        lines.append(f"{label:28} {count:6} " + " ".join(f"{value:7.1f}" for value in rest))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the sessions timed")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--heads", required=True, help="chain heads into logic, written for the sessions")
    parser.add_argument("--stage-def", action="append", default=[], metavar="STAGE=DEF",
                        help="DEF written at the end of a repair stage, in flow order")
    parser.add_argument("--sessions", help="folder of the session reports; without it only the heads are written")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the flow's repairs, in ps")
    parser.add_argument("--eco-margin", type=float, default=5.0, help="hold margin of the ECO, in ps")
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args()

    directions = hold_buffers.lef_directions(args.lef)
    instances, drivers, loads = hold_buffers.read_def(args.def_file, directions)
    repaired = repaired_endpoints(instances, drivers, loads)
    heads = [pin for label, pin in repaired if label == "other"]
    heads_text = "".join(f"{head}\n" for head in heads)
    heads_file = Path(args.heads)
    if not args.sessions:
        heads_file.parent.mkdir(parents=True, exist_ok=True)
        if not heads_file.exists() or heads_file.read_text() != heads_text:
            heads_file.write_text(heads_text)
        return
    if heads_file.read_text() != heads_text:
        fail(f"{heads_file} is not the list of {args.def_file}, so the sessions timed other chains")

    stage_defs = [tuple(item.split("=", 1)) for item in args.stage_def]
    if not stage_defs:
        fail("no --stage-def, so no endpoint can be put to its stage")
    origin = buffer_stages(stage_defs, placed_hold_buffers(args.def_file))
    stage_names = [stage for stage, _ in stage_defs]
    last_stage = {}
    for key, chain in repaired.items():
        made = [origin[name] for name in chain if origin[name] != "eco"]
        last_stage[key] = max(made, key=stage_names.index) if made else "eco"
    for stage in set(last_stage.values()) - set(ESTIMATE):
        fail(f"endpoints last repaired at {stage}, which no session estimates as it did")

    directory = Path(args.sessions)
    slacks = {}
    for mode in MODES:
        slacks["stage_cts", mode] = session(directory, f"stage_cts_{mode}", ("slow", "fast"), heads)
        slacks["stage_grt", mode] = session(directory, f"stage_grt_{mode}", ("slow", "fast"), heads)
        slacks["ff_grt", mode] = session(directory, f"ff_grt_{mode}", ("FF",), heads)
        slacks["ff_spef", mode] = session(directory, f"ff_spef_{mode}", ("FF",), heads)
        for corner in SIGNOFF_CORNERS:
            slacks[corner, mode] = session(directory, f"signoff_{mode}_{corner}", (corner,), heads)

    def losses(label, mode, corner, stages=ESTIMATE, estimate=None):
        """Stage slack less sign-off slack of the class's endpoints that both sides time."""
        found = []
        for (kind, pin), stage in last_stage.items():
            if kind != label or stage not in stages:
                continue
            at_stage = slacks[estimate or ESTIMATE[stage], mode].get(pin)
            at_signoff = slacks[corner, mode].get(pin)
            if at_stage is not None and at_signoff is not None:
                found.append(at_stage - at_signoff)
        return found

    buffers = collections.Counter(origin.values())
    lines = [f"Hold slack movement of the repaired endpoints of {args.def_file}", "",
             "Hold buffers by the stage that inserted them: " +
             ", ".join(f"{stage} {buffers[stage]}" for stage in stage_names + ["eco"]), "",
             "Repaired endpoints by the stage that last repaired them (other: chains into logic, timed "
             "through the first buffer)",
             f"{'':8}" + "".join(f"{stage:>8}" for stage in ESTIMATE)]
    for label in CLASSES:
        counts = collections.Counter(stage for (kind, _), stage in last_stage.items() if kind == label)
        lines.append(f"{label:8}" + "".join(f"{counts[stage]:8}" for stage in ESTIMATE))
    lines.append("")

    lines.append("Repaired endpoints without a hold check in the mode, at the stage (global-routing estimate) "
                 "and at sign-off FF")
    for mode in MODES:
        for label in CLASSES:
            pins = [pin for kind, pin in last_stage if kind == label]
            untimed_stage = sum(pin not in slacks["stage_grt", mode] for pin in pins)
            untimed_signoff = sum(pin not in slacks["FF", mode] for pin in pins)
            lines.append(f"  {mode:6} {label:6} {untimed_stage:6} {untimed_signoff:6} of {len(pins)}")
    lines.append("")

    lines.append("Loss in ps: stage slack less sign-off slack, positive where the stage was optimistic. The stage "
                 "slack is the worst over its slow and fast corners, as the repair saw it.")
    lines.append("")
    rows = [(f"{label} {mode} {corner}", losses(label, mode, corner))
            for label in CLASSES for mode in MODES for corner in SIGNOFF_CORNERS]
    lines += table("Each endpoint against the estimate of the stage that last repaired it", rows)
    for mode in MODES:
        rows = [(f"{label} {stage} {corner}", losses(label, mode, corner, (stage,)))
                for label in CLASSES for stage in ESTIMATE for corner in SIGNOFF_CORNERS]
        lines += table(f"The same by stage, {mode}",
                       [row for row in rows if row[1]])
    for mode in MODES:
        rows = [(f"{label} {corner}", losses(label, mode, corner, estimate="stage_grt"))
                for label in CLASSES for corner in SIGNOFF_CORNERS]
        lines += table(f"Every endpoint against the global-routing estimate, {mode}", [row for row in rows if row[1]])

    # The loss at FF in three steps: the repair's two corners with the kit's Liberty to FF alone
    # with the corrected Liberty, the estimate to the extraction, and the router's timer to sign-off's.
    steps = (("corners, Liberty", "stage_grt", "ff_grt"), ("estimate, extraction", "ff_grt", "ff_spef"),
             ("timer", "ff_spef", "FF"), ("whole", "stage_grt", "FF"))
    for mode in MODES:
        rows = []
        for label in CLASSES:
            for name, before, after in steps:
                values = [slacks[before, mode][pin] - slacks[after, mode][pin] for kind, pin in last_stage
                          if kind == label and pin in slacks[before, mode] and pin in slacks[after, mode]]
                if values:
                    rows.append((f"{label} {name}", values))
        lines += table(f"The loss at FF in steps, every endpoint against the global-routing estimate, {mode}", rows)

    # A margin M covers an endpoint whose loss is at most M, since the repair leaves it at M or
    # more at the stage and sign-off asks for 0 after the 8 ps uncertainty. The ECO takes over
    # where the loss is above M less its own margin.
    def worst_losses(estimate=None):
        found = {}
        for (kind, pin), stage in last_stage.items():
            values = [slacks[estimate or ESTIMATE[stage], mode][pin] - slacks[corner, mode][pin]
                      for mode in MODES for corner in SIGNOFF_CORNERS
                      if pin in slacks[estimate or ESTIMATE[stage], mode] and pin in slacks[corner, mode]]
            if values:
                found[kind, pin] = max(values)
        return found

    own = worst_losses()
    routed = worst_losses("stage_grt")
    rows = [(label, [loss for (kind, _), loss in own.items() if kind == label]) for label in CLASSES]
    rows += [("all", list(own.values())), ("all, global-routing estimate", list(routed.values()))]
    lines += table("Worst loss of each endpoint over modes and corners, against its own stage", rows)
    lines.append(f"Endpoints left if each had been repaired to exactly M at its own stage: missing hold at sign-off "
                 f"(loss > M) and repaired by the ECO (loss > M - {args.eco_margin:g})")
    lines.append(f"{'M (ps)':8}" + "".join(f"{label:>14}" for label in CLASSES + ("all",)))
    proposed = math.ceil(quantile(sorted(own.values()), 99.9))
    for margin in sorted({0, 2, 4, 5, 6, 8, 10, 12, 15, 18, 20, 22, 25, 30, proposed, math.ceil(args.margin)}):
        cells = []
        for label in CLASSES + ("all",):
            values = [loss for (kind, _), loss in own.items() if label in ("all", kind)]
            cells.append(f"{sum(loss > margin for loss in values):6} {sum(loss > margin - args.eco_margin for loss in values):6}")
        lines.append(f"{margin:<8}" + " ".join(f"{cell:>13}" for cell in cells))
    lines.append("")
    lines.append(f"Margin that covers 99.9 % of the repaired endpoints at every corner and mode: {proposed} ps")

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text)


if __name__ == "__main__":
    main()
