#!/usr/bin/env python3
# Bank mutant patches
#
# Writes tests/cases/bank_reads_mutant_*.patch: each surviving mutant of
# sign-off's draw inside coef_bank, applied to one bank through a MUTANT
# parameter, as a patch of the current RTL for make check-bank-reads.

import difflib
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BANK = "rtl/lane/coef_bank.sv"
LANE = "rtl/lane/trg_lane.sv"

# name, bank, text, mutated text
MUTANTS = [
    ("mutant_8", 0, ".test_enable (scan_en),", ".test_enable (MUTANT ? 1'b1 : scan_en),"),
    ("mutant_15", 3, ".enable      (loaded),", ".enable      (MUTANT ? !loaded : loaded),"),
    ("mutant_95", 2, "enable <= !primed || changed", "enable <= !(MUTANT ? 1'b0 : primed) || changed"),
    ("mutant_97", 1, "      primed <= 1'b1;", "      primed <= MUTANT ? 1'b0 : 1'b1;"),
    ("mutant_106", 2, "    if (reading) begin\n      last_address", "    if (MUTANT ? 1'b0 : reading) begin\n      last_address"),
    ("top_mutant_98", 0, "end else if (reading && valid) begin", "end else if (MUTANT ? 1'b1 : reading && valid) begin"),
    ("top_mutant_104", 3, "enable <= !primed || changed || write_request || writing;",
     "enable <= (MUTANT ? 1'b1 : !primed || changed || write_request) || writing;"),
    ("top_mutant_112", 1, ".enable      (loaded),", ".enable      (MUTANT ? !loaded : loaded),"),
]


def diff(path, old, new):
    return "".join(difflib.unified_diff(old.splitlines(True), new.splitlines(True),
                                        f"a/{path}", f"b/{path}"))


bank = (ROOT / BANK).read_text()
lane = (ROOT / LANE).read_text()
for name, index, text, mutated in MUTANTS:
    if bank.count(text) != 1:
        sys.exit(f"make_bank_mutants: FAIL {name}: '{text}' is not found once in {BANK}")
    new_bank = bank.replace("  import lluta_pkg::*;\n(", "  import lluta_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n)\n(", 1)
    new_bank = new_bank.replace(text, mutated)
    new_lane = lane.replace("    coef_bank u_coef_bank (", f"    coef_bank #(.MUTANT(b == {index})) u_coef_bank (", 1)
    if new_bank == bank or new_lane == lane:
        sys.exit(f"make_bank_mutants: FAIL {name}: the RTL did not change")
    patch = ROOT / "tests/cases" / f"bank_reads_{name}.patch"
    patch.write_text(diff(BANK, bank, new_bank) + diff(LANE, lane, new_lane))
    print(f"make_bank_mutants: {patch.relative_to(ROOT)}, bank {index}")
