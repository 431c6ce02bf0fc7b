#!/usr/bin/env python3
# =============================================================================
# make_cases.py : sign-off IR reports for the IR check
# =============================================================================

import hashlib
import json
import pathlib

HERE = pathlib.Path(__file__).resolve().parent
LAYOUTS = HERE.parent / "utilization"

# Case: layout each report read, rails of the BIST report
CASES = {
    "same_layout": ("routed_good.def", ("VDD", "VSS")),
    "other_layout": ("routed_bad.def", ("VDD", "VSS")),
    "rail_missing": ("routed_good.def", ("VDD",)),
}

DROPS = {
    "workload": {"VDD": (1.9, 12.0), "VSS": (1.7, 10.7)},
    "bist": {"VDD": (2.2, 13.9), "VSS": (2.0, 12.6)},
}


def report(case, layout, rails):
    digest = hashlib.sha256((LAYOUTS / layout).read_bytes()).hexdigest()
    items = [{"name": f"drop/{rail}", "status": "pass",
              "text": f"{percent:.5g} % (at most 2.4), {millivolts:.3g} mV at u_core.cell (120.5, 80.2)"}
             for rail, (percent, millivolts) in DROPS[case].items() if rail in rails]
    worst = max(DROPS[case][rail] for rail in rails)
    return {
        "generated_by": "make_cases.py",
        "name": f"tartu_sch-{case}",
        "verdict": "PARTIAL",
        "inputs": {f"build/flow/{layout}": digest},
        "checks": {"ir": {"status": "pass", "items": items,
                          "figures": {"ir_drop_pct": {"value": worst[0]}, "ir_drop_mv": {"value": worst[1]}}}},
    }


for name, (layout, bist_rails) in CASES.items():
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    for case, rails in (("workload", ("VDD", "VSS")), ("bist", bist_rails)):
        text = json.dumps(report(case, layout, rails), indent=2)
        (folder / f"{case}.json").write_text(text + "\n")
