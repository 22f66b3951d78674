#!/usr/bin/env python3
# Worst setup and hold path of each mode and corner of a sign-off run

# Sign-off's reports give times in ns.
import argparse
import os
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: (\S+).*?^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)",
                  re.S | re.M)


def fail(message):
    print(f"worst_paths: FAIL {message}", flush=True)
    sys.exit(1)


def worst(report):
    try:
        text = open(report).read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    paths = PATH.findall(text)
    if not paths:
        fail(f"no path with a slack in {report}")
    return min(paths, key=lambda path: float(path[3]))


def main():
    parser = argparse.ArgumentParser(description="List the worst setup and hold path of each mode and corner.")
    parser.add_argument("run", help="a sign-off run's folder, for example build/signoff/dms")
    args = parser.parse_args()

    timing = os.path.join(args.run, "timing")
    if not os.path.isdir(timing):
        fail(f"no timing folder in {args.run}")
    modes = sorted(os.listdir(timing))
    if not modes:
        fail(f"no mode in {timing}")

    print(f"{'mode':<6} {'corner':<6} {'check':<5} {'slack ps':>9}  group      start -> end")
    for mode in modes:
        corners = sorted(os.listdir(os.path.join(timing, mode)))
        if not corners:
            fail(f"no corner in {timing}/{mode}")
        for corner in corners:
            for check in ("setup", "hold"):
                start, end, group, slack, verdict = worst(os.path.join(timing, mode, corner, f"{check}.rpt"))
                value = float(slack) * 1000.0
                print(f"{mode:<6} {corner:<6} {check:<5} {value:>+9.1f}  {group:<10} {start} -> {end}", flush=True)


if __name__ == "__main__":
    main()
