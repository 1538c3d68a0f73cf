#!/usr/bin/env python3
# cr_top with the slice's Liberty view against flat timing

import argparse
import filecmp
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROCESS = {"slow": "SS", "fast": "FF"}
CHECKS = (("setup", "max"), ("hold", "min"))

# A view that the top is signed off with must not show more slack than
# flat timing of the same hop. The 1 ps covers the 0.1 ps rounding of both
# reports and the boundary net, which flat timing splits between two SPEF
# files and the view lumps into a pin load.
OPTIMISM_BOUND = 1.0


class CheckError(Exception):
    pass


def read_log(path):
    if not os.path.isfile(path):
        raise CheckError("no log {}".format(path))
    with open(path) as text:
        return text.read()


def read_paths(log):
    """Every path report of a log, with its clock latencies and times."""
    paths = []
    for match in re.finditer(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Type: (max|min)$(.*?)^\s+(-?[\d.]+)\s+slack \(",
                             log, re.M | re.S):
        start, end, kind, body, slack = match.groups()
        clocks = re.findall(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", body, re.M)
        arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", body, re.M)
        required = re.search(r"^\s+(-?[\d.]+)\s+data required time", body, re.M)
        if len(clocks) != 2 or not arrival or not required:
            continue
        paths.append({"start": start, "end": end, "kind": kind, "launch": float(clocks[0]), "capture": float(clocks[1]),
                      "arrival": float(arrival.group(1)), "required": float(required.group(1)), "slack": float(slack)})
    return paths


def find_path(paths, endpoint, kind, slack):
    for path in paths:
        if path["kind"] == kind and endpoint.startswith(path["end"]) and abs(path["slack"] - slack) < 0.05:
            return path
    return None


def read_hops(log, prefix, path):
    hops = {}
    for index in range(4):
        for label, _ in CHECKS:
            match = re.search(r"^{}bc hop to u_slice{}: {} slack (-?[\d.]+) ps, ends at (\S+)$".format(prefix, index, label),
                              log, re.M)
            if not match:
                raise CheckError("{}: no {} line for the hop into u_slice{}".format(path, label, index))
            hops[(index, label)] = (float(match.group(1)), match.group(2))
    return hops


def read_flat(path, mode, corner):
    log = read_log(path)
    if "flat_timing: mode {}, corner {}".format(mode, corner) not in log:
        raise CheckError("{} is not of mode {} at corner {}".format(path, mode, corner))
    found = {}
    for key in ("top", "slice"):
        match = re.search(r"^flat_timing: {} (\S+)$".format(key), log, re.M)
        if not match:
            raise CheckError("{}: no '{}' netlist line".format(path, key))
        found[key] = match.group(1)
    paths = read_paths(log)
    for label, kind in CHECKS:
        match = re.search(r"^flat_timing: (?:pass|FAIL)\s+worst {} slack (-?[\d.]+) ps, ends at (\S+)$".format(label), log, re.M)
        if not match:
            raise CheckError("{}: no worst {} line".format(path, label))
        found[label] = (float(match.group(1)), match.group(2))
        found[label + " path"] = find_path(paths, match.group(2), kind, float(match.group(1)))
        if found[label + " path"] is None:
            raise CheckError("{}: no path report for the worst {} slack".format(path, label))
    found["hops"] = read_hops(log, r"flat_timing: (?:pass|FAIL)\s+", path)
    return found


def read_model(path):
    log = read_log(path)
    if not re.search(r"^handoff_timing: done ", log, re.M):
        raise CheckError("{} did not finish".format(path))
    found = {}
    for label, kind in CHECKS:
        match = re.search(r"^handoff_timing: worst {} slack (-?[\d.]+) ps, ends at (\S+)$".format(label), log, re.M)
        if not match:
            raise CheckError("{}: no worst {} line".format(path, label))
        found[label] = (float(match.group(1)), match.group(2))
        match = re.search(r"^handoff_timing: {} slack at flat endpoint (-?[\d.]+) ps, (\S+)$".format(label), log, re.M)
        absent = re.search(r"^handoff_timing: flat {} endpoint \S+ (is not in this netlist|has no {} path here)$".format(
            label, label), log, re.M)
        if match:
            found[label + " path"] = find_path(read_paths(log[match.end():]), match.group(2), kind, float(match.group(1)))
            if found[label + " path"] is None:
                raise CheckError("{}: no path report at the flat {} endpoint".format(path, label))
        elif absent:
            found[label + " path"] = None
        else:
            raise CheckError("{}: no line for the flat {} endpoint".format(path, label))
    found["hops"] = read_hops(log, "handoff_timing: ", path)
    return found


def same_file(first, second, label):
    if not os.path.isfile(first):
        raise CheckError("{}: no file {}".format(label, first))
    if not filecmp.cmp(first, second, shallow=False):
        raise CheckError("{}: {} differs from {}; rerun make check-timing on the current layouts".format(label, first, second))


def shown(path):
    """A path as the report gives it, from the repository's root."""
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat timing logs")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spefs", required=True, help="folder with cr_top_SS.spef and cr_top_FF.spef")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-libs", required=True, help="folder with cr_slice_SS.lib and cr_slice_FF.lib")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    results = []

    for corner in args.corners:
        # read flat timing and make sure it timed these netlists
        flat_log = os.path.join(args.flat, "{}.{}.log".format(args.mode, corner))
        print("handoff_compare: reading {}".format(flat_log), flush=True)
        flat = read_flat(flat_log, args.mode, corner)
        same_file(flat["top"], args.top_netlist, "flat top netlist")
        same_file(flat["slice"], args.slice_netlist, "flat slice netlist")

        # time the top with the slice's view
        model_log = os.path.join(args.work, "{}.{}.log".format(args.mode, corner))
        environment = dict(os.environ,
                           HANDOFF_MODE=args.mode, HANDOFF_CORNER=corner,
                           HANDOFF_TOP_NETLIST=args.top_netlist,
                           HANDOFF_TOP_SPEF=os.path.join(args.top_spefs, "cr_top_{}.spef".format(PROCESS[corner])),
                           HANDOFF_SLICE_LIB=os.path.join(args.slice_libs, "cr_slice_{}.lib".format(PROCESS[corner])),
                           HANDOFF_SDC=args.sdc,
                           HANDOFF_FLAT_SETUP_END=flat["setup"][1], HANDOFF_FLAT_HOLD_END=flat["hold"][1])
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")
        print("handoff_compare: timing {} {} with the slice view, log {}".format(args.mode, corner, model_log), flush=True)
        with open(model_log, "w") as log:
            try:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", args.threads, "-exit", script],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError("{}: sta ran out of its {} s".format(model_log, args.timeout))
        if result.returncode != 0:
            raise CheckError("{}: sta ended with code {}".format(model_log, result.returncode))
        model = read_model(model_log)
        results.append((PROCESS[corner], flat, model))
        for label, _ in CHECKS:
            print("handoff_compare: {} worst {}: flat {:+.1f} ps, model {:+.1f} ps, difference {:+.1f} ps".format(
                PROCESS[corner], label, flat[label][0], model[label][0], model[label][0] - flat[label][0]), flush=True)

    # worst slack of each run, reported only
    worst = [("Corner", "Check", "Flat (ps)", "Model (ps)", "Model - flat (ps)")]
    endpoints = []
    for process, flat, model in results:
        for label, _ in CHECKS:
            worst.append((process, label, "{:+.1f}".format(flat[label][0]), "{:+.1f}".format(model[label][0]),
                          "{:+.1f}".format(model[label][0] - flat[label][0])))
            endpoints.append("- {} {}, flat: {}".format(process, label, flat[label][1]))
            endpoints.append("- {} {}, model: {}".format(process, label, model[label][1]))

    # the path at the flat worst endpoint, taken apart
    same = [("Corner", "Check", "Start", "Launch clock", "Arrival", "Capture clock", "Required", "Slack")]
    for process, flat, model in results:
        for label, _ in CHECKS:
            flat_path, model_path = flat[label + " path"], model[label + " path"]
            cells = [process, label, flat_path["start"]]
            if model_path is None:
                same.append(tuple(cells + ["", "", "", "", "not in the model"]))
                continue
            for key in ("launch", "arrival", "capture", "required", "slack"):
                cells.append("{:.1f} / {:.1f}".format(flat_path[key], model_path[key]))
            same.append(tuple(cells))

    # the hops into the slices, judged
    hops = [("Corner", "Hop", "Check", "Flat (ps)", "Model (ps)", "Model - flat (ps)", "Verdict")]
    failures = 0
    for process, flat, model in results:
        for index in range(4):
            for label, _ in CHECKS:
                flat_slack = flat["hops"][(index, label)][0]
                model_slack = model["hops"][(index, label)][0]
                optimism = model_slack - flat_slack
                verdict = "pass" if optimism <= OPTIMISM_BOUND else "FAIL"
                failures += verdict == "FAIL"
                hops.append((process, "u_slice{}".format(index), label, "{:+.1f}".format(flat_slack),
                             "{:+.1f}".format(model_slack), "{:+.1f}".format(optimism), verdict))
                print("handoff_compare: {} hop into u_slice{} {}: flat {:+.1f} ps, model {:+.1f} ps, {}".format(
                    process, index, label, flat_slack, model_slack, verdict), flush=True)

    # The comparison holds only if flat timing read the same constraints.
    stale = [os.path.join(args.flat, "{}.{}.log".format(args.mode, corner)) for corner in args.corners
             if os.path.getmtime(args.sdc) > os.path.getmtime(os.path.join(args.flat, "{}.{}.log".format(args.mode, corner)))]
    notice = ["Note that the constraints are newer than {}.".format(" and ".join(shown(log) for log in stale))] if stale else []
    for line in notice:
        print("handoff_compare: " + line)

    lines = ["cr_top with the cr_slice Liberty view against flat timing, {} mode".format(args.mode),
             "Generated by scripts/handoff_compare.py (make handoff-check).",
             "",
             "The model is {} with the parasitics in {}".format(shown(args.top_netlist), shown(args.top_spefs)),
             "and the slices as cells of {}/cr_slice_{{SS,FF}}.lib.".format(shown(args.slice_libs)),
             "Flat timing is read from {}, the output of make check-timing".format(shown(args.flat)),
             "on the same netlists. Both use {}.".format(shown(args.sdc))] + notice + [
             "",
             "Worst slack",
             ""] + table(worst) + [""] + endpoints + [
             "",
             "The worst slacks are reported and not judged. Flat timing sees the paths",
             "inside the slices, which the model holds only at the slices' pins. The",
             "port budgets count from the mean clock arrival of the registers, and flat",
             "timing counts the slices' registers in that mean while the model cannot,",
             "so paths from and to the ports start and end at another clock time. The",
             "path at the flat worst endpoint shows this (flat / model, in ps):",
             ""] + table(same) + [
             "",
             "Hops into the slices",
             "",
             "These paths run from the broadcast stage registers into each slice, and",
             "the model ends them on the view's setup and hold checks at the slice's",
             "pins. The view may not show more than {:.1f} ps more slack than flat".format(OPTIMISM_BOUND),
             "timing, because an optimistic view hides violations from the top's",
             "sign-off.",
             ""] + table(hops) + [
             "",
             "Result: {}".format("PASS" if failures == 0 else "FAIL, {} hops with an optimistic view".format(failures))]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("handoff_compare: wrote {}".format(args.report))
    if failures:
        print("handoff_compare: FAIL the slice view is optimistic on {} hops by more than {:.1f} ps".format(
            failures, OPTIMISM_BOUND))
        sys.exit(1)
    print("handoff_compare: PASS")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as problem:
        print("handoff_compare: FAIL {}".format(problem))
        sys.exit(1)
