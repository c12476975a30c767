#!/usr/bin/env python3
"""Stop a hand-off unless the sign-off run judged exactly these layout files."""
import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    run = json.loads(Path(args.run).read_text())
    judged = run.get("inputs", {})
    failures = []
    for name in args.files:
        digest = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        if name not in judged:
            failures.append(f"{name} is not among the files that {args.run} judged")
        elif judged[name] != digest:
            failures.append(f"{name} has changed since {args.run} judged it")
    print(f"{run['name']}: sign-off verdict {run['verdict']}{', release' if run.get('release') else ''}")
    for failure in failures:
        print(f"handoff: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
