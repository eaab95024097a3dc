#!/usr/bin/env python3
"""Run one simulation and judge it by its exit code and its closing word."""
import argparse
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--pass-word", required=True)
    parser.add_argument("--expect-fail", action="store_true",
                        help="the run is a deliberate bad input and must fail")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print(f"{arguments.name}: no command")
        return 2

    log_path = pathlib.Path("build/sim") / f"{arguments.name}.log"
    log_path.parent.mkdir(parents=True, exist_ok=True)
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = log_path.read_text(errors="replace")
    lines = text.splitlines()
    passed = status == 0 and any(line.strip() == arguments.pass_word for line in lines[-20:])

    tail = "\n".join(lines[-15:])
    print(tail)
    if arguments.expect_fail:
        if passed:
            print(f"{arguments.name}: the bad input passed, so the check cannot tell (log {log_path})")
            return 1
        print(f"{arguments.name}: failed on the bad input as it must (exit {status}, log {log_path})")
        return 0
    if passed:
        print(f"{arguments.name}: pass (log {log_path})")
        return 0
    print(f"{arguments.name}: FAIL, exit {status} (log {log_path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
