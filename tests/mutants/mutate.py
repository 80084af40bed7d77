#!/usr/bin/env python3
# Mutant and sanity units from the RTL

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


class PatternError(Exception):
    pass


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        raise PatternError(f"expected exactly one {old.strip()!r}, found {count}")
    return text.replace(old, new)


def replace_all(text, pattern, new, expected):
    result, count = re.subn(pattern, new, text, flags=re.MULTILINE)
    if count != expected:
        raise PatternError(f"expected {expected} matches of {pattern!r}, found {count}")
    return result


def take_line(text, pattern):
    matches = list(re.finditer(pattern, text, flags=re.MULTILINE))
    if len(matches) != 1:
        raise PatternError(f"expected exactly one line matching {pattern!r}, found {len(matches)}")
    return text[:matches[0].start()] + text[matches[0].end():], matches[0]


def rename(text, module):
    return replace_all(text, rf"^module {module}\b", f"module {module}_mutant", 1)


# Sign-off's mutant 7 inverts bit 6 at the Q pin of the clear counter, so
# every reader sees it flipped, the flop's own hold path included.
def mutant_7(text):
    text = replace_once(text, "  logic [8:0] clear_addr;\n",
                        "  logic [8:0] clear_addr;\n  logic [8:0] clear_stored;\n\n"
                        "  assign clear_addr = clear_stored ^ 9'd64;\n")
    text = replace_all(text, r"\bclear_addr <= ", "clear_stored <= ", 3)
    text = replace_once(text, "      if (clear_start) begin\n",
                        "      clear_stored <= clear_addr;\n      if (clear_start) begin\n")
    return rename(text, "dcr_hist_bank")


# Mutant 23 takes marker_pipe off the reset. It still shifts during a
# reset, so it moves to a block of its own without one.
def mutant_23(text):
    text, _ = take_line(text, r"^\s*marker_pipe <= '0;\n")
    text, shift = take_line(text, r"^\s*marker_pipe <= (\{.*\});\n")
    text = replace_once(text, "endmodule",
                        f"  always_ff @(posedge clk) begin\n    marker_pipe <= {shift.group(1)};\n  end\n\nendmodule")
    return rename(text, "dcr_lane_tag")


# Mutant 92 loads first_row in IDLE on !samp_start and leaves the other
# registers of that branch alone.
def mutant_92(text):
    text, load = take_line(text, r"^\s*first_row <= (\{~box_jmin.*\});\n")
    text = replace_once(text, "        IDLE: begin\n",
                        f"        IDLE: begin\n          if (!samp_start) begin\n"
                        f"            first_row <= {load.group(1)};\n          end\n")
    return rename(text, "dcr_sampler")


# Lattice drain cut to 6 cycles, so the box still moves after xform_done
def sanity_92(text):
    return replace_all(text, r"(localparam logic \[4:0\] DRAIN_CYCLES = )5'd\d+;", r"\g<1>5'd6;", 1)


# Mutant 102 holds dec_busy at 1 in the increment of dec_cycles
def mutant_102(text):
    text = replace_once(text, "if (dec_busy && (dec_cycles != 16'hffff))", "if (1'b1 && (dec_cycles != 16'hffff))")
    return rename(text, "dcr_seq")


# The same term at 0, so the counter stops at 1
def sanity_102(text):
    text = replace_once(text, "if (dec_busy && (dec_cycles != 16'hffff))", "if (1'b0 && (dec_cycles != 16'hffff))")
    return rename(text, "dcr_seq")


# Mutant 109 never selects the INV_DIV arm of the recip_over mux, so the
# register holds through the whole division, in both phases. The other
# registers of that arm keep their logic.
def mutant_109(text):
    text, _ = take_line(text, r"^\s*recip_over <= recip_over \|\| recip\[37\];\n")
    return rename(text, "dcr_lattice")


VARIANTS = {
    "7": ("dcr_hist_bank.sv", mutant_7),
    "23": ("dcr_lane_tag.sv", mutant_23),
    "92": ("dcr_sampler.sv", mutant_92),
    "92-sanity": ("dcr_lattice.sv", sanity_92),
    "102": ("dcr_seq.sv", mutant_102),
    "102-sanity": ("dcr_seq.sv", sanity_102),
    "109": ("dcr_lattice.sv", mutant_109),
}


def main():
    parser = argparse.ArgumentParser(description="Write mutated copies of RTL units for the mutant proofs.")
    parser.add_argument("out", type=Path, help="folder for the mutated units")
    parser.add_argument("variants", nargs="*", default=list(VARIANTS), help="variants to write (default: all)")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name in args.variants:
        if name not in VARIANTS:
            print(f"mutate: unknown variant {name}")
            return 1
        unit, edit = VARIANTS[name]
        source = args.rtl / unit
        try:
            text = edit(source.read_text())
        except (OSError, PatternError) as error:
            print(f"mutate: FAIL {name} from {unit}: {error}")
            failed += 1
            continue
        target = args.out / f"{name}.sv"
        target.write_text(f"// Variant {name} of {unit}, written by tests/mutants/mutate.py\n" + text)
        print(f"mutate: {name} from {unit}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
