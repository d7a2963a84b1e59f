#!/usr/bin/env python3
"""Stuck-at coverage check of warminster_acq."""

import argparse
import re
import sys

# Lines of the coverage report that the check reads
FIGURES = {
    "collapsed": re.compile(r"^  collapsed faults \(all\)\s+(\d+)$"),
    "test_coverage": re.compile(r"^  test coverage\s+([\d.]+)%"),
    "fault_coverage": re.compile(r"^  fault coverage\s+([\d.]+)%"),
    "undecided": re.compile(r"^  undecided\s+([\d.]+)% of all$"),
    "patterns": re.compile(r"^  patterns\s+(\d+) \("),
    "lost": re.compile(r"^  lost detections\s+(\d+)$"),
}
CLASS = re.compile(r"^  (DT|DI|UU|TI|BL|RE|AU|ND)\s+(\d+)\s+[\d.]+%$")


class CannotRun(Exception):
    pass


def read_report(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    figures = {}
    classes = {}
    for line in lines:
        for key, pattern in FIGURES.items():
            match = pattern.match(line)
            if match:
                if key in figures:
                    raise CannotRun(f"{path} gives {key} twice")
                figures[key] = float(match.group(1))
        match = CLASS.match(line)
        if match:
            classes[match.group(1)] = int(match.group(2))
    missing = [key for key in FIGURES if key not in figures]
    missing += [name for name in ("DT", "DI", "UU", "TI", "BL", "RE", "AU", "ND") if name not in classes]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    return figures, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--test-coverage", type=float, default=95.0, help="least test coverage in percent")
    parser.add_argument("--undecided", type=float, default=0.1, help="most undecided faults in percent of all")
    args = parser.parse_args()

    try:
        figures, classes = read_report(args.report)
    except CannotRun as error:
        print(f"check_coverage: cannot run: {error}")
        return 2

    # Recount the coverage from the classes
    failures = []
    total = sum(classes.values())
    if total != figures["collapsed"]:
        failures.append(f"classes add up to {total}, the report has {figures['collapsed']:.0f} faults")
    excluded = classes["UU"] + classes["TI"] + classes["BL"] + classes["RE"]
    detected = classes["DT"] + classes["DI"]
    test_coverage = 100.0 * detected / (total - excluded) if total > excluded else 0.0
    undecided = 100.0 * classes["ND"] / total if total else 100.0
    if abs(test_coverage - figures["test_coverage"]) > 0.006:
        failures.append(f"test coverage {figures['test_coverage']}% does not match the classes ({test_coverage:.3f}%)")
    if test_coverage < args.test_coverage:
        failures.append(f"test coverage {test_coverage:.2f}% is below {args.test_coverage}%")
    if undecided > args.undecided:
        failures.append(f"undecided faults {undecided:.3f}% of all are above {args.undecided}%")
    if figures["lost"] > 0:
        failures.append(f"{figures['lost']:.0f} targeted faults were not detected by the final patterns")
    if figures["patterns"] < 1:
        failures.append("the report has no patterns")

    print(f"check_coverage: {total} faults, test coverage {test_coverage:.2f}% (at least {args.test_coverage}%), "
          f"undecided {undecided:.3f}% (at most {args.undecided}%), {figures['patterns']:.0f} patterns")
    for failure in failures:
        print(f"check_coverage: FAIL {failure}")
    print(f"check_coverage: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
