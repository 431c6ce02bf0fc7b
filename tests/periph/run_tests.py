#!/usr/bin/env python3
# =============================================================================
# run_tests.py : runs the peripheral unit benches listed in runs.txt
# =============================================================================
"""Run every bench of runs.txt with a simulator command template.

The template names the simulator and takes the fields {filelist}, {top},
{extra} and {plusargs}, for example
  --command 'SIM -f {filelist} {extra} --top {top} {plusargs}'
A run passes when its output holds 'TEST PASS <top>' and the exit code is 0.
A run marked fail must not pass.
"""

import argparse
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent


def read_runs():
    runs = []
    for line in (HERE / "runs.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        top, expected, plusargs = words[0], words[1], words[2:]
        expanded = []
        for word in plusargs:
            if word.startswith("@"):
                expanded += (ROOT / word[1:]).read_text().split()
            else:
                expanded.append(word)
        runs.append((top, expected, expanded))
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True)
    parser.add_argument("--extra", default="", help="more source files, such as cell models")
    parser.add_argument("--log-dir", default="build/periph/logs")
    arguments = parser.parse_args()

    log_dir = ROOT / arguments.log_dir
    log_dir.mkdir(parents=True, exist_ok=True)
    failures = 0
    for number, (top, expected, plusargs) in enumerate(read_runs()):
        command = arguments.command.format(
            filelist=f"tests/periph/{top}.f",
            top=top,
            extra=arguments.extra,
            plusargs=" ".join(shlex.quote(word) for word in plusargs),
        )
        result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        (log_dir / f"{number:02d}_{top}.log").write_text(output)
        passed = result.returncode == 0 and f"TEST PASS {top}" in output
        good = passed == (expected == "pass")
        failures += not good
        verdict = "ok" if good else "WRONG"
        print(f"{verdict:5} {top:18} expected {expected:4} got {'pass' if passed else 'fail'}  {' '.join(plusargs)}")
    print(f"{failures} of the runs went against their expectation")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
