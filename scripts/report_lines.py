#!/usr/bin/env python3
"""Check lines of a sign-off run, rebuilt from its report.json, for the run
records under runs/excerpts: status, items passed, seconds and notes of each
check, then the verdict. Fails on a report without checks or verdict."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: report_lines.py REPORT.json NAME")
    path, name = sys.argv[1:]
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    verdict = report.get("verdict")
    if not isinstance(checks, dict) or not checks or not verdict:
        print(f"FAIL report_lines: {path} has no checks or no verdict")
        sys.exit(1)
    lines = [f"# {name}: check lines rebuilt from its report.json by scripts/report_lines.py "
             "(status, items passed, seconds, notes)"]
    for check, body in checks.items():
        items = body.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = str(body.get("status", "missing")).upper()
        lines.append(f"{status:5} {check:12} {passed} of {len(items)} items passed, {body.get('seconds', 0):.0f} s")
        lines += [f"        note: {note}" for note in body.get("notes", [])]
    lines.append(f"verdict: {verdict}; not run: {', '.join(report.get('not_run', [])) or 'none'}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
