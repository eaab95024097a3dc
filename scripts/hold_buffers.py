#!/usr/bin/env python3
"""Hold buffers of the routed layout by what they feed, and the hold paths through a sample of them."""

import argparse
import collections
import json
import random
import re
import statistics
import sys
from pathlib import Path

# The flow's hold repair names every buffer it inserts hold<N>. Setup repair and the port
# buffers use the same HB cells under other names, so the name decides and not the cell. A later
# repair may size a hold buffer up to a plain buffer, which keeps its name.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_CELL = re.compile(r"^(HB\dxp67|BUFx\d+\w*)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(S?DF\w+|DH\w+|DL\w+|ASYNC_DFF\w+)_ASAP7_75t_\w+$")
SRAM = re.compile(r"^fakeram\w*$")
CLASSES = ("scan", "data", "sram", "other")
CLASS_NAMES = {"scan": "scan links (SI)", "data": "flop data inputs (D)", "sram": "SRAM inputs", "other": "other"}

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def lef_directions(paths):
    """{master: {pin: direction}} from LEF macros."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    if not directions:
        sys.exit("hold_buffers: no LEF macro read")
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path, directions):
    """Instances {name: master}, net drivers {net: (instance, pin)} and net loads of a routed DEF.

    Output ports appear as loads of instance <port>."""
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    pins = {}
    section = None
    statement = []
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split(" + ")[0].split()
            if section == "COMPONENTS":
                instances[unescape(head[1])] = head[2]
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                pins[unescape(head[1])] = direction.group(1).lower() if direction else ""
            else:
                net = unescape(head[1])
                for owner, pin in CONNECTION.findall(text.split(" + ")[0]):
                    owner, pin = unescape(owner), unescape(pin)
                    if owner == "PIN":
                        if pins.get(pin) == "output":
                            loads[net].append(("<port>", pin))
                        elif pins.get(pin) == "input":
                            drivers[net] = ("<port>", pin)
                        continue
                    direction = directions.get(instances.get(owner, ""), {}).get(pin)
                    if direction is None:
                        sys.exit(f"hold_buffers: no LEF direction for pin {pin} of {owner} ({instances.get(owner)})")
                    if direction == "output":
                        drivers[net] = (owner, pin)
                    elif direction == "input":
                        loads[net].append((owner, pin))
    if len(instances) < 1000 or not loads:
        sys.exit(f"hold_buffers: {path} holds {len(instances)} components and {len(loads)} loaded nets")

    # Each instance's net on each pin, for following chains
    connections = collections.defaultdict(dict)
    for net, (owner, pin) in drivers.items():
        connections[owner][pin] = net
    for net, found in loads.items():
        for owner, pin in found:
            connections[owner][pin] = net
    return {name: (master, connections[name]) for name, master in instances.items()}, drivers, loads


def sink_class(instances, name, pin):
    if name == "<port>":
        return "other"
    master = instances[name][0]
    if SRAM.match(master):
        return "sram"
    if SCAN_FLOP.match(master) and pin == "SI":
        return "scan"
    if FLOP.match(master) and pin == "D":
        return "data"
    return "other"


def other_kind(instances, name, pin):
    """A finer label for sinks in the class other."""
    if name == "<port>":
        return "output port"
    master = instances[name][0]
    if master.startswith("ICG"):
        return f"clock gate {pin}"
    if FLOP.match(master):
        return f"flop {pin}"
    return "logic input"


def classify(instances, drivers, loads):
    """Class of every hold buffer, from the sinks that its chain of hold buffers reaches."""
    hold = {name for name, (master, _) in instances.items() if HOLD_NAME.match(name)}
    cells = collections.Counter(instances[name][0] for name in hold)
    odd = {cell: count for cell, count in cells.items() if not HOLD_CELL.match(cell)}
    if odd:
        sys.exit(f"hold_buffers: hold buffers of unexpected cells {odd}")

    sinks = {}

    def reach(name):
        if name in sinks:
            return sinks[name]
        found = []
        net = instances[name][1].get("Y")
        for load, pin in loads.get(net, []):
            if load in hold:
                found.extend(reach(load))
            else:
                found.append((load, pin))
        sinks[name] = found
        return found

    classes = {}
    mixed = 0
    for name in hold:
        reached = {sink_class(instances, load, pin) for load, pin in reach(name)}
        if not reached:
            sys.exit(f"hold_buffers: {name} drives nothing")
        if len(reached) > 1:
            mixed += 1
        for label in CLASSES:
            if label in reached:
                classes[name] = label
                break

    heads = [name for name in hold if drivers.get(instances[name][1].get("A"), ("", ""))[0] not in hold]
    return hold, cells, classes, sinks, heads, mixed


def sample_text(instances, classes, sinks, heads, size, seed):
    generator = random.Random(seed)
    lines = ["# class, first hold buffer's input, endpoint (- where the chain feeds logic, not a register)"]
    for label in CLASSES:
        chosen = [name for name in sorted(heads) if classes[name] == label]
        generator.shuffle(chosen)
        for name in chosen[:size]:
            ends = sorted((load, pin) for load, pin in sinks[name] if sink_class(instances, load, pin) == label)
            load, pin = ends[0]
            if label == "other":
                endpoint = "-"
            else:
                endpoint = f"{tcl_pattern(load)}/{pin}"
            lines.append(f"{label} {{{name}/A}} {{{endpoint}}}")
    return "\n".join(lines) + "\n"


def tcl_pattern(name):
    """An instance name as a pattern for get_pins, with its brackets escaped. A pin's brackets
    index a bus and stay as they are."""
    return re.sub(r"([\[\]*?])", r"\\\1", name)


def load_json_documents(path):
    """Every JSON document in a file of reports appended one after another."""
    text = Path(path).read_text()
    decoder = json.JSONDecoder()
    documents = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            sys.exit(f"hold_buffers: {path} is not a run of JSON reports: {error}")
        documents.append(document)
    return documents


def path_figures(check):
    """Hold figures of one reported path in ps, with its hold buffers' delay taken out.

    The buffers' delay runs from the first buffer's input to the last one's output, so it holds
    the wires between them too. The required time is the capture clock plus the register's hold
    time, the uncertainty and the pessimism term (crpr, negative for a credit)."""
    points = check["source_path"]
    launch_path = check.get("source_clock_path") or []
    capture_path = check.get("target_clock_path") or []
    if not points or not capture_path:
        sys.exit(f"hold_buffers: path to {check.get('endpoint')} has no data or capture clock points")
    launch_clock = launch_path[-1]["arrival"] if launch_path else points[0]["arrival"]
    capture_clock = capture_path[-1]["arrival"]

    removed = 0.0
    buffered_steps = set()
    index = 0
    while index < len(points):
        if HOLD_NAME.match(points[index].get("instance", "")):
            first = index
            while index + 1 < len(points) and HOLD_NAME.match(points[index + 1].get("instance", "")):
                index += 1
            removed += points[index]["arrival"] - points[first]["arrival"]
            buffered_steps.update(range(first, index))
        index += 1

    # Net delay outside the buffer runs, including the wires into and out of them
    wire = sum(after["arrival"] - before["arrival"]
               for step, (before, after) in enumerate(zip(points, points[1:]))
               if step not in buffered_steps and before.get("instance") != after.get("instance"))

    hold_time = check["margin"]
    crpr = check["crpr"]
    uncertainty = check["required_time"] - capture_clock - hold_time - crpr
    figures = {
        "slack": check["slack"],
        "removed": removed,
        "slack_without": check["slack"] - removed,
        "skew": capture_clock - launch_clock,
        "crpr": crpr,
        "hold_time": hold_time,
        "uncertainty": uncertainty,
        "data_without": check["data_arrival_time"] - launch_clock - removed,
        "wire": wire,
    }
    figures = {key: value * 1e12 for key, value in figures.items()}

    # Branches of the clock tree: the clock gate on each side (the clock root where there is
    # none) and the arrival where the two clock paths part
    def gate(path):
        gates = [point.get("instance") for point in path if point.get("cell", "").startswith("ICG")]
        return gates[-1] if gates else "root"
    shared = 0.0
    for launch_point, capture_point in zip(launch_path, capture_path):
        if launch_point.get("pin") != capture_point.get("pin"):
            break
        shared = launch_point["arrival"] * 1e12
    figures["launch_gate"] = gate(launch_path) if launch_path else "input port"
    figures["capture_gate"] = gate(capture_path)
    figures["shared"] = shared
    figures["port"] = not launch_path
    figures["endpoint"] = check["endpoint"]
    figures["startpoint"] = check["startpoint"]
    return figures


def median(values):
    return statistics.median(values) if values else float("nan")


def class_summary(label, figures, sampled, margin, reference_hold):
    """Medians and spread of one class, and what its buffers were put in for. A chain with no
    hold check in this mode is counted, not summarised.

    A chain short of the margin without its buffers but meeting hold is there for the margin
    alone. For each chain that misses hold, we ask whether it would meet hold with no skew after
    pessimism removal, or with the register hold time of a flop's D pin (the data class median).
    Wire on the data path only adds delay, so it is reported but never the cause."""
    lines = [f"  {CLASS_NAMES[label]}: {sampled} chains sampled, {len(figures)} with a hold check in this mode"]
    if not figures:
        return "\n".join(lines)
    for key, title in (("slack", "hold slack"), ("removed", "hold buffers' delay"),
                       ("slack_without", "slack without the buffers"), ("skew", "skew, capture minus launch"),
                       ("crpr", "pessimism term (crpr)"), ("hold_time", "register hold time"),
                       ("data_without", "launch to endpoint without the buffers"),
                       ("wire", "wire in the path without the buffers")):
        values = sorted(figure[key] for figure in figures)
        lines.append(f"    {title:40} median {median(values):7.1f}  "
                     f"10% {values[len(values) // 10]:7.1f}  90% {values[(len(values) * 9) // 10]:7.1f} ps")
    effective = sorted(figure["skew"] + figure["crpr"] for figure in figures)
    lines.append(f"    {'skew less pessimism removal':40} median {median(effective):7.1f} ps")
    below = {limit: sum(figure["slack_without"] < limit for figure in figures) for limit in (0, margin / 2, margin)}
    lines.append("    without the buffers, slack below " +
                 ", ".join(f"{limit:g} ps: {count}" for limit, count in below.items()))
    short = [figure for figure in figures if figure["slack_without"] < margin]
    if short:
        ratio = median([figure["removed"] / (margin - figure["slack_without"]) for figure in short])
        lines.append(f"    buffers' delay over the shortfall to the margin, median {ratio:.1f}")
    missing = [figure for figure in short if figure["slack_without"] < 0]
    no_skew = sum(figure["slack_without"] + max(figure["skew"] + figure["crpr"], 0.0) >= 0 for figure in missing)
    data_hold = sum(figure["slack_without"] + figure["hold_time"] - reference_hold >= 0 for figure in missing)
    lines.append(f"    short of the margin without the buffers {len(short)}: {len(short) - len(missing)} meet hold "
                 f"(the margin alone), {len(missing)} miss it")
    lines.append(f"    of those that miss, meeting hold with no skew {no_skew}, "
                 f"with a {reference_hold:.1f} ps hold time {data_hold}")
    ports = sum(figure["port"] for figure in figures)
    if ports:
        lines.append(f"    starting at an input port: {ports}")

    # Skew by branch: both ends behind one clock gate, behind two, or from a port
    kinds = collections.defaultdict(list)
    for figure in figures:
        if figure["port"]:
            kind = "from an input port"
        elif figure["launch_gate"] == figure["capture_gate"]:
            kind = "one clock gate"
        else:
            kind = "two clock gates"
        kinds[kind].append(figure)
    for kind, members in sorted(kinds.items()):
        lines.append(f"    {kind:28} {len(members):4} chains, skew less pessimism removal median "
                     f"{median([m['skew'] + m['crpr'] for m in members]):6.1f} ps, clock paths shared up to "
                     f"{median([m['shared'] for m in members]):6.1f} ps")
    pairs = collections.Counter((figure["launch_gate"], figure["capture_gate"]) for figure in figures
                                if figure["launch_gate"] != figure["capture_gate"])
    for (launch, capture), count in pairs.most_common(5):
        skews = [f["skew"] + f["crpr"] for f in figures if (f["launch_gate"], f["capture_gate"]) == (launch, capture)]
        lines.append(f"    {count:4} from {launch} to {capture}, skew less pessimism removal median {median(skews):6.1f} ps")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the counts and the sample")
    parser.add_argument("--sample-size", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--paths", action="append", default=[], metavar="JSON",
                        help="the sampled chains' hold paths as a timing session reported them")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the flow's repair, in ps")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    directions = lef_directions(args.lef)
    instances, drivers, loads = read_def(args.def_file, directions)
    hold, cells, classes, sinks, heads, mixed = classify(instances, drivers, loads)

    counts = collections.Counter(classes.values())
    others = collections.Counter()
    for name, label in classes.items():
        if label == "other":
            for load, pin in sinks[name]:
                others[other_kind(instances, load, pin)] += 1
    lines = [f"hold buffers {len(hold)} in {len(heads)} chains, cells " +
             ", ".join(f"{cell} {count}" for cell, count in cells.most_common())]
    for label in CLASSES:
        lines.append(f"  {CLASS_NAMES[label]:24} {counts[label]:6}")
    lines.append(f"  feeding more than one class {mixed} (counted in the first of scan, data, sram, other)")
    lines.append("  sinks of the class other: " + ", ".join(f"{kind} {count}" for kind, count in others.most_common()))
    chain_lengths = collections.Counter()
    for name in heads:
        length, current = 1, name
        while True:
            net = instances[current][1].get("Y")
            following = [load for load, _ in loads.get(net, []) if load in hold]
            if not following:
                break
            current = following[0]
            length += 1
        chain_lengths[classes[name], length] += 1
    for label in CLASSES:
        spread = sorted((length, count) for (kind, length), count in chain_lengths.items() if kind == label)
        lines.append(f"  chain lengths, {CLASS_NAMES[label]}: " + ", ".join(f"{length}: {count}" for length, count in spread))
    (out / "hold_counts.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # An unchanged sample is not written again, so that make does not rerun the sessions. Hold
    # buffer names repeat from one layout to the next, and an older layout's sample would still
    # resolve to paths. Once the sessions have reported, the sample must be this layout's own.
    sample_file = out / "hold_sample.txt"
    expected = sample_text(instances, classes, sinks, heads, args.sample_size, args.seed)
    current = sample_file.read_text() if sample_file.exists() else None
    if args.paths and current != expected:
        sys.exit(f"hold_buffers: {sample_file} is not the sample of {args.def_file}, so the sessions read "
                 f"another layout's chains. Remove it and run the sessions again.")
    if current != expected:
        sample_file.write_text(expected)

    sample = [line.split()[0] for line in expected.splitlines() if not line.startswith("#")]
    for json_path in args.paths:
        documents = load_json_documents(json_path)
        if len(documents) != len(sample):
            sys.exit(f"hold_buffers: {json_path} holds {len(documents)} reports for {len(sample)} sampled chains")
        report = [f"sampled hold paths from {json_path}, margin {args.margin:g} ps"]
        by_class = {}
        for label in CLASSES:
            reported = [document.get("checks", []) for document, kind in zip(documents, sample) if kind == label]
            if not reported:
                sys.exit(f"hold_buffers: no sampled chain of class {label}")
            by_class[label] = (len(reported), [path_figures(checks[0]) for checks in reported if checks])
        if not by_class["data"][1]:
            sys.exit(f"hold_buffers: {json_path} has no timed chain into a D pin to take the hold time from")
        reference_hold = median([figure["hold_time"] for figure in by_class["data"][1]])
        for label in CLASSES:
            sampled, figures = by_class[label]
            report.append(class_summary(label, figures, sampled, args.margin, reference_hold))
        text = "\n".join(report) + "\n"
        (out / f"hold_paths_{Path(json_path).name.split('.')[0]}.txt").write_text(text)
        print(text)


if __name__ == "__main__":
    main()
