#!/usr/bin/env python3
# Items of named checks out of a sign-off run's report.json, one line each,
# for the committed excerpts under runs/.
#
# Usage: report_items.py REPORT_JSON OUTPUT "HEADER" CHECK [CHECK ...]
#
# Writes HEADER, the run's verdict, then for each CHECK its status and
# every item as "status  name  text". Fails (exit 1, no output written) if
# the report cannot be read, has no verdict, or lacks a named check or its
# items: an excerpt never stands in for a section that is not there.
import json
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: report_items.py REPORT_JSON OUTPUT HEADER CHECK [CHECK ...]")
    report_path, output_path, header = sys.argv[1:4]
    checks = sys.argv[4:]
    with open(report_path) as handle:
        report = json.load(handle)
    if "verdict" not in report or "checks" not in report:
        sys.exit(f"report_items: {report_path} has no verdict or no checks")
    lines = [header, "", f"verdict: {report['verdict']} (release: {report.get('release')})"]
    for name in checks:
        check = report["checks"].get(name)
        if check is None:
            sys.exit(f"report_items: {report_path} has no check {name}")
        if "status" not in check or "items" not in check:
            sys.exit(f"report_items: check {name} has no status or no items")
        lines.append("")
        lines.append(f"{name}: {check['status']}")
        for item in check["items"]:
            if "name" not in item or "status" not in item:
                sys.exit(f"report_items: an item of {name} has no name or status")
            lines.append(f"  {item['status']:<5} {item['name']}  {item.get('text', '')}")
    with open(output_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
