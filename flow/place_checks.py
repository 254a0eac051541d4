#!/usr/bin/env python3
"""Joins the per-mode checks of a placed level: fails on SDC warnings, an endpoint unconstrained
in every mode, a register clocked in no mode, a register with several clocks, a loop or a lost
generated clock, and on a placement or grid check that did not run."""

import collections
import pathlib
import re
import sys

reports = [pathlib.Path(name) for name in sys.argv[1:]]
findings = {}
problems = []
for report in reports:
    mode = re.match(r"checks_(\w+)\.rpt", report.name)[1]
    log = report.parent.parent / "logs" / f"check_place_{mode}.log"
    text = log.read_text()
    sdc = text[text.index("== read_sdc begin"):text.index("== read_sdc end")]
    for line in sdc.splitlines():
        if re.search(r"\[(WARNING|ERROR) STA-\d+\]|^Error|^Warning", line):
            problems.append(f"{mode}: constraints: {line.strip()}")
    kinds = collections.defaultdict(set)
    for line in report.read_text().splitlines():
        kind, _, name = line.partition(" ")
        kinds[kind].add(name)
    findings[mode] = kinds

modes = list(findings)
for kind in ("endpoints", "no_clock"):
    always = set.intersection(*(findings[mode][kind] for mode in modes))
    for name in sorted(always):
        problems.append(f"{kind} in every mode: {name}")
for mode in modes:
    for kind in ("multiple_clocks", "loops", "generated_clocks"):
        for name in sorted(findings[mode][kind]):
            problems.append(f"{mode}: {kind}: {name}")
    for kind in ("input_delay", "output_delay", "endpoints", "no_clock"):
        if findings[mode][kind]:
            print(f"{mode}: {len(findings[mode][kind])} {kind} (timed in another mode)")
if "full" in findings and not {"placement", "grid"} <= findings["full"].keys():
    problems.append("full: placement or grid check did not run")

for line in problems:
    print("FAIL", line)
print(f"placed checks: {len(problems)} failed")
sys.exit(1 if problems else 0)
