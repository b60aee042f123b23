#!/usr/bin/env python3
"""Worst setup and hold of the hand-off views against the sign-off run: the read-back
of netlist, SPEF and SDC, and the session that wrote each timing model."""

import argparse
import json
import math
import re
import sys

LINE = re.compile(r"^(read-back|model) (\S+) setup (\S+) hold (\S+)$", re.M)


def session(path):
    found = LINE.findall(open(path).read())
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} slack lines, expected one")
    view, corner, setup, hold = found[0]
    return view, corner, {"setup": float(setup), "hold": float(hold)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="logs of the read-back and model sessions, one a corner")
    parser.add_argument("--figures", required=True, help="the sign-off command's report.json")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    args = parser.parse_args()

    failures = []
    try:
        figures = json.load(open(args.figures))["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL no sign-off figures in {args.figures}: {error}")
        return 1

    print(f"{'view':<11}{'corner':<18}{'check':<7}{'slack':>9}{'sign-off':>11}{'difference':>13}")
    for path in args.reports:
        try:
            view, corner, slacks = session(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        for check, slack in slacks.items():
            key = f"{check}_slack_{args.mode}_{corner}_ns"
            if key not in figures:
                failures.append(f"{view} {corner} {check}: no figure {key} in {args.figures}")
                continue
            reference = float(figures[key])
            if not math.isfinite(slack) or abs(slack) > 1e6:
                failures.append(f"{view} {corner} {check}: no path timed")
                continue
            difference = (slack - reference) * 1000
            print(f"{view:<11}{corner:<18}{check:<7}{slack:>9.4f}{reference:>11.4f}{difference:>+10.1f} ps")
            if abs(difference) > args.tolerance_ps:
                failures.append(f"{view} {corner} {check}: {slack:.4f} ns, sign-off {reference:.4f} ns, "
                                f"{difference:+.1f} ps apart")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAILED: {len(failures)} slacks off sign-off by more than {args.tolerance_ps:g} ps or unread")
        return 1
    sessions = "1 session" if len(args.reports) == 1 else f"{len(args.reports)} sessions"
    print(f"PASSED: setup and hold of {sessions} within {args.tolerance_ps:g} ps of sign-off in mode {args.mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
