#!/usr/bin/env python3
"""Rewrite a stage stamp only when the hashes of its inputs or its settings change."""
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP FILE... [-- SETTING...]")
    stamp = pathlib.Path(argv[1])
    rest = argv[2:]
    if "--" in rest:
        split = rest.index("--")
        files, settings = rest[:split], rest[split + 1:]
    else:
        files, settings = rest, []

    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        file_hash = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_hash}  {name}")
    for setting in settings:
        lines.append(f"setting  {setting}")
    text = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main(sys.argv)
