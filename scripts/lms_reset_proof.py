#!/usr/bin/env python3
"""Proves the LMS unit equal to a copy that keeps input-sign entries through the core reset."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESET_LINE = "sign_line[i] <= '0;"

# The sign line is read as a memory. It is mapped to flops here, because the
# formal flow's own mapping leaves unnamed inputs on the read multiplexers and
# the counterexample of a failing run then cannot be written.
MAP_MEMORIES = "memory_map\nopt -full"


def fail(text):
    print(f"PROOF FAIL: {text}")
    sys.exit(1)


def top_taps(path):
    with open(path) as handle:
        found = re.findall(r"parameter\s+int\s+FIR_TAPS\s*=\s*(\d+)", handle.read())
    if len(found) != 1:
        fail(f"{path}: no single FIR_TAPS default")
    return int(found[0])


def make_copy(source, entry):
    with open(source) as handle:
        lines = handle.read().split("\n")
    reset_lines = [n for n, line in enumerate(lines) if line.strip() == RESET_LINE]
    module_lines = [n for n, line in enumerate(lines) if re.match(r"module\s+rdc_lms\b", line)]
    if len(reset_lines) != 1 or len(module_lines) != 1:
        fail(f"{source}: expected one 'module rdc_lms' and one '{RESET_LINE}', "
             f"found {len(module_lines)} and {len(reset_lines)}")
    number = reset_lines[0]
    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    if entry == "all":
        lines[number] = f"{indent}// {RESET_LINE}"
    else:
        lines[number] = f"{indent}if (i != {int(entry)}) {RESET_LINE}"
    lines[module_lines[0]] = re.sub(r"\brdc_lms\b", "rdc_lms_copy", lines[module_lines[0]], count=1)
    print(f"copy: {os.path.relpath(source, ROOT)}:{number + 1} becomes '{lines[number].strip()}'")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    # Entry 36 is the one whose reset the sign-off mutant drops.
    parser.add_argument("--entry", default="36",
                        help="sign-line entry whose reset the copy drops, or 'all' for the whole line")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--timeout", type=int, default=900, help="seconds before the proof counts as undecided")
    args = parser.parse_args()
    if args.entry != "all" and not args.entry.isdigit():
        fail(f"entry {args.entry} is neither a number nor 'all'")

    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    lms = os.path.join(ROOT, "rtl", "rdc_lms.sv")
    miter = os.path.join(ROOT, "scripts", "lms_reset_miter.sv")
    taps = top_taps(os.path.join(ROOT, "rtl", "rdc.sv"))

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    copy = os.path.join(out, "rdc_lms_copy.sv")
    with open(copy, "w") as handle:
        handle.write(make_copy(lms, args.entry))

    job = os.path.join(out, "lms_reset.sby")
    with open(job, "w") as handle:
        handle.write(f"""[options]
mode prove
timeout {args.timeout}

[engines]
abc pdr

[script]
read_slang --top lms_reset_miter -G FIR_TAPS={taps} rdc_lms.sv rdc_lms_copy.sv lms_reset_miter.sv
prep -top lms_reset_miter
{MAP_MEMORIES}

[files]
{lms}
{copy}
{miter}
""")

    work = os.path.join(out, "lms_reset")
    command = ["sby", "-f", "-d", work, job]
    print("run: " + " ".join(command))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout + 120)
    except subprocess.TimeoutExpired:
        fail(f"no answer within {args.timeout + 120} s, counted as undecided")
    with open(os.path.join(out, "sby.log"), "w") as handle:
        handle.write(result.stdout)

    status_path = os.path.join(work, "status")
    status = open(status_path).read().split() if os.path.exists(status_path) else []
    summary = [line for line in result.stdout.splitlines() if "summary:" in line or "DONE" in line]
    for line in summary:
        print(line)
    print(f"copy with entry {args.entry} kept through rst_n, FIR_TAPS {taps}")

    if status[:1] == ["PASS"] and result.returncode == 0:
        print("PROOF PASS: taps and tap accumulators equal in every cycle from the power-up reset on, over all inputs")
        return
    if status[:1] == ["FAIL"]:
        step = re.findall(r"(?:Assert failed|failed assertion).*?step (\d+)", result.stdout)
        trace = re.findall(r"counterexample trace: (\S+)", result.stdout)
        where = f" at step {step[0]}" if step else ""
        fail(f"counterexample{where}, the outputs differ" + (f" (trace {trace[0]})" if trace else ""))
    fail(f"undecided: status {' '.join(status) or 'missing'}, exit {result.returncode}, see {out}/sby.log")


if __name__ == "__main__":
    main()
