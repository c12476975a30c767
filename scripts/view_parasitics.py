#!/usr/bin/env python3
"""Prints a sign-off run's parasitics file for a timing view, or nothing while that run has not judged
these layout files, so that the view falls back on the flow's own extraction."""
import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    run, spef = Path(args.run), Path(args.spef)
    if not run.is_file() or not spef.is_file():
        print(f"views: no sign-off run with {spef.name}, the flow's extraction stands in", file=sys.stderr)
        return 0
    judged = json.loads(run.read_text()).get("inputs", {})
    for name in args.files:
        digest = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        if judged.get(name) != digest:
            print(f"views: {args.run} did not judge this {name}, the flow's extraction stands in", file=sys.stderr)
            return 0
    print(spef)
    return 0


if __name__ == "__main__":
    sys.exit(main())
