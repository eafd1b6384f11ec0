#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

# Each variant is the collar with one edit, as (text in the RTL, its replacement) pairs.
ACTIVE_IN_RESET = ("      active       <= 1'b0;\n      bist_en      <= 1'b0;\n", "      bist_en      <= 1'b0;\n")
ACTIVE_LOADED = ("      active       <= march_active;\n      bist_en      <= march_enable;\n",
                 "      bist_en      <= march_enable;\n")
ACTIVE_CLOCKED = ("  always_ff @(posedge clk) begin\n    address    <= march_address;\n",
                  "  always_ff @(posedge clk) begin\n    active     <= march_active;\n    address    <= march_address;\n")
READY_IN_RESET = ("      check_sampled <= 1'b0;\n      check_ready   <= 1'b0;\n", "      check_sampled <= 1'b0;\n")
READY_LOADED = ("      check_sampled <= read_access;\n      check_ready   <= check_sampled;\n    end\n  end\n",
                "      check_sampled <= read_access;\n    end\n  end\n\n"
                "  always_ff @(posedge clk) begin\n    check_ready <= check_sampled;\n  end\n")
VARIANTS = {
    # sign-off's mutant: active is clocked in reset and never cleared by it
    "active_never_reset": [ACTIVE_IN_RESET, ACTIVE_LOADED, ACTIVE_CLOCKED],
    # bad inputs for the self-test
    "fail_ignores_active": [("    end else if (!active) begin\n", "    end else if (1'b0) begin\n")],
    # differs only after a pulse of rst_n between two clock edges
    "active_and_ready_never_reset": [ACTIVE_IN_RESET, ACTIVE_LOADED, ACTIVE_CLOCKED, READY_IN_RESET, READY_LOADED],
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def mutate(text, edits):
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"the collar's RTL no longer holds exactly one copy of: {old.strip()!r}")
        text = text.replace(old, new)
    return re.sub(r"\bmodule\s+mbist_collar\b", "module mbist_collar_mutant", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/mbist_collar.sv")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="active_never_reset")
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()

    try:
        golden = pathlib.Path(arguments.rtl).read_text()
    except OSError as error:
        fail(f"cannot read {arguments.rtl}: {error}")
    mutant = mutate(golden, VARIANTS[arguments.variant])
    if shutil.which("sby") is None:
        fail("the model checker front end (sby) is not on PATH")

    # JOB
    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    (out / "golden.sv").write_text(golden)
    (out / "mutant.sv").write_text(mutant)
    # The flops start at zero, as after power-up with rst_n low. The clocks and rst_n are free
    # inputs of the global-clock model, so every order of clock and reset edges is covered.
    (out / "proof.sby").write_text(f"""[options]
mode prove
multiclock on
timeout {arguments.seconds}

[engines]
abc pdr

[script]
read_slang golden.sv mutant.sv -G WIDTH={arguments.width} --top mbist_collar --top mbist_collar_mutant
proc
rename mbist_collar golden
rename mbist_collar_mutant mutant
miter -equiv -flatten -make_assert golden mutant miter
hierarchy -top miter
setundef -init -zero

[files]
golden.sv
mutant.sv
""")

    # PROOF
    print(f"collar {arguments.variant}: every output of mbist_collar (WIDTH {arguments.width}) compared "
          f"with {arguments.rtl}, from a start of zeros, under any inputs and edges")
    try:
        done = subprocess.run(["sby", "-f", "proof.sby"], cwd=out, capture_output=True, text=True,
                              timeout=arguments.seconds + 120)
    except subprocess.TimeoutExpired:
        fail(f"undecided: the proof ran past {arguments.seconds + 120} s")
    (out / "sby.log").write_text(done.stdout + done.stderr)
    verdict = re.search(r"DONE \((\w+), rc=(\d+)\)", done.stdout)
    if not verdict:
        fail(f"no verdict in {out / 'sby.log'} (exit {done.returncode})")
    status = verdict.group(1)
    if status == "PASS" and done.returncode == 0:
        print(f"PASS {arguments.variant}: no output of the mutant collar differs (proved by PDR)")
    elif status == "FAIL":
        step = re.search(r"failed assertion .* at\s+step (\d+)", done.stdout)
        fail(f"not equivalent: an output differs at step {step.group(1) if step else '?'}; see {out / 'sby.log'}")
    else:
        fail(f"undecided: the model checker ended {status} (exit {done.returncode}); see {out / 'sby.log'}")


if __name__ == "__main__":
    main()
