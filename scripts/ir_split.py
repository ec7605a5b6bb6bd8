#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

PARTITION_LIMIT_PCT = 0.5
TOP_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 2.0
PARTITIONS = ("page_channel", "combiner")
TOP = "stripe_recovery"
RAILS = {"page_channel": ("VDD", "VSS"), "combiner": ("VDD", "VSS"), TOP: ("VDD", "VSS", "VDDA")}


class ReportError(Exception):
    pass


def drops(path, rails):
    # Drop of each rail in percent of its supply, from the ir check of a
    # sign-off report: a figure per net, else the net's item, else the worst
    # figure of the level, which bounds every net.
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    if "ir" in report.get("not_run", []):
        raise ReportError(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ReportError(f"{path}: no ir check result ({check.get('status') if check else 'absent'})")

    figures = dict(report.get("figures", {}))
    for name, figure in check.get("figures", {}).items():
        figures.setdefault(name, figure.get("value") if isinstance(figure, dict) else figure)

    found = {}
    for rail in rails:
        for name in (f"ir_drop_pct_{rail}", f"ir_drop_{rail}_pct", f"ir_drop_pct/{rail}"):
            if isinstance(figures.get(name), (int, float)):
                found[rail] = (float(figures[name]), f"figure {name}")
                break
        else:
            for item in check.get("items", []):
                if item.get("name", "").split("/")[-1] == rail:
                    match = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
                    if match:
                        found[rail] = (float(match.group(1)), f"item {item['name']}")
                        break
            else:
                if isinstance(figures.get("ir_drop_pct"), (int, float)):
                    found[rail] = (float(figures["ir_drop_pct"]), "worst net of the level")
                else:
                    raise ReportError(f"{path}: no drop for {rail}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Shares of the static drop between the levels.")
    parser.add_argument("--reports", default="build/signoff",
                        help="folder that holds LEVEL/report.json of each level (default build/signoff)")
    parser.add_argument("--top", default=TOP,
                        help=f"folder of the top's report under --reports, such as an ECO's (default {TOP})")
    arguments = parser.parse_args()

    levels = {}
    try:
        for level in PARTITIONS + (TOP,):
            folder = arguments.top if level == TOP else level
            path = os.path.join(arguments.reports, folder, "report.json")
            levels[level] = drops(path, RAILS[level])
    except ReportError as error:
        print(f"ir_split: FAIL ({error})")
        return 1

    failures = 0

    def judge(name, value, limit, source):
        nonlocal failures
        ok = value <= limit
        failures += not ok
        print(f"{name:32} {value:6.3f} %  limit {limit:.1f}  margin {limit - value:6.3f}  ({source})  {'pass' if ok else 'FAIL'}")

    for level in PARTITIONS + (TOP,):
        limit = TOP_LIMIT_PCT if level == TOP else PARTITION_LIMIT_PCT
        for rail, (value, source) in levels[level].items():
            judge(f"{level} {rail}", value, limit, source)

    # A partition's drop adds to the top's at its own supply pins, so the worst
    # partition is added to the top on each rail.
    for rail in RAILS[TOP]:
        inner = [(levels[level][rail][0], level) for level in PARTITIONS if rail in levels[level]]
        worst, where = max(inner) if inner else (0.0, None)
        judge(f"total {rail}", levels[TOP][rail][0] + worst, TOTAL_LIMIT_PCT, f"top plus {where}" if where else "top alone")

    print(f"ir_split: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
