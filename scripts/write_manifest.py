#!/usr/bin/env python3
# =============================================================================
# write_manifest.py : checksums and commits of the hand-off set
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys

# Written from the layout by the flow itself, the rest by the views step
LAYOUT_FILES = {"tartu_sch.gds"}

# Sources of the views step, whose local changes would leave its commit unsaid
VIEW_SOURCES = ["Makefile", "flow/views.tcl", "flow/settings.tcl", "sdc", "scripts", "tools", "tests/netlist", "tb"]


def checksum(path, algorithm):
    digest = hashlib.new(algorithm)
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def stale_stamps(stamps):
    """Stage inputs whose content differs from the one the stage was built from."""
    changed = []
    for stamp in stamps:
        with open(stamp) as handle:
            for line in handle:
                recorded, path = line.split(None, 1)
                path = path.strip()
                if not os.path.exists(path) or checksum(path, "md5") != recorded:
                    changed.append(path)
    return sorted(set(changed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--database", required=True, help="final layout database of the views")
    parser.add_argument("--stamps", nargs="+", required=True, help="content stamps of the flow stages")
    parser.add_argument("--layout-commit", default="",
                        help="commit of an older layout, named where its stage inputs have changed since")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    head = git("rev-parse", "--short=12", "HEAD")
    changed_sources = git("status", "--porcelain", "--", *VIEW_SOURCES)
    view_commit = head + ("+local" if changed_sources else "")

    # The layout is HEAD's when every stage input still has its stamped content
    stale = stale_stamps(arguments.stamps)
    if not stale:
        layout_commit = view_commit
        layout_note = "every stage input has the content of this commit"
    elif arguments.layout_commit:
        layout_commit = arguments.layout_commit
        layout_note = f"named by hand; {len(stale)} stage inputs have changed since, such as {', '.join(stale[:3])}"
    else:
        layout_commit = "unknown"
        layout_note = f"{len(stale)} stage inputs have changed since the layout was built, such as {', '.join(stale[:3])}"

    output_name = os.path.basename(arguments.output)
    rows = []
    for root, _, files in os.walk(arguments.folder):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, arguments.folder)
            if relative == output_name:
                continue
            commit = layout_commit if relative in LAYOUT_FILES else view_commit
            rows.append((relative, os.path.getsize(path), checksum(path, "sha256"), commit))
    rows.sort()

    width = max(len(row[0]) for row in rows)
    with open(arguments.output, "w") as handle:
        handle.write("# Hand-off set of tartu_sch, written by scripts/write_manifest.py.\n")
        handle.write(f"# Views step: commit {head}"
                     f"{' (+local: its sources had changes not committed)' if changed_sources else ''}\n")
        handle.write(f"# Layout: {arguments.database}, md5 {checksum(arguments.database, 'md5')},"
                     f" commit {layout_commit} ({layout_note})\n")
        handle.write("# Every view is written from that layout. Sizes in bytes, checksums SHA-256.\n\n")
        handle.write(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  commit\n")
        for relative, size, digest, commit in rows:
            handle.write(f"{relative:<{width}}  {size:>11}  {digest}  {commit}\n")
    print(f"manifest: {len(rows)} files, views {view_commit}, layout {layout_commit}")
    return 0 if layout_commit != "unknown" else 1


if __name__ == "__main__":
    sys.exit(main())
