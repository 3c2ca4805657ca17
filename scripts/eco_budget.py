#!/usr/bin/env python3
import re
import sys

KINDS = ("added", "removed", "resized", "moved")
NUMBERS = ("round", "base cells", "touched", "running total", "budget") + KINDS
TEXTS = ("start", "slvt share", "swapped in place", "wires restored", "nets rerouted", "after parasitics", "route scope", "stale nets",
         "neighbours released", "route violations", "wire check violations", "route time")
TIMING = re.compile(r"^(before|after) (setup|hold) at \w+: WNS -?[0-9.]+ ps, TNS -?[0-9.]+ ps, \d+ failing endpoints$")
SLACK = re.compile(r"^(repair view|after extracted|after global route)( at \w+: setup -?[0-9.]+ ps, hold -?[0-9.]+ ps|"
                   r": slew slack -?[0-9.]+% of the limit)$")
BUDGET_PERCENT = 5


class BadReport(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise BadReport(f"cannot read {path}: {error.strerror}")
    fields = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or TIMING.match(line) or SLACK.match(line):
            continue
        key = next((key for key in NUMBERS + TEXTS if line.startswith(key + " ")), None)
        if key is None:
            raise BadReport(f"{path}:{number}: unparsed line '{line}'")
        value = line[len(key) + 1:].strip()
        if key in NUMBERS:
            if not value.isdigit():
                raise BadReport(f"{path}:{number}: '{key}' is not a count: '{value}'")
            value = int(value)
        if key in fields:
            raise BadReport(f"{path}:{number}: '{key}' given twice")
        fields[key] = value
    missing = [key for key in NUMBERS if key not in fields]
    if missing:
        raise BadReport(f"{path}: no {', '.join(missing)}")
    if sum(fields[kind] for kind in KINDS) != fields["touched"]:
        raise BadReport(f"{path}: touched {fields['touched']} is not the sum of {', '.join(KINDS)}")
    return fields


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: eco_budget.py ROUND_REPORT...")
    running = 0
    base = None
    try:
        for index, path in enumerate(sys.argv[1:], 1):
            fields = read_report(path)
            if fields["round"] != index:
                raise BadReport(f"{path}: round {fields['round']} where round {index} was expected")
            if base is None:
                base = fields["base cells"]
            elif fields["base cells"] != base:
                raise BadReport(f"{path}: base cells {fields['base cells']}, round 1 gave {base}")
            if fields["budget"] != fields["base cells"] * BUDGET_PERCENT // 100:
                raise BadReport(f"{path}: budget {fields['budget']} is not {BUDGET_PERCENT}% of {fields['base cells']} cells")
            running += fields["touched"]
            if fields["running total"] != running:
                raise BadReport(f"{path}: running total {fields['running total']}, the rounds add up to {running}")
            print(f"round {index}: {fields['touched']} cells touched ({', '.join(f'{fields[kind]} {kind}' for kind in KINDS)}), "
                  f"{running} in all")
    except BadReport as error:
        print(f"eco_budget: FAIL, {error}")
        return 1
    if base == 0:
        print("eco_budget: FAIL, the base has no cells")
        return 1
    share = 100.0 * running / base
    limit = base * BUDGET_PERCENT // 100
    if running > limit:
        print(f"eco_budget: FAIL, {running} of {base} cells touched ({share:.2f}%), above {BUDGET_PERCENT}% ({limit})")
        return 1
    print(f"eco_budget: pass, {running} of {base} cells touched ({share:.2f}%), within {BUDGET_PERCENT}% ({limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
