#!/usr/bin/env python3
"""Manifest of the hand-off views: every file with its sha256, level, commit and sign-off run."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="hand-off folder with one folder per level")
    parser.add_argument("levels", nargs="+", help="LEVEL=SIGNOFF_RUN=GDS for each level")
    args = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    commit = subprocess.run(["git", "-C", str(root), "describe", "--always", "--dirty", "--abbrev=40"],
                            capture_output=True, text=True, check=True).stdout.strip()

    out = Path(args.out)
    rows = []
    failed = False
    for entry in args.levels:
        level, run, gds = entry.split("=")
        report_path = Path(run) / "report.json"
        try:
            report = json.loads(report_path.read_text())
        except (OSError, ValueError) as error:
            sys.exit(f"handoff manifest: cannot read {report_path}: {error}")
        verdict = report.get("verdict")
        if report.get("name") != level or not verdict:
            sys.exit(f"handoff manifest: {report_path} is no sign-off run of {level}")
        print(f"handoff manifest: {level} sign-off run {run} ends SIGNOFF {verdict}")

        # The GDS must be the one that the sign-off run judged
        judged = {digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")}
        handed = out / level / f"{level}.gds"
        if not handed.is_file():
            sys.exit(f"handoff manifest: {handed} is missing")
        if sha256(handed) not in judged:
            print(f"handoff manifest: FAIL, {handed} is not the GDS that {run} judged ({gds})")
            failed = True

        run_id = f"{run} SIGNOFF {verdict} report {sha256(report_path)[:16]}"
        for path in sorted((out / level).iterdir()):
            if path.is_file():
                rows.append([str(path.relative_to(out)), level, sha256(path), commit, run_id])

    manifest = out / "manifest.tsv"
    with open(manifest, "w") as handle:
        handle.write("file\tlevel\tsha256\tcommit\tsignoff_run\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"handoff manifest: {len(rows)} files in {manifest}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
