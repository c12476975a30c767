#!/usr/bin/env python3
"""Writes an eqcheck job for a scan-stitched netlist against a gatesyn reference."""
import argparse
import re
import sys
from pathlib import Path


def strip_ports(text, top, ports):
    head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not head:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [name.strip() for name in head.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"eqcheck_job: ports {ports} not all found in the netlist header")
    text = text[:head.start(1)] + ",\n    ".join(kept) + text[head.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda m: "wire%s %s;" % (m.group(1) or "", port), text)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    netlist = Path(args.netlist).read_text()
    (args.out / "in" / "net.v").write_text(strip_ports(netlist, args.top, args.remove_port))

    boxes = args.out / "in" / "ref.v.boxes"
    golden = ["in/ref.v"] + (["in/ref.v.boxes"] if boxes.exists() else [])
    candidate = ["in/net.v"] + (["in/ref.v.boxes"] if boxes.exists() else [])
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    quote = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        f"  - {quote(golden)}",
        f"  - {quote(candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quote(args.libs.split())}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quote(args.clock)}",
        "hints: ['in/st']",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    (args.out / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
