#!/usr/bin/env python3
"""Prove a mutant of the lane's FIFO side equal to the design at every output of that side, or show it is not."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
RTL = ["ed_clock_mux.sv", "ed_reset_sync.sv", "ed_sync.sv", "ed_fifo.sv"]
MODULES = r"\b(ed_clock_mux|ed_reset_sync|ed_sync|ed_fifo|fifo_side)\b"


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


# name: mutation, whether the specification's functional rules are assumed, and what the mutant check called it
MUTANTS = {
    "overflow_sync_reset": (overflow_sync_reset, True,
                            "u_fifo.u_overflow_sync.rst_n stuck at 1 in 'if (!rst_n) begin'"),
    "overflow_seen_inverted": (overflow_seen_inverted, True, "u_fifo.overflow_seen inverted"),
    "fifo_reset_test_pin_low": (fifo_reset_test_pin(0), False,
                                "test_mode stuck at 0 at pin A of u_fifo_reset_sync.u_test_mode_inv"),
    "fifo_reset_test_pin_high": (fifo_reset_test_pin(1), False,
                                 "test_mode stuck at 1 at pin A of u_fifo_reset_sync.u_test_mode_inv"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--expect", choices=["equal", "differ"], required=True)
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    mutate, rules, change = MUTANTS[args.mutant]

    work = pathlib.Path(args.out) / args.mutant
    for folder in ("design", "mutant"):
        (work / folder).mkdir(parents=True, exist_ok=True)

    # the design as it stands, and a renamed copy that carries the mutant
    sources = {name: (ROOT / "rtl" / name).read_text() for name in RTL}
    sources["fifo_side.sv"] = (HERE / "fifo_side.sv").read_text()
    for name, text in sources.items():
        (work / "design" / name).write_text(text)
    mutant = {name: re.sub(MODULES, r"\1_mutant", text) for name, text in sources.items()}
    mutate(mutant)
    for name, text in mutant.items():
        (work / "mutant" / name).write_text(text)

    order = RTL + ["fifo_side.sv"]
    design_files = " ".join(f"design/{name}" for name in order)
    mutant_files = " ".join(f"mutant/{name}" for name in order)
    define = "-D SPEC_RULES " if rules else ""
    (work / "cells.sv").write_text((HERE / "cells.sv").read_text())
    (work / "fifo_miter.sv").write_text((HERE / "fifo_miter.sv").read_text())
    (work / "proof.sby").write_text(f"""[options]
mode prove
multiclock on
timeout {args.timeout}

[engines]
abc pdr

[script]
read_verilog -sv cells.sv {design_files} {mutant_files}
read_verilog -sv -formal {define}fifo_miter.sv
prep -top fifo_miter
flatten
setundef -zero -init
opt_clean

[files]
cells.sv
fifo_miter.sv
design
mutant
""")

    print(f"{args.mutant}: {change}")
    print(f"  assumptions: {'functional mode and the reset rules' if rules else 'none (any inputs, test mode too)'}")
    run = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
    (work / "sby.log").write_text(run.stdout + run.stderr)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", run.stdout)
    status = status[-1] if status else "ERROR"
    verdict = {"PASS": "equal", "FAIL": "differ"}.get(status)
    print(f"  sby status {status}: {verdict or 'no answer'}, expected {args.expect} ({work / 'sby.log'})")
    if verdict is None or verdict != args.expect:
        print("  FAIL")
        return 1
    print("  PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
