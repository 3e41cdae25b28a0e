#!/usr/bin/env python3
import argparse
import json
import math
import sys

# Static drop at 1.25 times full load, partition and top together (Pompeii-RF specification,
# section Power grid and IR drop)
LIMIT_PCT = 3.0
LOAD_SCALE = 1.25


class Unreadable(Exception):
    pass


def figure(report, design, name):
    try:
        with open(report) as handle:
            data = json.load(handle)
    except OSError as error:
        raise Unreadable(f"{report}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report}: not JSON ({error})")
    if not isinstance(data, dict):
        raise Unreadable(f"{report}: not a sign-off report")
    if data.get("top") != design:
        raise Unreadable(f"{report}: report of {data.get('top')!r}, expected {design!r}")

    # The figure sits under the ir check and in the report's summary, and both must agree
    # where both are given.
    found = []
    check = data.get("checks", {}).get("ir", {})
    entry = check.get("figures", {}).get(name) if isinstance(check, dict) else None
    if isinstance(entry, dict) and entry.get("recorded", True):
        found.append(entry.get("value"))
    if name in data.get("figures", {}):
        found.append(data["figures"][name])
    if not found:
        raise Unreadable(f"{report}: no figure {name}")
    values = set()
    for value in found:
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise Unreadable(f"{report}: {name} is {value!r}, not a drop")
        values.add(float(value))
    if len(values) > 1:
        raise Unreadable(f"{report}: {name} differs between the ir check and the summary ({sorted(values)})")
    status = check.get("status") if isinstance(check, dict) else None
    return values.pop(), status, data.get("figures", {}).get("ir_drop_mv")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of partition and top added at 1.25 x full load")
    parser.add_argument("--partition", default="build/signoff/rf_cluster/report.json")
    parser.add_argument("--top", default="build/signoff/pompeii_rf/report.json")
    arguments = parser.parse_args()

    rows = []
    try:
        for level, report, design in (("partition", arguments.partition, "rf_cluster"),
                                      ("top", arguments.top, "pompeii_rf")):
            drop, status, millivolts = figure(report, design, "ir_drop_pct")
            rows.append((level, report, drop, status, millivolts))
    except Unreadable as error:
        print(f"ir total: ERROR: {error}")
        print("ir total: INCOMPLETE")
        return 2

    print(f"{'level':10} {'full load':>10} {'mV':>7} {'x 1.25':>8}  {'ir check':10} report")
    total = 0.0
    for level, report, drop, status, millivolts in rows:
        scaled = drop * LOAD_SCALE
        total += scaled
        shown = f"{millivolts:.2f}" if isinstance(millivolts, (int, float)) else "-"
        print(f"{level:10} {drop:>9.3f}% {shown:>7} {scaled:>7.3f}%  {status or '-':10} {report}")
    # Rounded so that binary fractions cannot fail a sum that equals the limit
    total = round(total, 6)
    print(f"{'total':10} {'':>10} {'':>7} {total:>7.3f}%  limit {LIMIT_PCT:.2f}%")
    if total > LIMIT_PCT:
        print(f"ir total: FAIL, {total:.3f}% exceeds {LIMIT_PCT:.2f}% by {total - LIMIT_PCT:.3f}%")
        return 1
    print(f"ir total: PASS, {LIMIT_PCT - total:.3f}% to spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
