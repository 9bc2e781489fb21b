#!/usr/bin/env python3
"""Fails unless sign-off's power check passed and its power is within the limit."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_limit.py REPORT_JSON LIMIT_MW")
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        with open(path) as report_file:
            report = json.load(report_file)
        check = report["checks"]["power"]
        power = float(check["figures"]["power_mw"]["value"])
        totals = [item["text"] for item in check["items"] if item["name"] == "total"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL power_limit: {path} holds no power figure ({error})")
        return 1
    if check["status"] != "pass":
        print(f"FAIL power_limit: sign-off's power check ended {check['status']}")
        return 1
    run = totals[0] if totals else "no total item"
    verdict = "PASS" if power <= limit else "FAIL"
    print(f"{verdict} power_limit: {power:.3f} mW, at most {limit:g} mW ({run})")
    return 0 if power <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
