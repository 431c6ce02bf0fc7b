#!/usr/bin/env python3
# =============================================================================
# check_routing.py : router violations and unrouted nets of a layout
# =============================================================================
"""Fail on router violations, unrouted nets or open nets of a routed layout
unless signoff/pending lists them."""

import argparse
import collections
import pathlib
import re
import sys

from check_slack import ReportError, judge, read_pending

# A violation record: its type, then the nets or cells at fault and the box
DRC_TYPE = r"violation type: *(.+)"
DRC_DETAILS = {"srcs": r"srcs:( +(net|inst|obs|pin|bterm|iterm):\S+)+",
               "bbox": r"bbox = \( *[-\d.]+, *[-\d.]+ *\) - \( *[-\d.]+, *[-\d.]+ *\) on Layer \S+"}


def read_drc(report):
    """Violations of a router report, counted by type."""
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    counts = collections.Counter()
    records = []
    for number, line in enumerate(report.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        match = re.fullmatch(DRC_TYPE, text)
        if match:
            counts[match.group(1)] += 1
            records.append((number, set()))
            continue
        kind = next((kind for kind, form in DRC_DETAILS.items() if re.fullmatch(form, text)), None)
        if kind is None or not records or kind in records[-1][1]:
            raise ReportError(f"{report}:{number}: unexpected line '{text}'")
        records[-1][1].add(kind)
    for number, details in records:
        missing = sorted(set(DRC_DETAILS) - details)
        if missing:
            raise ReportError(f"{report}:{number}: violation without {' and '.join(missing)}")
    return counts


def read_wiring(report):
    """Counts of signal, unrouted and open nets, with the first names of each."""
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    counts = {}
    names = {"unrouted": [], "open": []}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        text = line.strip()
        count = re.fullmatch(r"(signal|unrouted|open) nets (\d+)", text)
        name = re.fullmatch(r"(unrouted|open) (\S+)", text)
        if count:
            if count.group(1) in counts:
                raise ReportError(f"{report}:{number}: second '{count.group(1)} nets' line")
            counts[count.group(1)] = int(count.group(2))
        elif name:
            names[name.group(1)].append(name.group(2))
        elif text and not re.fullmatch(r"database \S+", text):
            raise ReportError(f"{report}:{number}: unexpected line '{text}'")
    for kind in ("signal", "unrouted", "open"):
        if kind not in counts:
            raise ReportError(f"{report} has no '{kind} nets' line")
    if counts["signal"] == 0:
        raise ReportError(f"{report} counts no signal nets")
    for kind, listed in names.items():
        if len(listed) != min(counts[kind], 20):
            raise ReportError(f"{report} names {len(listed)} of {counts[kind]} {kind} nets")
    return counts, names


def read_routes(summary):
    """Number of times the ECO routed again."""
    if not summary.is_file():
        raise ReportError(f"{summary} is missing")
    lines = [line.strip() for line in summary.read_text().splitlines() if line.strip()]
    match = re.fullmatch(r"detailed routes (\d+)", lines[0]) if len(lines) == 1 else None
    if not match:
        raise ReportError(f"{summary} holds no single 'detailed routes' line")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="name of the layout in the pending keys")
    parser.add_argument("--drc", type=pathlib.Path, nargs="*", default=[])
    parser.add_argument("--wiring", type=pathlib.Path)
    parser.add_argument("--eco-summary", type=pathlib.Path,
                        help="ECO summary; where it routed again, --eco-drc is read too")
    parser.add_argument("--eco-drc", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    arguments = parser.parse_args()
    if not arguments.drc and not arguments.wiring:
        parser.error("give --drc, --wiring or both")
    if (arguments.eco_summary is None) != (arguments.eco_drc is None):
        parser.error("give --eco-summary and --eco-drc together")

    listed = read_pending(arguments.pending)
    failures = 0

    # Router violations
    if arguments.drc:
        key = f"{arguments.stage}_drc"
        try:
            reports = list(arguments.drc)
            if arguments.eco_summary and read_routes(arguments.eco_summary) > 0:
                reports.append(arguments.eco_drc)
            counts = collections.Counter()
            for report in reports:
                counts.update(read_drc(report))
            total = sum(counts.values())
            kinds = ", ".join(f"{count} {kind}" for kind, count in counts.most_common())
            figure = f"{total} violations in {len(reports)} reports" + (f" ({kinds})" if kinds else "")
            failures += judge(key, total > 0, figure, listed, arguments.pending)
        except ReportError as error:
            print(f"FAIL  {key}  {error}")
            failures += 1

    # Unrouted and open nets
    if arguments.wiring:
        try:
            counts, names = read_wiring(arguments.wiring)
            for kind in ("unrouted", "open"):
                figure = f"{counts[kind]} of {counts['signal']} signal nets"
                if names[kind]:
                    figure += f" ({', '.join(names[kind][:3])}{', ...' if counts[kind] > 3 else ''})"
                failures += judge(f"{arguments.stage}_{kind}_nets", counts[kind] > 0, figure,
                                  listed, arguments.pending)
        except ReportError as error:
            print(f"FAIL  {arguments.stage}_nets  {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
