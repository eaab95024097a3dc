#!/usr/bin/env python3
"""Prove mutants of the RTL equal to the RTL they were drawn from (rtl/, or with --rtl the repaired
design's copy) with gatesyn and eqcheck, sequentially from reset.

Each mutant is a patch in tests/mutants whose first line says that it is a deliberate mutant and
whose second line names the units that the proof leaves as black boxes. For every patch we copy
rtl/ twice into WORK/NAME, apply the patch to one copy and run two eqcheck jobs:

  synthesis  the mutant's netlist against the mutant's RTL, mode replace, as make equiv does
  reset      the same netlist against the frozen RTL, mode reset, from 4 ticks of core_rst_n

The second job is the proof. The first one only shows that the netlist stands for the mutated RTL.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOP = "catmint_fru_proof"
WRAPPER = Path("tests/mutants/catmint_fru_proof.sv")
MISSING_DRIVERS = {"undriven", "z"}
VERDICT = re.compile(r"Verdict: .*")


def fail(text):
    sys.exit(f"mutant_proof: {text}")


def read_patch(path):
    lines = path.read_text().splitlines()
    if len(lines) < 3 or "deliberate mutant" not in lines[0].lower():
        fail(f"{path}: the first line must say that this is a deliberate mutant")
    match = re.match(r"Black boxes in the proof:\s*(.*)$", lines[1])
    if not match:
        fail(f"{path}: the second line must name the black boxes of the proof (or none)")
    boxes = match.group(1).split()
    return [] if boxes == ["none"] else boxes


def run_logged(command, cwd, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"{' '.join(command[:2])} failed in {cwd} (exit {status}):\n" + "\n".join(tail))


def check_findings(path):
    kinds = {line.split(None, 1)[0] for line in path.read_text().splitlines() if line.strip()}
    missing = sorted(kinds & MISSING_DRIVERS)
    if missing:
        fail(f"{path} names {', '.join(missing)}, a fault of the RTL rather than a free value")


def write_job(path, golden, candidate, mode, libraries, threads, wall, name):
    lines = [
        "input_paths:",
        f"  - ['in/{golden}.v', 'in/{golden}.v.boxes']",
        f"  - ['in/{candidate}.v', 'in/{golden}.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        f"mode: {mode}",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: [core_clk]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {core_rst_n: 0}",
        "reset_cycles: 4",
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        f"report_json: {name}.json",
        f"log_file: {name}.log",
        f"trace_vcd: {name}.vcd",
        "hints: ['in/stages']",
    ]
    path.write_text("\n".join(lines) + "\n")


def run_job(work, name):
    start = time.monotonic()
    with open(work / f"{name}.out", "w") as handle:
        status = subprocess.run(["eqcheck", "--config", f"{name}.yaml"], cwd=work, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    found = VERDICT.findall((work / f"{name}.out").read_text())
    verdict = found[-1] if found else "Verdict: none printed"
    why = ""
    report = work / f"{name}.json"
    if report.is_file():
        why = json.loads(report.read_text()).get("why", "")
    return status, seconds, verdict, why


def prove(patch, args, rtl_files, libraries):
    name = patch.stem
    boxes = read_patch(patch)
    work = args.work / name
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    sources = ["rtl/" + Path(file).name for file in rtl_files] + [WRAPPER.name]
    for copy in ("frozen", "mutant"):
        shutil.copytree(args.rtl, work / copy / "rtl")
        shutil.copy(WRAPPER, work / copy / WRAPPER.name)
    status = subprocess.run(["patch", "-p1", "--batch", "--forward", "-s", "-d", str(work / "mutant"), "-i",
                             str(patch.resolve())]).returncode
    if status != 0:
        fail(f"{patch} does not apply to rtl/")
    if subprocess.run(["diff", "-rq", "frozen/rtl", "mutant/rtl"], cwd=work, stdout=subprocess.DEVNULL).returncode != 1:
        fail(f"{patch} changes nothing in rtl/")

    lib_flags = [word for library in libraries for word in ("--lib", library)]
    box_flags = [word for box in boxes for word in ("--blackbox", box)]
    reference = ["gatesyn", "ref", "--top", TOP, *lib_flags, *box_flags]
    run_logged([*reference, "--findings", "../in/golden.findings", "-o", "../in/golden.v", *sources],
               work / "frozen", work / "golden_ref.log")
    run_logged([*reference, "--findings", "../in/mutant.findings", "-o", "../in/mutant.v", *sources],
               work / "mutant", work / "mutant_ref.log")
    check_findings(inputs / "golden.findings")
    check_findings(inputs / "mutant.findings")
    if (inputs / "golden.v.boxes").read_text() != (inputs / "mutant.v.boxes").read_text():
        fail(f"{name}: the two references have different black boxes")

    # Registers keep their RTL names, so that the search can pair most of them by name.
    run_logged(["gatesyn", "--top", TOP, *lib_flags, *box_flags, "--same-polarity", "--registers", "keep",
                "--provable", "--effort", "low", "--reset", "core_rst_n", "--threads", str(args.threads),
                "--stages", "../in/stages", "-o", "../in/net.v", *sources],
               work / "mutant", work / "synth.log")

    results = []
    for job, golden, mode in (("synthesis", "mutant", "replace"), ("reset", "golden", "reset")):
        write_job(work / f"{job}.yaml", golden, "net", mode, libraries, args.threads, args.wall, job)
        status, seconds, verdict, why = run_job(work, job)
        results.append((job, status, seconds, verdict, why))
        print(f"{name} {job}: exit {status} after {seconds:.0f} s; {verdict}", flush=True)
        if status not in (0, 1):
            print(f"{name} {job}: {why}", flush=True)
        if job == "synthesis" and status != 0:
            break
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("patches", type=Path, nargs="+")
    parser.add_argument("--work", type=Path, required=True, help="real folder of the runs")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="wall-clock budget of each eqcheck job, in seconds")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"),
                        help="RTL folder that the patches apply to, rtl/ or the repaired design's copy")
    parser.add_argument("--design", type=Path, default=Path("design.json"),
                        help="design description whose file list gives the RTL's order")
    parser.add_argument("--expect", choices=("equal", "different"), default="equal",
                        help="different: each mutant must be shown to differ, as a check of the proof itself")
    args = parser.parse_args()

    if args.work.resolve() != args.work.absolute():
        fail(f"{args.work} runs through a symbolic link; give its real path")
    if not args.lib:
        fail("no Liberty files given")
    design = json.loads(args.design.read_text())
    rtl_files = design["files"]

    passed = True
    lines = []
    for patch in args.patches:
        results = prove(patch, args, rtl_files, args.lib)
        statuses = {job: status for job, status, *_ in results}
        if args.expect == "equal":
            ok = statuses.get("synthesis") == 0 and statuses.get("reset") == 0
        else:
            ok = statuses.get("synthesis") == 0 and statuses.get("reset") == 1
        passed = passed and ok
        for job, status, seconds, verdict, _ in results:
            lines.append(f"{patch.stem}\t{job}\t{status}\t{seconds:.0f}\t{verdict}")
        lines.append(f"{patch.stem}\tresult\t{'as expected' if ok else 'NOT as expected'} ({args.expect})")

    summary = args.work / f"summary_{args.expect}.tsv"
    summary.write_text("\n".join(lines) + "\n")
    print(f"mutant_proof: {'PASS' if passed else 'FAIL'}, expecting {args.expect}; see {summary}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
