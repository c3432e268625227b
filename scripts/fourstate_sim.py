#!/usr/bin/env python3
"""Four-state reset simulation of the RTL"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time


def say(text):
    print(f"fourstate_sim: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", default="scripts/fourstate_sim.sv")
    parser.add_argument("--sources", nargs="+", required=True, help="models, package and RTL, in compile order")
    parser.add_argument("--design", default="ocana_cmp", help="module under test")
    parser.add_argument("--case", nargs="*", default=[], help="extra files, such as a stand-in for the design")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top} and {sources} in place of the names")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()

    for path in [args.bench] + args.sources + args.case:
        if not os.path.isfile(path):
            say(f"cannot check: missing {path}")
            say("FAIL (the simulation could not run)")
            return 2
    os.makedirs(args.work, exist_ok=True)

    # Name the design under test in a file of its own, ahead of the testbench
    select = os.path.join(args.work, "fourstate_design.sv")
    with open(select, "w") as handle:
        handle.write(f"`define FOURSTATE_DESIGN {args.design}\n")

    files = [select] + args.sources + args.case + [args.bench]
    command = args.simulator.format(top="fourstate_tb", sources=" ".join(shlex.quote(path) for path in files))
    log_path = os.path.join(args.work, "simulation.log")
    say(f"simulating {args.design} from an all-unknown state, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            process = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        say(f"cannot check: the simulation passed its time-out of {args.timeout} s")
        say("FAIL (the simulation could not run)")
        return 2
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("FOURSTATE ") and not re.match(r"FOURSTATE (PASS|FAIL)", line):
            say(line[len("FOURSTATE "):])

    seconds = time.time() - started
    verdict = re.search(r"^FOURSTATE (PASS|FAIL): (.*)$", text, re.M)
    if not verdict:
        tail = "\n".join(text.strip().splitlines()[-15:])
        say(f"cannot check: the simulation ended with exit {process.returncode} and no verdict\n{tail}")
        say("FAIL (the simulation could not run)")
        return 2
    if verdict.group(1) == "PASS" and process.returncode == 0:
        say(f"PASS {verdict.group(2)} ({seconds:.0f} s)")
        return 0
    say(f"FAIL {verdict.group(2)} (exit {process.returncode}, {seconds:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
