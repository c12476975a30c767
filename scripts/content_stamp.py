#!/usr/bin/env python3
"""Rewrite a stage's input stamp only when the content of its inputs or its settings change."""
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--settings", default="")
    args = parser.parse_args()

    lines = [f"settings {hashlib.sha256(args.settings.encode()).hexdigest()}"]
    for name in sorted(set(args.inputs)):
        path = Path(name)
        if not path.is_file():
            print(f"stamp: {args.stamp}: missing input {name}", file=sys.stderr)
            return 1
        lines.append(f"{digest(path)} {name}")
    text = "\n".join(lines) + "\n"

    stamp = Path(args.stamp)
    old = stamp.read_text().splitlines() if stamp.is_file() else []
    if old == text.splitlines():
        return 0

    changed = sorted(set(text.splitlines()) ^ set(old))
    names = sorted({"settings" if line.startswith("settings ") else line.split(" ", 1)[1] for line in changed})
    stage = stamp.name.removesuffix(".inputs")
    print(f"stamp: {stage} redone for {', '.join(names) if old else 'a first build'}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
