#!/usr/bin/env python3
"""Run named check commands in order and print one verdict line a check and a closing count."""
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

    results = []
    for name, command in checks:
        print(f"=== {name}: {command}", flush=True)
        start = time.monotonic()
        status = subprocess.run(command, shell=True).returncode
        seconds = time.monotonic() - start
        verdict = "PASS" if status == 0 else f"FAIL (exit {status})"
        print(f"=== {name}: {verdict} in {seconds:.0f} s", flush=True)
        results.append((name, status, seconds))

    print()
    for name, status, seconds in results:
        print(f"{'pass' if status == 0 else 'FAIL'}  {seconds:6.0f} s  {name}")
    passed = sum(1 for _, status, _ in results if status == 0)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
