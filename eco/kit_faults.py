#!/usr/bin/env python3
# Kit update fault cases

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys


def fail(text):
    print(f"kit_faults: FAIL {text}", flush=True)
    sys.exit(1)


# Link every kit file into a fresh folder, so that one file can be replaced or
# removed without copying the kit.
def link_kit(kit, target):
    shutil.rmtree(target, ignore_errors=True)
    for root, folders, files in os.walk(kit):
        relative = os.path.relpath(root, kit)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            os.symlink(os.path.abspath(os.path.join(root, name)), os.path.join(target, relative, name))


def main():
    parser = argparse.ArgumentParser(description="Run derive_kit on damaged copies of the kit; each must fail.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit/faults")
    parser.add_argument("cases", nargs="*", help="case files (default tests/cases/kit_bad_*.json)")
    args = parser.parse_args()

    cases = args.cases or sorted(glob.glob("tests/cases/kit_bad_*.json"))
    if not cases:
        fail("no kit_bad_*.json case found")
    if not os.path.isdir(args.kit):
        fail(f"no kit folder {args.kit}")

    missed = []
    for path in cases:
        name = os.path.basename(path)[:-len(".json")]
        try:
            with open(path) as handle:
                case = json.load(handle)
            expect = case["expect"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read case {path}: {error}")

        # damage a linked copy of the kit
        kit = os.path.join(args.out, name, "kit")
        link_kit(args.kit, kit)
        for relative in case.get("remove", []):
            if not os.path.lexists(os.path.join(kit, relative)):
                fail(f"{path}: the kit has no {relative} to remove")
            os.remove(os.path.join(kit, relative))
        for relative, source in case.get("replace", {}).items():
            if not os.path.lexists(os.path.join(kit, relative)):
                fail(f"{path}: the kit has no {relative} to replace")
            os.remove(os.path.join(kit, relative))
            shutil.copyfile(source, os.path.join(kit, relative))

        # run and judge
        log = os.path.join(args.out, name, "derive_kit.log")
        command = [sys.executable, "eco/derive_kit.py", "--kit", kit, "--out", os.path.join(args.out, name, "out")]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(log, "w") as handle:
            handle.write(result.stdout)
        found = [line for line in result.stdout.splitlines() if re.search(expect, line)]
        if result.returncode == 0:
            print(f"kit_faults: {name} MISSED, derive_kit passed (log {log})", flush=True)
            missed.append(name)
        elif not found:
            print(f"kit_faults: {name} MISSED, failed without '{expect}' (log {log})", flush=True)
            print("  " + "\n  ".join(result.stdout.splitlines()[-3:]), flush=True)
            missed.append(name)
        else:
            print(f"kit_faults: {name} caught, exit {result.returncode}", flush=True)
            print(f"  {found[0]}", flush=True)

    if missed:
        fail(f"{len(missed)} of {len(cases)} faults missed: {' '.join(missed)}")
    print(f"kit_faults: all {len(cases)} faults caught", flush=True)


if __name__ == "__main__":
    main()
