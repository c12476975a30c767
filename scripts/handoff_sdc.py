#!/usr/bin/env python3
"""Write each mode's hand-off SDC, one file a corner, with the sign-off helper's answer written out."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

HELPER = "/opt/signoff/sdc.tcl"
HELPER_SOURCE = re.compile(r"^[ \t]*source[ \t]+" + re.escape(HELPER) + r"[ \t]*\n", re.M)
AT_MEAN = re.compile(r"\[\s*at_mean_arrival\s+\{?([^\s\]\}]+)\}?\s*\]")
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]*)\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]")

# Anything that reaches outside the hand-off folder or back into the helper. Pin names hold no spaces,
# so a word followed by a blank is a command.
OUTSIDE = re.compile(r"(?:^|[\s\[;{])(source|include|read_sdc|exec|open|load|package|at_mean_arrival|"
                     r"mean_clock_arrival)\s|::env|\benv\(|/opt/|\$env", re.M)


def modes(config):
    """{mode: [sdc files]} from the sign-off configuration and the file that it includes."""
    settings = tomllib.loads(Path(config).read_text())
    entries = list(settings.get("mode", []))
    included = settings.get("include", [])
    values = settings.get("vars", {})
    for name in [included] if isinstance(included, str) else included:
        for key, value in values.items():
            name = name.replace(f"${key}", value)
        entries += tomllib.loads(Path(name).read_text()).get("mode", [])
    found = {entry["name"]: entry["sdc"] for entry in entries}
    if not found:
        raise ValueError(f"{config} names no [[mode]]")
    return found


def references(effective):
    """{clock: reference pin} of the port delays in the constraints that sign-off's timer held."""
    found = {}
    for clock, pin in REFERENCE.findall(Path(effective).read_text()):
        found.setdefault(clock, set()).add(pin)
    several = {clock: pins for clock, pins in found.items() if len(pins) > 1}
    if several:
        raise ValueError(f"{effective}: more than one reference pin for {', '.join(sorted(several))}")
    return {clock: pins.pop() for clock, pins in found.items()}


def outside(text):
    code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    return sorted({match.group(0).strip(" \t\n[;{") for match in OUTSIDE.finditer(code)})


SYNTHESIS_BRANCH = re.compile(r"^([ \t]*)if \{\[info exists ::env\(SDC_SYNTHESIS\)\]\} \{\n", re.M)


def closing_brace(text, start):
    """Index of the brace that closes the one opened just before start."""
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in the constraints")


def without_synthesis(text):
    """The constraints as sign-off reads them: a branch that only synthesis takes is replaced by its else."""
    while True:
        match = SYNTHESIS_BRANCH.search(text)
        if not match:
            return text
        end = closing_brace(text, match.end())
        rest = re.match(r"\} else \{\n", text[end:])
        if not rest:
            raise ValueError("a synthesis branch of the constraints has no else")
        body_start = end + rest.end()
        body_end = closing_brace(text, body_start)
        indent = match.group(1) + "    "
        body = "".join(line[len(indent):] if line.startswith(indent) else line
                       for line in text[body_start:body_end].splitlines(keepends=True))
        after = text.index("\n", body_end) + 1 if "\n" in text[body_end:] else len(text)
        text = text[:match.start()] + body + text[after:]


def written_out(text, corner, pins):
    text = without_synthesis(text)
    if not HELPER_SOURCE.search(text):
        raise ValueError(f"the constraints do not source {HELPER} on a line of its own")

    def answer(match):
        clock = match.group(1)
        if clock not in pins:
            raise ValueError(f"sign-off's constraints at {corner} have no reference pin for clock {clock}")
        return "[list -clock %s -reference_pin [get_pins {%s}]]" % (clock, pins[clock])

    note = f"# the register nearest the mean clock arrival at {corner}, as sign-off found it\n"
    text = AT_MEAN.sub(answer, HELPER_SOURCE.sub(note, text, count=1))
    left = outside(text)
    if left:
        raise ValueError(f"the written SDC still reaches outside: {' '.join(left)}")
    return text.rstrip("\n") + "\n\n# the clock tree is built\nset_propagated_clock [all_clocks]\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", action="append", default=[], metavar="FOLDER=PERIOD",
                        help="a further speed grade: the same files with the functional period preset, in FOLDER")
    args = parser.parse_args()
    grades = []
    for grade in args.grade:
        folder, _, period = grade.partition("=")
        try:
            grades.append((Path(folder), float(period)))
        except ValueError:
            parser.error(f"--grade {grade}: the period is not a number")

    timing = Path(args.timing)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    for mode, files in modes(args.config).items():
        corners = sorted(path.parent.name for path in timing.glob(f"{mode}/*/effective.sdc"))
        if not corners:
            failures.append(f"{timing}/{mode} holds no corner's constraints")
            continue
        text = "".join(Path(name).read_text().rstrip("\n") + "\n\n" for name in files)
        for corner in corners:
            try:
                pins = references(timing / mode / corner / "effective.sdc")
                target = out / f"{args.level}_{mode}_{corner}.sdc"
                written = written_out(text, corner, pins)
                target.write_text(written)
                for folder, period in grades:
                    folder.mkdir(parents=True, exist_ok=True)
                    if re.search(r"^set sdc_period ", written, re.M):
                        # a mode with a period of its own, such as scan shift, is the same in every grade
                        (folder / target.name).write_text(written)
                    elif re.search(r"^if \{!\[info exists sdc_period\]\}", written, re.M):
                        preset = f"# speed grade of {period:g} ns, preset ahead of the mode's own period\n"
                        (folder / target.name).write_text(preset + f"set sdc_period {period:g}\n\n" + written)
                    else:
                        raise ValueError("the constraints set no sdc_period")
            except ValueError as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            print(f"handoff_sdc: {target}, reference {', '.join(f'{clock} {pin}' for clock, pin in pins.items())}")
    for failure in failures:
        print(f"handoff_sdc: {args.level} {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
