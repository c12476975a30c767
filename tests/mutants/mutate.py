#!/usr/bin/env python3
"""Copies of the RTL with one mutant each, one folder a mutant; the drawn ones as the sign-off draw describes them."""
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The draw inverts pin Q of the $dff that Yosys makes of the sample register. The enable is a multiplexer in
# front of that $dff, so the held value passes the inversion too and flips at every edge without a word.
SAMPLE_REGISTER = """\
    if (smp_valid) begin
      sample_first_q <= smp_first;
      sample_last_q <= smp_last;
      sample_data_q <= smp_data;
    end"""

SAMPLE_REGISTER_INVERTED = """\
    if (smp_valid) begin
      sample_first_q <= smp_first;
      sample_last_q <= smp_last;
    end
    sample_data_stored <= smp_valid ? smp_data : sample_data_q;"""

# name: (file, [(text, replacement)], what it changes, in the draw's words where it was drawn)
MUTANTS = {
    "sample_bit_inverted": ("rtl/bf_input_stage.sv", [
        ("  logic [15:0]          sample_data_q;\n",
         "  logic [15:0]          sample_data_q;\n  logic [15:0]          sample_data_stored;\n"
         "  assign sample_data_q = sample_data_stored ^ 16'h0001;\n"),
        (SAMPLE_REGISTER, SAMPLE_REGISTER_INVERTED),
    ], "u_input_stage.sample_data_q[0] inverted (Yosys's $dff, pin Q, bit 0 of 16)"),
    "beam_load_reset_stuck": ("rtl/bf_input_stage.sv", [
        ("beam_load <= reset_n_q & mac_valid & mac_last;", "beam_load <= 1'b1 & mac_valid & mac_last;"),
    ], "u_input_stage.reset_n_q stuck at 1 in 'reset_n_q & mac_valid', in the logic of u_input_stage.beam_load"),
    "detector_run_stuck": ("rtl/bf_detector.sv", [
        ("    end else if (count == LAST_SELECT) begin\n      run <= 1'b0;\n",
         "    end else if (count == LAST_SELECT) begin\n      run <= 1'b1;\n"),
    ], "line 52, the value after 'run <= 1'b0;' stuck at 1, in u_beamformer_3.u_detector.run"),
    # not drawn: a receiver that passes early words, which the spacing proof must fail on
    "early_words_passed": ("rtl/top_receiver.sv", [
        ("      if (gap < GAP_FULL) begin\n", "      if (1'b0) begin\n"),
    ], "u_receiver's check of early sample words taken out"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--suffix", default="", help="added to the mutated module's name, to stand beside the design")
    parser.add_argument("names", nargs="*", default=sorted(MUTANTS))
    args = parser.parse_args()

    for name in args.names:
        if name not in MUTANTS:
            sys.exit(f"mutate: no mutant {name}; known: {', '.join(sorted(MUTANTS))}")
        path, changes, words = MUTANTS[name]
        text = (ROOT / path).read_text()
        for old, new in changes:
            if text.count(old) != 1:
                sys.exit(f"mutate: {path} holds the text of {name} {text.count(old)} times, not once")
            text = text.replace(old, new)
        if args.suffix:
            module = Path(path).stem
            if text.count(f"module {module}\n") != 1:
                sys.exit(f"mutate: {path} does not declare module {module} once")
            text = text.replace(f"module {module}\n", f"module {module}{args.suffix}\n")
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / Path(path).name).write_text(text)
        print(f"mutant {name}: {path}, {words}")


if __name__ == "__main__":
    main()
