#!/usr/bin/env python3
"""Run named check commands and print one verdict line a check and a closing count.

Arguments are NAME=COMMAND. A '--lane' argument starts another lane: the checks of one lane run
in order, and the lanes run side by side. With more than one lane, each check's output goes to
build/checks/NAME.log and is printed whole when the check ends.

A failing check whose name stands as a key in signoff/pending is an open item: it is printed
as such and does not fail the run. A listed check that passes is reported so that its row can go."""
import pathlib
import subprocess
import sys
import threading
import time


def read_lanes(arguments):
    lanes = [[]]
    for argument in arguments:
        if argument == "--lane":
            if lanes[-1]:
                lanes.append([])
            continue
        name, separator, command = argument.partition("=")
        if not separator or not command:
            raise ValueError(f"cannot read '{argument}', expected NAME=COMMAND")
        lanes[-1].append((name, command))
    return [lane for lane in lanes if lane]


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
    printing = threading.Lock()
    log_folder = pathlib.Path("build/checks")
    side_by_side = len(lanes) > 1
    if side_by_side:
        log_folder.mkdir(parents=True, exist_ok=True)

    def run_check(name, command):
        start = time.monotonic()
        if side_by_side:
            log_path = log_folder / f"{name}.log"
            with printing:
                print(f"=== {name}: started, output in {log_path}", flush=True)
            with open(log_path, "w") as log:
                status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
        else:
            print(f"=== {name}: {command}", flush=True)
            status = subprocess.run(command, shell=True).returncode
        seconds = time.monotonic() - start
        if status == 0 and name in pending:
            verdict = "PASS (signoff/pending still lists it: remove the row)"
        elif status == 0:
            verdict = "PASS"
        elif name in pending:
            verdict = f"OPEN (exit {status}, listed in signoff/pending: {pending[name]})"
        else:
            verdict = f"FAIL (exit {status})"
        with printing:
            if side_by_side:
                print(f"=== {name}: {command}")
                print(log_path.read_text(errors="replace"), end="")
            print(f"=== {name}: {verdict} in {seconds:.0f} s", flush=True)
        results[name] = (verdict, seconds)

    def run_lane(lane):
        for name, command in lane:
            run_check(name, command)

    start = time.monotonic()
    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in lanes]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    print()
    for lane in lanes:
        for name, _ in lane:
            verdict, seconds = results[name]
            print(f"{verdict.split()[0]:4}  {seconds:6.0f} s  {name}")
    passed = sum(1 for verdict, _ in results.values() if verdict.startswith("PASS"))
    listed = sum(1 for verdict, _ in results.values() if verdict.startswith("OPEN"))
    failed = len(results) - passed - listed
    print(f"{listed} open and listed in signoff/pending")
    print(f"{passed} passed, {failed} failed, in {time.monotonic() - start:.0f} s")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
