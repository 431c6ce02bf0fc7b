#!/usr/bin/env python3
# =============================================================================
# write_test_results.py : scan and BIST results of the final netlist
# =============================================================================

import argparse
import os
import re
import sys

MACROS = 24


def read_run(folder, name):
    """Log text and exit status of one simulation, or None where either is missing."""
    try:
        with open(os.path.join(folder, f"{name}.log")) as handle:
            text = handle.read()
        with open(os.path.join(folder, f"{name}.status")) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        return None, None
    return text, status


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
def scan_results(folder, lengths):
    text, status = read_run(folder, "scan_shift")
    rows = []
    verdict = text is not None and status == 0 and "SCAN PASS" in text
    failing = {}
    if text is not None:
        for match in re.finditer(r"^chain (\d+) \((\d+) flops\): (\d+) wrong bits", text, flags=re.M):
            failing[int(match.group(1))] = int(match.group(3))
    finished = text is not None and re.search(r"SCAN (PASS|FAIL)", text) is not None
    for chain in sorted(lengths):
        if not finished:
            result = "fail (no result)"
        elif chain in failing:
            result = f"fail ({failing[chain]} wrong bits)"
        else:
            result = "pass"
        rows.append((chain, lengths[chain], result))
    if len(lengths) != 32:
        verdict = False
    summary = re.search(r"SCAN (PASS|FAIL).*", text or "")
    return rows, verdict and all(row[2] == "pass" for row in rows), summary.group(0) if summary else "no result"


# -----------------------------------------------------------------------------
# BIST
# -----------------------------------------------------------------------------
def bist_results(folder, name):
    text, status = read_run(folder, name)
    flags = {}
    if text is not None:
        for match in re.finditer(r"^macro\s+(\d+)\s+(\S+)\s+(pass|fail|unknown)(\s+\(wrong\))?", text, flags=re.M):
            flags[int(match.group(1))] = (match.group(2), match.group(3), match.group(4) is not None)
    summary = re.search(r"BIST (PASS|FAIL).*", text or "")
    cycles = re.search(r"^BIST_CYCLES (\d+)", text or "", flags=re.M)
    return {"status": status, "flags": flags, "summary": summary.group(0) if summary else "no result",
            "cycles": cycles.group(1) if cycles else "not read"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain descriptions of the hand-off set")
    parser.add_argument("--simulation", required=True, help="folder of the simulation logs")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = ["# Scan shift and BIST simulations of the hand-off netlist, written by",
             "# scripts/write_test_results.py from the logs in simulation/.", ""]
    passed = True

    # Scan shift, one row a chain
    rows, scan_pass, scan_summary = scan_results(arguments.simulation, read_lengths(arguments.chains))
    passed &= scan_pass
    lines += ["1 Scan shift", "",
              f"{'chain':<6} {'flops':>6}  result", ]
    lines += [f"{chain:<6} {length:>6}  {result}" for chain, length, result in rows]
    lines += ["", f"Verdict: {'pass' if scan_pass else 'FAIL'} ({scan_summary})", ""]

    # BIST without a fault, then one link-macro bit forced wrong, then the same
    # fault against a bench that expects every macro to pass
    clean = bist_results(arguments.simulation, "bist_sim")
    forced = bist_results(arguments.simulation, "bist_fault")
    unexpected = bist_results(arguments.simulation, "bist_fault_unexpected")
    clean_pass = clean["status"] == 0 and "BIST PASS: DONE, 24 of 24" in clean["summary"]
    forced_pass = forced["status"] == 0 and "BIST PASS: DONE, 1 of 24" in forced["summary"]
    unexpected_pass = unexpected["status"] not in (None, 0) and "BIST FAIL" in unexpected["summary"]

    names = {"pass": "clear", "fail": "set"}
    lines += ["2 Memory BIST", "",
              "Fail flag of each macro in the BIST register, without a fault and with one read",
              "bit of the second link macro forced wrong.", "",
              f"{'macro':<6} {'instance':<38} {'no fault':<9} {'forced':<7} result"]
    for macro in range(MACROS):
        instance, clean_flag, clean_wrong = clean["flags"].get(macro, ("not read", "none", True))
        _, forced_flag, forced_wrong = forced["flags"].get(macro, (instance, "none", True))
        good = not clean_wrong and not forced_wrong and clean_flag == "pass"
        clean_pass &= not clean_wrong and clean_flag == "pass"
        forced_pass &= not forced_wrong
        lines.append(f"{macro:<6} {instance:<38} {names.get(clean_flag, clean_flag):<9} "
                     f"{names.get(forced_flag, forced_flag):<7} {'pass' if good else 'FAIL'}")
    lines += ["",
              f"Without a fault: {'pass' if clean_pass else 'FAIL'} ({clean['summary']}, "
              f"BIST_CYCLES {clean['cycles']})",
              f"Forced fault: {'pass' if forced_pass else 'FAIL'} ({forced['summary']})",
              f"Forced fault against a bench expecting no flag: {'pass' if unexpected_pass else 'FAIL'}"
              f" (exit {unexpected['status']}, {unexpected['summary']})", ""]
    passed &= clean_pass and forced_pass and unexpected_pass

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{'pass' if scan_pass else 'FAIL'}  scan shift: {scan_summary}")
    print(f"{'pass' if clean_pass else 'FAIL'}  BIST: {clean['summary']}")
    print(f"{'pass' if forced_pass else 'FAIL'}  BIST forced fault: {forced['summary']}")
    print(f"{'pass' if unexpected_pass else 'FAIL'}  BIST forced fault, no flag expected: {unexpected['summary']}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
