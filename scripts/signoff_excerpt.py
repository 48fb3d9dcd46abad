#!/usr/bin/env python3
"""Excerpt of a sign-off run for runs/: each check's state, item count and time, the items that did not pass, the
notes, the figures line and the verdict, from the run's report.json. It judges nothing; the report's own states are
copied."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="build/signoff/NAME/report.json")
    parser.add_argument("--title", required=True, help="first line of the excerpt, after '# '")
    parser.add_argument("--figures", nargs="*", default=[], help="figures to print, in this order")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_excerpt: FAIL, cannot read {args.report}: {error}", file=sys.stderr)
        return 1

    print(f"# {args.title}")
    for name, check in sorted(checks.items(), key=lambda item: item[1].get("seconds") or 0.0):
        status = check.get("status", "?").upper()
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        if items:
            print(f"{status:5} {name:12} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
        else:
            print(f"{status:5} {name:12} {check.get('reason', '')}".rstrip())
        for item in items:
            if item.get("status") not in ("pass", "n/a", None):
                print(f"        {item.get('status')} {item.get('name')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            print(f"        note: {note}")
    figures = report.get("figures", {})
    missing = [name for name in args.figures if name not in figures]
    if missing:
        print(f"signoff_excerpt: FAIL, figures missing from {args.report}: {' '.join(missing)}", file=sys.stderr)
        return 1
    if args.figures:
        print("figures: " + " ".join(f"{name}={figures[name]:.5g}" for name in args.figures))
    print(f"verdict: {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
