#!/usr/bin/env python3
# Hand-off checks on bad inputs

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def rename_pin(lef, old, new):
    return lef.replace("PIN {}\n".format(old), "PIN {}\n".format(new)).replace("END {}\n".format(old), "END {}\n".format(new))


def swap_pins(lef, first, second):
    lef = rename_pin(lef, first, "handoff_selftest_pin")
    lef = rename_pin(lef, second, first)
    return rename_pin(lef, "handoff_selftest_pin", second)


def pin_block(lef, name):
    match = re.search(r"^  PIN {}\n.*?^  END {}\n".format(re.escape(name), re.escape(name)), lef, re.M | re.S)
    if not match:
        raise SystemExit("handoff_selftest: FAIL pin {} not found in the LEF".format(name))
    return match


def run(case, command, expected, work):
    log = os.path.join(work, case.replace(" ", "_") + ".log")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        text = output.read()
    caught = result.returncode != 0 and re.search(expected, text)
    print("handoff_selftest: {} {} (exit {}, log {})".format("pass" if caught else "FAIL", case, result.returncode, log),
          flush=True)
    return bool(caught)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the slice's hand-off LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the slice's final DEF")
    parser.add_argument("--flat", required=True, help="folder of the flat timing logs")
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.lef) as text:
        lef = text.read()
    pins = re.findall(r"^  PIN (bc_bist_addr\[\d+\])$", lef, re.M)
    if len(pins) < 2:
        raise SystemExit("handoff_selftest: FAIL fewer than two bc_bist_addr pins in {}".format(args.lef))
    results = []

    # two neighbouring pins swapped
    bad = os.path.join(args.work, "swapped.lef")
    with open(bad, "w") as text:
        text.write(swap_pins(lef, pins[0], pins[1]))
    results.append(run("swapped pins", ["python3", os.path.join(HERE, "handoff_pins.py"), "--level", "cr_slice",
                                        "--lef", bad, "--def", args.def_file], r"out of order", args.work))

    # one pin moved to another layer
    block = pin_block(lef, pins[0])
    moved = block.group(0).replace("LAYER M5 ;", "LAYER M4 ;")
    bad = os.path.join(args.work, "layer.lef")
    with open(bad, "w") as text:
        text.write(lef[:block.start()] + moved + lef[block.end():])
    results.append(run("pin on another layer", ["python3", os.path.join(HERE, "handoff_pins.py"), "--level", "cr_slice",
                                                "--lef", bad, "--def", args.def_file], r"on other layers", args.work))

    # one pin left out
    bad = os.path.join(args.work, "missing.lef")
    with open(bad, "w") as text:
        text.write(lef[:block.start()] + lef[block.end():])
    results.append(run("missing pin", ["python3", os.path.join(HERE, "handoff_pins.py"), "--level", "cr_slice",
                                       "--lef", bad, "--def", args.def_file], r"not in the LEF", args.work))

    # flat timing of another netlist
    flat = os.path.join(args.work, "flat")
    os.makedirs(flat, exist_ok=True)
    for corner in ("slow", "fast"):
        with open(os.path.join(args.flat, "func.{}.log".format(corner))) as text:
            log = text.read()
        log = re.sub(r"^flat_timing: top \S+$", "flat_timing: top {}".format(args.lef), log, flags=re.M)
        with open(os.path.join(flat, "func.{}.log".format(corner)), "w") as text:
            text.write(log)
    results.append(run("flat timing of another netlist",
                       ["python3", os.path.join(HERE, "handoff_compare.py"), "--flat", flat,
                        "--top-netlist", os.path.join(args.handoff, "cr_top", "cr_top.v"),
                        "--top-spefs", os.path.join(args.handoff, "cr_top"),
                        "--slice-netlist", os.path.join(args.handoff, "cr_slice", "cr_slice.v"),
                        "--slice-libs", os.path.join(args.handoff, "cr_slice"),
                        "--sdc", os.path.join(HERE, "..", "constraints", "cr_top.func.sdc"),
                        "--work", os.path.join(args.work, "timing"),
                        "--report", os.path.join(args.work, "report.txt")],
                       r"differs from", args.work))

    if not all(results):
        print("handoff_selftest: FAIL, {} of {} bad inputs passed a check".format(results.count(False), len(results)))
        sys.exit(1)
    print("handoff_selftest: PASS, every check failed on its bad input")


if __name__ == "__main__":
    main()
