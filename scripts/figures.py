#!/usr/bin/env python3
"""Figures of the project checks, one row for each revision and figure.

As a module: update(path, revision, figures). From the command line:
    figures.py CSV REVISION NAME VALUE LIMIT pass|fail
"""

import csv
import fcntl
import sys
from pathlib import Path

FIELDS = ["revision", "figure", "value", "limit", "verdict"]


def update(path, revision, figures):
    """Set figures {name: (value, limit, passed)} of one revision, keeping every other row."""
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    # Revisions' checks run side by side, so each update holds a lock beside the file
    with open(path.with_name(path.name + ".lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        _update(path, revision, figures)


def _update(path, revision, figures):
    rows = {}
    if path.is_file():
        with path.open() as handle:
            for row in csv.DictReader(handle):
                row.setdefault("revision", "base")
                rows[(row["revision"] or "base", row["figure"])] = {field: row.get(field, "") for field in FIELDS}
    for name, (value, limit, passed) in figures.items():
        rows[(revision, name)] = {"revision": revision, "figure": name, "value": value, "limit": limit,
                                  "verdict": "pass" if passed else "fail"}
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        for key in sorted(rows):
            writer.writerow(rows[key])


def main():
    if len(sys.argv) != 7 or sys.argv[6] not in ("pass", "fail"):
        print("usage: figures.py CSV REVISION NAME VALUE LIMIT pass|fail", file=sys.stderr)
        return 2
    path, revision, name, value, limit, verdict = sys.argv[1:]
    update(path, revision, {name: (value, limit, verdict == "pass")})
    return 0


if __name__ == "__main__":
    sys.exit(main())
