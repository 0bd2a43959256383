#!/usr/bin/env python3
"""DRC markers of a top on the pins of memories inside its block copies.

The block's GDS holds the kit's memories as empty cells, so a shape of the block that lands on a memory's
pin (a via's pad on a supply bar) stands alone in the top's GDS. A marker of a failing rule is explained
when it lies within the pin boxes of a memory in some block copy, on the layer of the rule. The check
passes when every marker of every failing rule is explained.
"""
import argparse
import json
import sys

TOLERANCE = 0.001
ORIENTS = {"R0": (1, 1), "MY": (-1, 1), "MX": (1, -1), "R180": (-1, -1)}


def fail(text):
    print(f"pin marker check: FAIL: {text}")
    sys.exit(1)


def numbers(fields, where):
    try:
        return [float(field) for field in fields]
    except ValueError:
        fail(f"unparsed line in {where}: {' '.join(fields)}")


def read_block(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                continue
            if fields[0] != "pin" or len(fields) != 8:
                fail(f"unparsed line in {path}: {line.strip()}")
            pins.setdefault(fields[3], []).append((fields[1], fields[2], numbers(fields[4:], path)))
    if not pins:
        fail(f"no memory pins in {path}")
    return pins


def read_top(path):
    copies = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "die":
                continue
            if fields[0] != "copy" or len(fields) != 7 or fields[2] not in ORIENTS:
                fail(f"unparsed line in {path}: {line.strip()}")
            copies.append((fields[1], fields[2], numbers(fields[3:], path)))
    if not copies:
        fail(f"no block copies in {path}")
    return copies


def local(copy, x, y):
    name, orient, (x0, y0, x1, y1) = copy
    sx, sy = ORIENTS[orient]
    return (x - x0 if sx > 0 else x1 - x), (y - y0 if sy > 0 else y1 - y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the command's report.json")
    parser.add_argument("--violations", required=True, help="its drc/violations.txt")
    parser.add_argument("--block", required=True, help="memory pins of the block (dump_macro_pins.tcl)")
    parser.add_argument("--top", required=True, help="block copies in the top (dump_macro_pins.tcl)")
    parser.add_argument("--layer", required=True, help="the layer of the pins, as the rules name it")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        drc = report["checks"]["drc"]
        items = drc["items"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no drc check in {args.report}: {error}")
    if drc.get("status") not in ("pass", "fail", "open"):
        fail(f"drc check did not run: {drc.get('status')}")
    rules = sorted(item["name"][5:] for item in items
                   if item["name"].startswith("rule/") and item["status"] != "pass")
    unexplained_rules = [rule for rule in rules if not rule.startswith(args.layer + ".")]
    if unexplained_rules:
        fail(f"failing rules off layer {args.layer}: {', '.join(unexplained_rules)}")

    pins = [pin for group in read_block(args.block).values() for pin in group]
    copies = read_top(args.top)
    counts = {rule: [0, 0] for rule in rules}
    worst = []
    terms = {}
    with open(args.violations) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                fail(f"unparsed line in {args.violations}: {line.strip()}")
            if fields[0] not in counts:
                continue
            x1, y1, x2, y2 = numbers(fields[1:], args.violations)
            counts[fields[0]][0] += 1
            found = False
            for copy in copies:
                ax, ay = local(copy, x1, y1)
                bx, by = local(copy, x2, y2)
                lx, hx, ly, hy = min(ax, bx), max(ax, bx), min(ay, by), max(ay, by)
                for inst, term, (px0, py0, px1, py1) in pins:
                    if (lx >= px0 - TOLERANCE and hx <= px1 + TOLERANCE
                            and ly >= py0 - TOLERANCE and hy <= py1 + TOLERANCE):
                        found = True
                        terms[term] = terms.get(term, 0) + 1
                        break
                if found:
                    break
            if found:
                counts[fields[0]][1] += 1
            elif len(worst) < 5:
                worst.append(f"{fields[0]} at ({x1:.3f}, {y1:.3f})")
    passed = True
    for rule, (total, explained) in counts.items():
        if total == 0:
            fail(f"rule {rule} fails in the report and has no marker in {args.violations}")
        print(f"{rule}: {explained} of {total} markers on memory {args.layer} pins inside a block copy")
        passed = passed and explained == total
    if terms:
        print("pins: " + ", ".join(f"{term} {count}" for term, count in sorted(terms.items())))
    if not passed:
        print("unexplained: " + "; ".join(worst))
    print(f"pin marker check: {'PASS' if passed else 'FAIL'} ({len(rules)} failing rules)")
    sys.exit(0 if passed else 1)


main()
