#!/usr/bin/env python3
"""Short excerpt of a signoff run for runs/: each check's status and its
failing items, from the run's report.json.

usage: signoff_excerpt.py REPORT_JSON RUN_NAME COMMAND > runs/NAME_signoff.txt

It copies what the signoff command wrote and judges nothing itself. A report
that lacks a field it reads stops it with an error.
"""
import json
import re
import sys


def main():
    path, run, command = sys.argv[1:4]
    with open(path) as handle:
        report = json.load(handle)
    for key in ("verdict", "checks", "name"):
        if key not in report:
            sys.exit(f"signoff_excerpt: {path} has no {key}")
    print(f"# excerpt of {command} (signoff run on {report['name']}, run {run}), "
          f"written by flow/signoff_excerpt.py from {path}: each check's status and its failing items")
    for name, check in report["checks"].items():
        status = check["status"].upper()
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        if items:
            line = f"{passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s"
        else:
            # a path outside the checkout is named by what it is, not where
            line = "; ".join(re.sub(r"\.\./[^\s,;]*", "<outside the checkout>", note)
                             for note in check.get("notes", [])) or "no items"
        print(f"{status:5} {name:12} {line}")
        for item in items:
            if item["status"] == "pass":
                continue
            text = f"        {item['status']} {item['name']}: {' '.join(item['text'].split())}"
            if item.get("pending"):
                text += f" [open: {item['pending']}]"
            print(text[:400])
    if report.get("not_run"):
        print(f"not run: {', '.join(report['not_run'])}")
    print(f"SIGNOFF {report['verdict']}")


if __name__ == "__main__":
    main()
