#!/usr/bin/env python3
"""Content stamp for make: writes OUT with a hash of the named files' contents, and only when
that hash changed, so a rule that depends on OUT reruns when an input's content changes and not
when only its date does (as in a fresh checkout beside a kept build folder).

A missing input is an error, never an empty hash.
"""
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 3:
        print("usage: stamp.py OUT FILE...", file=sys.stderr)
        return 2
    out = pathlib.Path(argv[1])
    lines = []
    for name in sorted(set(argv[2:])):
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp: input {name} is missing", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}\n")
    text = "".join(lines)
    if out.is_file() and out.read_text() == text:
        return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"stamp: {out} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
