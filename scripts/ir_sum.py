#!/usr/bin/env python3
"""Adds the bank's and the top's static IR drop per rail from their sign-off reports."""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def worst_drops(path, level):
    """The worst drop per rail in percent of the supply, as the report's ir check gives it."""
    if not path.is_file():
        raise Missing(f"{level}: sign-off report {path} is missing; run signoff with the ir check first")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{level}: {path} is not JSON ({error})")
    # The design's top, not the run's name: the ECO revision's runs are named
    # rru_bank-eco and rru_top-eco.
    if report.get("top") != level:
        raise Missing(f"{level}: {path} is the report of {report.get('name')!r}, whose top is {report.get('top')!r}")
    if "ir" in report.get("not_run", []):
        raise Missing(f"{level}: {path} comes from a run without the ir check")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{level}: {path} has no ir check")

    # A report written before the layout's last rebuild describes another layout.
    for name, digest in report.get("inputs", {}).items():
        if name.endswith(".odb"):
            if not Path(name).is_file():
                raise Missing(f"{level}: {name}, which the report was made on, is gone")
            if sha256(name) != digest:
                raise Missing(f"{level}: {name} changed after the report was made; run signoff again")

    drops = {}
    for item in check.get("items", []):
        found = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not found:
            continue
        rail = found[1]
        value = re.match(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not value:
            raise Missing(f"{level}: no drop measured on {rail}: {item.get('status')}, {item.get('text')!r}")
        drops[rail] = float(value[1])
    absent = [rail for rail in RAILS if rail not in drops]
    if absent:
        raise Missing(f"{level}: {path} gives no drop on {', '.join(absent)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", type=Path, default=Path("build/signoff/rru_bank/report.json"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/rru_top/report.json"))
    parser.add_argument("--limit", type=float, default=3.0, help="per rail, percent of the supply")
    parser.add_argument("--bank-share", type=float, default=0.9)
    parser.add_argument("--top-share", type=float, default=2.0)
    args = parser.parse_args()

    levels = {"rru_bank": (args.bank, args.bank_share), "rru_top": (args.top, args.top_share)}
    drops = {}
    missing = []
    for level, (path, _) in levels.items():
        try:
            drops[level] = worst_drops(path, level)
        except Missing as error:
            missing.append(str(error))
    for line in missing:
        print(f"FAIL {line}")
    if missing:
        print("ir_sum: FAIL, a figure is missing")
        return 1

    failures = 0

    def result(item, ok, figure):
        nonlocal failures
        print(f"{'ok' if ok else 'FAIL':4} {item:24} {figure}")
        failures += not ok

    for rail in RAILS:
        for level, (path, share) in levels.items():
            value = drops[level][rail]
            result(f"{rail} {level}", value <= share, f"{value:.3f}%, share at most {share:.1f}%")
        total = sum(drops[level][rail] for level in levels)
        result(f"{rail} bank plus top", total <= args.limit, f"{total:.3f}%, at most {args.limit:.1f}%")

    if failures:
        print(f"ir_sum: FAIL, {failures} figures over their bars")
        return 1
    print(f"ir_sum: both rails within {args.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
