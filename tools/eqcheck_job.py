#!/usr/bin/env python3
"""Lay out an eqcheck run of a catmint_fru netlist against the RTL reference.

The reference (ref.v, ref.v.boxes, ref.findings) is written by `gatesyn ref` into WORK/in before this
runs. Here we copy the netlist into WORK/in without its scan outputs, link the synthesis stages as
hints and write WORK/job.yaml. eqcheck refuses symbolic links and inputs in its own folder, so WORK
must be a real path and every input lies in WORK/in.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

SCAN_OUTPUT = "scan_out"
CLOCKS = ["core_clk", "ring_clk"]
PHYSICAL = re.compile(r"^\s*((?:FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+)\s", re.M)
MISSING_DRIVERS = {"undriven", "z"}


def without_scan_output(text):
    """Turn the scan output port into a plain wire, so that the chains' ends are still driven."""
    header = re.search(r"\bmodule\s+catmint_fru\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("eqcheck_job: no module catmint_fru in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        sys.exit(f"eqcheck_job: the netlist has no port {SCAN_OUTPUT}")
    kept = ", ".join(port for port in ports if port != SCAN_OUTPUT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?\[[^\]]*\]\s*){SCAN_OUTPUT}\s*;", rf"wire\1{SCAN_OUTPUT};", text)
    if count != 1:
        sys.exit(f"eqcheck_job: expected one declaration of {SCAN_OUTPUT}, found {count}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True, help="real folder of the run")
    parser.add_argument("--stages", type=Path, help="the synthesis stages folder, as hints")
    parser.add_argument("--lib", type=Path, action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="wall-clock budget in seconds")
    args = parser.parse_args()

    work = args.work
    if work.resolve() != work.absolute():
        sys.exit(f"eqcheck_job: {work} runs through a symbolic link; give its real path")
    inputs = work / "in"
    for name in ("ref.v", "ref.v.boxes", "ref.findings"):
        if not (inputs / name).is_file():
            sys.exit(f"eqcheck_job: {inputs / name} is missing; write the reference first")

    text = args.netlist.read_text()
    (inputs / "net.v").write_text(without_scan_output(text))

    hints = []
    if args.stages:
        if not args.stages.is_dir():
            sys.exit(f"eqcheck_job: no stages folder at {args.stages}")
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.stages.resolve(), inputs / "stages")
        hints = ["in/stages"]

    # An x of the reference marks a value that the language leaves open: the arm that no branch of
    # a case or if chain takes, or a read past the end of an array whose depth is no power of two
    # (owed_beats, metas). Synthesis may pick any value there, so the job takes golden_x: dont_care.
    # Under golden_x: free the proof has to show that the indexes never pass the end, and the search
    # does not find that on its own.
    # An undriven net or a z also reads as x, but it is a fault of the RTL rather than a free choice,
    # so it stops the job instead of being let through.
    findings = [line.split(None, 1) for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()]
    missing = sorted({kind for kind, *_ in findings} & MISSING_DRIVERS)
    if missing:
        sys.exit(f"eqcheck_job: the reference findings name {', '.join(missing)}; see {inputs / 'ref.findings'}")
    open_values = [" ".join(finding) for finding in findings if finding[0] in ("x", "full_case", "parallel_case")]

    libraries = [str(path.resolve()) for path in args.lib]
    physical = sorted(set(PHYSICAL.findall(text)))

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'catmint_fru'",
        "verilog_design2_top: 'catmint_fru'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: [" + ", ".join(CLOCKS) + "]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {core_rst_n: 0, ring_rst_n: 0}",
        "reset_cycles: 4",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        lines.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    if physical:
        lines.append("ignored_cells: [" + ", ".join(physical) + "]")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: {work / 'job.yaml'}, {len(physical)} physical cell kinds ignored")
    for place in open_values:
        print(f"eqcheck_job: left to synthesis: {place}")


if __name__ == "__main__":
    main()
