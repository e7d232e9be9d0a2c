#!/usr/bin/env python3
"""Prove a mutant of a side of the lane or block equal to the design at every output of that side, or show it isn't."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# The FIFO side (clock muxes, reset synchronizers and input FIFO) is proved with PDR from a start of zeros. The
# search side (the search and hypothesis unit 6) is proved by k-induction with the miter's invariants, from any
# start, and its depth of 10 steps lets the base case reach the bad cases' differences behind the reset. The bank
# side (one histogram table's write enable and write clock gate) is proved with PDR from a start of zeros, at the
# memory's writes, since the memory's contents change only there.
SIDES = {
    "fifo": {
        "rtl": ["ed_clock_mux.sv", "ed_reset_sync.sv", "ed_sync.sv", "ed_fifo.sv"],
        "shared": [],
        "modules": r"\b(ed_clock_mux|ed_reset_sync|ed_sync|ed_fifo|fifo_side)\b",
        "side": "fifo_side.sv",
        "miter": "fifo_miter",
        "engine": "abc pdr",
        "depth": None,
        "start": "setundef -zero -init",
    },
    "search": {
        "rtl": ["ed_clock_gate.sv", "ed_hypothesis.sv", "ed_search.sv"],
        "shared": ["ed_prbs_pkg.sv"],
        "modules": r"\b(ed_clock_gate|ed_hypothesis|ed_search|search_side)\b",
        "side": "search_side.sv",
        "miter": "search_miter",
        "engine": "smtbmc yices",
        "depth": 10,
        "start": "setundef -zero",
    },
    "bank": {
        "rtl": ["ed_memory_clock_gate.sv"],
        "shared": [],
        "modules": r"\b(ed_memory_clock_gate|bank_side)\b",
        "side": "bank_side.sv",
        "miter": "bank_miter",
        "engine": "abc pdr",
        "depth": None,
        "start": "setundef -zero -init",
    },
}


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"mutation text not found exactly once: {old!r}")
    return text.replace(old, new)


def local_variant(sources, file, module, instance, old, new):
    """Give one instance its own mutated copy of its module, as the mutant check does."""
    text = sources[file]
    start = text.index(f"module {module}")
    end = text.index("endmodule", start) + len("endmodule")
    variant = text[start:end].replace(f"module {module}", f"module {module}_stuck", 1)
    sources[file] = text + "\n" + replace_once(variant, old, new) + "\n"
    for name, body in sources.items():
        if f"{module} {instance} (" in body:
            sources[name] = replace_once(body, f"{module} {instance} (", f"{module}_stuck {instance} (")
            return
    sys.exit(f"instance {instance} of {module} not found")


def overflow_sync_reset(sources):
    local_variant(sources, "ed_sync.sv", "ed_sync_mutant", "u_overflow_sync", "if (!rst_n) begin", "if (!1'b1) begin")


def overflow_seen_inverted(sources):
    sources["ed_fifo.sv"] = replace_once(sources["ed_fifo.sv"], "overflow_toggle_sync ^ overflow_seen",
                                         "overflow_toggle_sync ^ ~overflow_seen")


def fifo_reset_test_pin(level):
    def mutate(sources):
        local_variant(sources, "ed_reset_sync.sv", "ed_reset_sync_mutant", "u_fifo_reset_sync",
                      ".A (test_mode)", f".A (1'b{level})")
    return mutate


# the side holds unit 6 alone, so the term is changed for that unit only
def unit_restart_term(value):
    def mutate(sources):
        sources["ed_search.sv"] = replace_once(
            sources["ed_search.sv"], "decode_enable[i] = active && !search_restart && used[i] && !frozen[i];",
            f"decode_enable[i] = active && (i == 6 ? 1'b{value} : !search_restart) && used[i] && !frozen[i];")
    return mutate


def tally_stuck(sources):
    sources["ed_hypothesis.sv"] = replace_once(sources["ed_hypothesis.sv"], "tally[k-1] = left[k-1] | right[k-1];",
                                               "tally[k-1] = 1'b1;")


def write_gate_enable(value):
    def mutate(sources):
        local_variant(sources, "ed_memory_clock_gate.sv", "ed_memory_clock_gate_mutant", "u_write_clock_gate",
                      ".ENA  (gate_enable)", f".ENA  (1'b{value})")
    return mutate


def write_gate_early(sources):
    sources["bank_side.sv"] = replace_once(sources["bank_side.sv"], ".enable    (write_event),",
                                           ".enable    (write_request),")


# name: side, mutation, whether the specification's functional rules are assumed, and what the mutant check called it
MUTANTS = {
    "overflow_sync_reset": ("fifo", overflow_sync_reset, True,
                            "u_fifo.u_overflow_sync.rst_n stuck at 1 in 'if (!rst_n) begin'"),
    "overflow_seen_inverted": ("fifo", overflow_seen_inverted, True, "u_fifo.overflow_seen inverted"),
    "fifo_reset_test_pin_low": ("fifo", fifo_reset_test_pin(0), False,
                                "test_mode stuck at 0 at pin A of u_fifo_reset_sync.u_test_mode_inv"),
    "fifo_reset_test_pin_high": ("fifo", fifo_reset_test_pin(1), False,
                                 "test_mode stuck at 1 at pin A of u_fifo_reset_sync.u_test_mode_inv"),
    "unit_restart_high": ("search", unit_restart_term(1), True,
                          "'!search_restart' stuck at 1 in the logic of g_unit[6].u_hypothesis.decode_enable"),
    "unit_restart_low": ("search", unit_restart_term(0), True,
                         "'!search_restart' stuck at 0 in the logic of g_unit[6].u_hypothesis.decode_enable"),
    "unit_tally_stuck": ("search", tally_stuck, True,
                         "'left[k-1] | right[k-1]' stuck at 1 in every call in g_unit[6].u_hypothesis.reseed"),
    "memory_write_gate_open": ("bank", write_gate_enable(1), True,
                               "u_bank_3.u_interval_write_clock_gate.gate_enable stuck at 1 at pin ENA of "
                               "u_bank_3.u_interval_write_clock_gate.u_icg"),
    "memory_write_gate_closed": ("bank", write_gate_enable(0), True,
                                 "gate_enable stuck at 0 at pin ENA of a table's write clock gate"),
    "memory_write_gate_early": ("bank", write_gate_early, True,
                                "a table's write clock gate enabled a cycle early, by the request before write_event"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--expect", choices=["equal", "differ"], required=True)
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    side_name, mutate, rules, change = MUTANTS[args.mutant]
    side = SIDES[side_name]

    work = pathlib.Path(args.out) / args.mutant
    for folder in ("design", "mutant"):
        (work / folder).mkdir(parents=True, exist_ok=True)

    # the design as it stands, and a renamed copy that carries the mutant; packages are read once
    sources = {name: (ROOT / "rtl" / name).read_text() for name in side["rtl"]}
    sources[side["side"]] = (HERE / side["side"]).read_text()
    for name in side["shared"]:
        (work / "design" / name).write_text((ROOT / "rtl" / name).read_text())
    for name, text in sources.items():
        (work / "design" / name).write_text(text)
    mutant = {name: re.sub(side["modules"], r"\1_mutant", text) for name, text in sources.items()}
    mutate(mutant)
    for name, text in mutant.items():
        (work / "mutant" / name).write_text(text)

    order = side["rtl"] + [side["side"]]
    shared = " ".join(f"design/{name}" for name in side["shared"])
    design_files = " ".join(f"design/{name}" for name in order)
    mutant_files = " ".join(f"mutant/{name}" for name in order)
    miter = side["miter"]
    define = "-D SPEC_RULES " if rules else ""
    (work / "cells.sv").write_text((HERE / "cells.sv").read_text())
    (work / f"{miter}.sv").write_text((HERE / f"{miter}.sv").read_text())
    if side_name in ("fifo", "bank"):
        read = (f"read_verilog -sv cells.sv {design_files} {mutant_files}\n"
                f"read_verilog -sv -formal {define}{miter}.sv")
    else:
        read = (f"read_slang --top {miter} --ignore-timing --unroll-limit 100000 -D HELPERS {define}"
                f"cells.sv {shared} {design_files} {mutant_files} {miter}.sv")
    depth = f"depth {side['depth']}\n" if side["depth"] else ""
    (work / "proof.sby").write_text(f"""[options]
mode prove
{depth}multiclock on
timeout {args.timeout}

[engines]
{side["engine"]}

[script]
{read}
prep -top {miter}
flatten
{side["start"]}
opt_clean

[files]
cells.sv
{miter}.sv
design
mutant
""")

    print(f"{args.mutant}: {change}")
    if side_name == "fifo":
        print(f"  assumptions: {'functional mode and the reset rules' if rules else 'none (any inputs, test mode too)'}")
    elif side_name == "bank":
        print("  assumptions: functional mode (scan_en at 0), any core clock and write requests, a start of zeros")
    else:
        print("  assumptions: functional mode (scan_en at 0), any start, reset over the first two core edges")
    run = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
    (work / "sby.log").write_text(run.stdout + run.stderr)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", run.stdout)
    status = status[-1] if status else "ERROR"
    verdict = {"PASS": "equal", "FAIL": "differ"}.get(status)
    for line in re.findall(r"failed assertion .* step \d+", run.stdout):
        print(f"  {line}")
    print(f"  sby status {status}: {verdict or 'no answer'}, expected {args.expect} ({work / 'sby.log'})")
    if verdict is None or verdict != args.expect:
        print("  FAIL")
        return 1
    print("  PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
