#!/usr/bin/env python3
"""Run named check commands and print one verdict line a check and a closing count.

Arguments are NAME=COMMAND. A '--lane' argument starts another lane: the checks of one lane run
in order, and the lanes run side by side. '--after NAME' right after '--lane' holds that lane
until the check NAME of an earlier lane has ended, and fails its checks unrun unless NAME passed.
'--wait NAME,...' after '--lane' (and after '--after', if given) holds the lane until those checks
of earlier lanes have ended, whatever their verdict, so that heavy checks can take turns.
With more than one lane, each check's output goes to build/checks/NAME.log and is printed whole
when the check ends.

A failing check whose name stands as a key in signoff/pending is an open item: it is printed
as such and does not fail the run. A listed check that passes is reported so that its row can go."""
import pathlib
import subprocess
import sys
import threading
import time


class Lane:
    def __init__(self):
        self.after = None
        self.waits = []
        self.checks = []


def read_lanes(arguments):
    lanes = [Lane()]
    words = iter(arguments)
    for argument in words:
        if argument == "--lane":
            if lanes[-1].checks or lanes[-1].after or lanes[-1].waits:
                lanes.append(Lane())
            continue
        if argument == "--wait":
            awaited = next(words, "")
            if lanes[-1].checks or lanes[-1].waits or not awaited or "=" in awaited:
                raise ValueError("'--wait NAME,...' must follow '--lane' or '--after NAME' and name checks")
            lanes[-1].waits = awaited.split(",")
            continue
        if argument == "--after":
            awaited = next(words, "")
            if lanes[-1].checks or lanes[-1].after or lanes[-1].waits or not awaited or "=" in awaited:
                raise ValueError("'--after NAME' must follow '--lane' and name one check")
            lanes[-1].after = awaited
            continue
        name, separator, command = argument.partition("=")
        if not separator or not command:
            raise ValueError(f"cannot read '{argument}', expected NAME=COMMAND")
        lanes[-1].checks.append((name, command))
    lanes = [lane for lane in lanes if lane.checks]

    # A lane may only wait for a lane before it, so no two lanes can wait for each other.
    names = set()
    for lane in lanes:
        if lane.after and lane.after not in names:
            raise ValueError(f"'--after {lane.after}' names no check of an earlier lane")
        for awaited in lane.waits:
            if awaited not in names:
                raise ValueError(f"'--wait {awaited}' names no check of an earlier lane")
        for name, _ in lane.checks:
            if name in names:
                raise ValueError(f"check '{name}' is given twice")
            names.add(name)
    return lanes


def read_pending():
    pending = {}
    pending_path = pathlib.Path("signoff/pending")
    if pending_path.exists():
        for line in pending_path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not line.startswith("#") and ":" not in fields[0]:
                pending[fields[0]] = fields[1] if len(fields) > 1 else ""
    return pending


def main():
    try:
        lanes = read_lanes(sys.argv[1:])
    except ValueError as error:
        print(f"run_checks: {error}")
        return 2
    if not lanes:
        print("run_checks: no check given")
        return 2

    pending = read_pending()
    results = {}
    ended = {name: threading.Event() for lane in lanes for name, _ in lane.checks}
    printing = threading.Lock()
    log_folder = pathlib.Path("build/checks")
    side_by_side = len(lanes) > 1
    if side_by_side:
        log_folder.mkdir(parents=True, exist_ok=True)

    # outcome is the exit status, or the reason why the check did not run
    def report(name, outcome, started, seconds, command=None, log_path=None):
        failure = f"exit {outcome}" if isinstance(outcome, int) else outcome
        if outcome == 0 and name in pending:
            verdict = "PASS (signoff/pending still lists it: remove the row)"
        elif outcome == 0:
            verdict = "PASS"
        elif name in pending:
            verdict = f"OPEN ({failure}, listed in signoff/pending: {pending[name]})"
        else:
            verdict = f"FAIL ({failure})"
        results[name] = (verdict, started, seconds)
        with printing:
            if log_path:
                print(f"=== {name}: {command}")
                print(log_path.read_text(errors="replace"), end="")
            print(f"=== {name}: {verdict} in {seconds:.0f} s, started at {started:.0f} s", flush=True)
        ended[name].set()

    def run_check(name, command):
        start = time.monotonic()
        log_path = log_folder / f"{name}.log" if side_by_side else None
        try:
            if log_path:
                with printing:
                    print(f"=== {name}: started, output in {log_path}", flush=True)
                with open(log_path, "w") as log:
                    status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
            else:
                print(f"=== {name}: {command}", flush=True)
                status = subprocess.run(command, shell=True).returncode
        except OSError as error:
            status, log_path = f"could not start: {error}", None
        report(name, status, start - run_start, time.monotonic() - start, command, log_path)

    def run_lane(lane):
        try:
            if lane.after:
                ended[lane.after].wait()
                if not results[lane.after][0].startswith("PASS"):
                    for name, _ in lane.checks:
                        reason = f"not run, since {lane.after} did not pass"
                        (log_folder / f"{name}.log").write_text(reason + "\n")
                        report(name, reason, time.monotonic() - run_start, 0)
                    return
            for awaited in lane.waits:
                ended[awaited].wait()
            for name, command in lane.checks:
                run_check(name, command)
        finally:
            # A lane that stopped on an error (such as a closed output) must not leave a lane
            # waiting for ever for one of its checks.
            for name, _ in lane.checks:
                results.setdefault(name, ("FAIL (the lane stopped on an error)", time.monotonic() - run_start, 0))
                ended[name].set()

    run_start = time.monotonic()
    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in lanes]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    print()
    print("verdict  start  seconds  check")
    for lane in lanes:
        for name, _ in lane.checks:
            verdict, started, seconds = results[name]
            print(f"{verdict.split()[0]:7}  {started:5.0f}  {seconds:7.0f}  {name}")
    passed = sum(1 for verdict, _, _ in results.values() if verdict.startswith("PASS"))
    listed = sum(1 for verdict, _, _ in results.values() if verdict.startswith("OPEN"))
    failed = len(results) - passed - listed
    print(f"{listed} open and listed in signoff/pending")
    print(f"{passed} passed, {failed} failed, in {time.monotonic() - run_start:.0f} s")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
