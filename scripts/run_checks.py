#!/usr/bin/env python3
"""Run named check commands in order and print one verdict line a check and a closing count.

A failing check whose name stands as a key in signoff/pending is an open item: it is printed
as such and does not fail the run. A listed check that passes is reported so that its row can go."""
import pathlib
import subprocess
import sys
import time


def main():
    checks = []
    for argument in sys.argv[1:]:
        name, separator, command = argument.partition("=")
        if not separator or not command:
            print(f"run_checks: cannot read '{argument}', expected NAME=COMMAND")
            return 2
        checks.append((name, command))
    if not checks:
        print("run_checks: no check given")
        return 2

    pending = {}
    pending_path = pathlib.Path("signoff/pending")
    if pending_path.exists():
        for line in pending_path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not line.startswith("#") and ":" not in fields[0]:
                pending[fields[0]] = fields[1] if len(fields) > 1 else ""

    results = []
    for name, command in checks:
        print(f"=== {name}: {command}", flush=True)
        start = time.monotonic()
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
        print(f"=== {name}: {verdict} in {seconds:.0f} s", flush=True)
        results.append((name, verdict, seconds))

    print()
    for name, verdict, seconds in results:
        print(f"{verdict.split()[0]:4}  {seconds:6.0f} s  {name}")
    passed = sum(1 for _, verdict, _ in results if verdict.startswith("PASS"))
    listed = sum(1 for _, verdict, _ in results if verdict.startswith("OPEN"))
    failed = len(results) - passed - listed
    print(f"{listed} open and listed in signoff/pending")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
