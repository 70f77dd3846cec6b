#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Keep compiled modules out of the source tree.
sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import faults  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(HERE))
STAGING_MODEL = os.path.join(ROOT, "macros", "fakeram7_64x256.sv")
SRAM_MODELS = os.path.join(HERE, "sram_models.v")
CHECKER = os.path.join(HERE, "scan_checker.sv")
BENCHES = {"slice": os.path.join(HERE, "scan_slice_tb.sv"), "top": os.path.join(HERE, "scan_top_tb.sv")}
XPROP_BENCH = os.path.join(HERE, "xprop_tb.sv")

# Chains by clock, and the synchronizer stages that stay off the chains
SLICE_CLOCKS = ["clk=0-7"]
TOP_CLOCKS = ["clk=0-39", "reg_clk=40"]
TOP_KEPT = ["*_sync.*"]

XPROP_RESETS = ["both", "core"]


class Failure(Exception):
    pass


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def need(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Failure("missing " + " ".join(os.path.relpath(path, ROOT) for path in missing))


def run(command, log):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  env=dict(os.environ, TMPDIR="/tmp")).returncode
    except FileNotFoundError:
        raise Failure("%s is not installed" % command[0])


def fresh(folder, key):
    stamp = os.path.join(folder, "inputs.key")
    return os.path.isfile(stamp) and open(stamp).read() == key


def stamp(folder, key):
    with open(os.path.join(folder, "inputs.key"), "w") as handle:
        handle.write(key)


# CELL MODELS
def cell_models(options):
    need(options.liberty)
    folder = os.path.join(options.build, "cells")
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, "cells.v")
    key = digest([os.path.join(HERE, "cell_models.py")], " ".join(options.liberty))
    if not (fresh(folder, key) and os.path.isfile(output)):
        command = [sys.executable, "-B", os.path.join(HERE, "cell_models.py"), output] + options.liberty
        if run(command, os.path.join(folder, "cells.log")) != 0:
            raise Failure("cell models from Liberty failed, see %s" % os.path.join(folder, "cells.log"))
        stamp(folder, key)
    return output


# SCAN STRUCTURE
def chain_summary(netlist, top, models, folder, clocks, kept=(), blocks=()):
    os.makedirs(folder, exist_ok=True)
    summary = os.path.join(folder, "%s_chains.json" % top)
    header = os.path.join(folder, "scan_chains.svh")
    for stale in (summary, header):
        if os.path.exists(stale):
            os.remove(stale)
    arguments = ["--netlist", netlist, "--top", top, "--models"] + models + ["--json", summary, "--header", header]
    for clock in clocks:
        arguments += ["--clock", clock]
    for pattern in kept:
        arguments += ["--keep", pattern]
    for block in blocks:
        arguments += ["--block", block]
    result = subprocess.run([sys.executable, "-B", os.path.join(HERE, "scan_chains.py")] + arguments,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = os.path.join(folder, "%s_chains.log" % top)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if not os.path.isfile(summary):
        raise Failure("chain tracing of %s stopped, see %s" % (top, os.path.relpath(log, ROOT)))
    with open(summary) as handle:
        data = json.load(handle)
    return data, summary, header


def structure(level, cells, folder, slice_netlist, top_netlist):
    models = [cells, SRAM_MODELS, STAGING_MODEL]
    slice_data, slice_summary, header = chain_summary(slice_netlist, "wfb_slice", models,
                                                      os.path.join(folder, "slice"), SLICE_CLOCKS)
    if slice_data["errors"] or level == "slice":
        return slice_data, header
    top_data, top_summary, header = chain_summary(top_netlist, "wfb_top", models + [slice_netlist],
                                                  os.path.join(folder, "top"), TOP_CLOCKS, TOP_KEPT,
                                                  ["wfb_slice=" + slice_summary])
    return top_data, header


def describe(summary):
    chains = summary["chains"]
    lengths = [chain["length"] for chain in chains]
    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain["clocks"][0], []).append(chain)
    parts = []
    for clock, members in sorted(by_clock.items()):
        counts = sorted({chain["length"] for chain in members})
        parts.append("%d on %s (%s)" % (len(members), clock, "/".join(str(count) for count in counts)))
    inverting = sum(chain["inverted"] for chain in chains)
    text = "%d chains, %s, %d flops, %d inverting" % (len(chains), ", ".join(parts), sum(lengths), inverting)
    if summary["kept"]:
        text += ", %d synchronizer flops off the chains" % len(summary["kept"])
    return text


# SCAN SHIFT SIMULATION
def scan_build(threads, level, cells, folder, header, slice_netlist, top_netlist):
    bench = BENCHES[level]
    netlists = [slice_netlist] if level == "slice" else [top_netlist, slice_netlist]
    sources = [bench, CHECKER] + netlists + [cells, SRAM_MODELS, STAGING_MODEL]
    include = os.path.dirname(header)
    flags = ["--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-fno-dfg", "--unroll-count", "4",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", os.path.splitext(os.path.basename(bench))[0], "-I" + include]
    objects = os.path.join(folder, "obj")
    key = digest(sources + [header], " ".join(flags))
    binary = os.path.join(objects, "sim")
    if not (fresh(folder, key) and os.path.isfile(binary)):
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator"] + flags + ["--Mdir", objects, "-o", "sim"] + sources
        if run(command, os.path.join(folder, "build.log")) != 0 or not os.path.isfile(binary):
            raise Failure("Verilator build failed, see %s" % os.path.relpath(os.path.join(folder, "build.log"), ROOT))
        stamp(folder, key)
    return binary


def scan_shift(binary, folder, seed):
    log = os.path.join(folder, "shift.log")
    code = run([binary, "+seed=%d" % seed], log)
    lines = open(log).read().splitlines()
    result = [line for line in lines if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL")]
    details = [line for line in lines if line.startswith("chain ")]
    if code != 0 or not result or not result[-1].startswith("SCAN PASS"):
        reason = result[-1] if result else "no result line (exit %d)" % code
        raise Failure("%s; %s" % (reason, details[-1] if details else "see " + os.path.relpath(log, ROOT)))
    return result[-1]


def scan(options, level):
    start = time.time()
    name = "wfb_" + level
    folder = os.path.join(options.build, "scan_" + level)
    try:
        netlists = [options.slice_netlist] if level == "slice" else [options.top_netlist, options.slice_netlist]
        need(netlists + [BENCHES[level], CHECKER, SRAM_MODELS, STAGING_MODEL])
        cells = cell_models(options)
        summary, header = structure(level, cells, folder, options.slice_netlist, options.top_netlist)
        if summary["errors"]:
            raise Failure("%s chains: %s (%d errors)" % (summary["module"], summary["errors"][0], len(summary["errors"])))
        binary = scan_build(options.threads, level, cells, folder, header, options.slice_netlist, options.top_netlist)
        scan_shift(binary, folder, options.seed)
    except Failure as error:
        print("scan-sim %s: FAIL, %s (%d s)" % (name, error, time.time() - start))
        return 1
    shifts = re.search(r"(\d+) shifts", open(os.path.join(folder, "shift.log")).read()).group(1)
    print("scan-sim %s: PASS, %s, %s shifts of random, 0, 1, 01 and random patterns (%d s)"
          % (name, describe(summary), shifts, time.time() - start))
    return 0


# FOUR-STATE RESET SIMULATION
def xprop_build(cells, folder, top_netlist, slice_netlist):
    sources = [XPROP_BENCH, top_netlist, slice_netlist, cells, SRAM_MODELS, STAGING_MODEL]
    os.makedirs(folder, exist_ok=True)
    program = os.path.join(folder, "xprop.vvp")
    key = digest(sources)
    if not (fresh(folder, key) and os.path.isfile(program)):
        command = ["iverilog", "-g2012", "-o", program, "-s", "xprop_tb"] + sources
        if run(command, os.path.join(folder, "build.log")) != 0 or not os.path.isfile(program):
            raise Failure("Icarus build failed, see %s" % os.path.relpath(os.path.join(folder, "build.log"), ROOT))
        stamp(folder, key)
    return program


def xprop_runs(program, folder, resets):
    processes = {}
    for reset in resets:
        log = open(os.path.join(folder, "resets_%s.log" % reset), "w")
        try:
            process = subprocess.Popen(["vvp", "-n", program, "+resets=" + reset], stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise Failure("vvp is not installed")
        processes[reset] = (process, log)
    results = {}
    for reset, (process, log) in processes.items():
        code = process.wait()
        log.close()
        lines = open(log.name).read().splitlines()
        result = [line for line in lines if line.startswith("XPROP PASS") or line.startswith("XPROP FAIL")]
        passed = code == 0 and result and result[-1].startswith("XPROP PASS")
        detail = [line for line in lines if " ns: " in line]
        results[reset] = (passed, result[-1] if result else "no result line (exit %d)" % code,
                          detail[0] if detail else "")
    return results


def xprop(options):
    start = time.time()
    folder = os.path.join(options.build, "xprop")
    try:
        need([options.top_netlist, options.slice_netlist, XPROP_BENCH, SRAM_MODELS, STAGING_MODEL])
        cells = cell_models(options)
        program = xprop_build(cells, folder, options.top_netlist, options.slice_netlist)
        results = xprop_runs(program, folder, XPROP_RESETS)
        failed = [reset for reset in XPROP_RESETS if not results[reset][0]]
        if failed:
            passed, line, detail = results[failed[0]]
            raise Failure("%s %s" % (line, ("(first: %s)" % detail) if detail else ""))
    except Failure as error:
        print("xprop-sim wfb_top netlist: FAIL, %s (%d s)" % (error, time.time() - start))
        return 1
    cycles = re.search(r"in (\d+) cycles", results[XPROP_RESETS[0]][1]).group(1)
    spilled = re.search(r"(\d+) spilled", results[XPROP_RESETS[0]][1]).group(1)
    print("xprop-sim wfb_top netlist: PASS, control outputs known in every cycle after reset (%s cycles, "
          "12 records written, launched and read, %s spilled and refilled), resets: %s (%d s)"
          % (cycles, spilled, ", ".join(XPROP_RESETS), time.time() - start))
    return 0


# BAD INPUTS
def scan_selftest(options):
    start = time.time()
    root = os.path.join(options.build, "selftest")
    lines = []
    missed = 0
    try:
        need([options.slice_netlist, options.top_netlist])
        cells = cell_models(options)
        good = os.path.join(root, "good")
        good_slice, slice_header = structure("slice", cells, os.path.join(good, "slice"),
                                             options.slice_netlist, options.top_netlist)
        good_top, top_header = structure("top", cells, os.path.join(good, "top"),
                                         options.slice_netlist, options.top_netlist)
        if good_slice["errors"] or good_top["errors"]:
            raise Failure("the given netlists are not clean")
        cases = [("slice", fault) for fault in faults.SLICE_FAULTS] + [("top", fault) for fault in faults.TOP_FAULTS]
        for level, fault in cases:
            folder = os.path.join(root, fault)
            os.makedirs(folder, exist_ok=True)
            if level == "slice":
                bad_slice = os.path.join(folder, "wfb_slice.v")
                what = faults.apply(fault, options.slice_netlist, bad_slice, good_slice)
                bad_top = options.top_netlist
                header = slice_header
            else:
                bad_slice = options.slice_netlist
                bad_top = os.path.join(folder, "wfb_top.v")
                what = faults.apply(fault, options.top_netlist, bad_top, good_top)
                header = top_header

            # Structure of the bad copy, then its shift against the good expectation.
            summary, _ = structure(level, cells, folder, bad_slice, bad_top)
            structural = summary["errors"][0] if summary["errors"] else None
            try:
                binary = scan_build(options.threads, level, cells, folder, header, bad_slice, bad_top)
                scan_shift(binary, folder, options.seed)
                shift = None
            except Failure as error:
                shift = str(error)
            caught = structural is not None and shift is not None
            missed += not caught
            lines.append("  %s %s (%s): structure %s; shift %s"
                         % (level, fault, what, "FAIL: " + structural if structural else "passed",
                            "FAIL: " + shift if shift else "passed"))
    except Failure as error:
        print("scan-sim-selftest: FAIL, %s (%d s)" % (error, time.time() - start))
        return 1
    verdict = "PASS, every bad netlist fails" if missed == 0 else "FAIL, %d bad netlists pass" % missed
    print("scan-sim-selftest: %s (%d s)" % (verdict, time.time() - start))
    print("\n".join(lines))
    return 0 if missed == 0 else 1


def xprop_selftest(options):
    start = time.time()
    folder = os.path.join(options.build, "selftest", "reset_less")
    os.makedirs(folder, exist_ok=True)
    try:
        need([options.slice_netlist, options.top_netlist])
        cells = cell_models(options)
        bad_top = os.path.join(folder, "wfb_top.v")
        what = faults.reset_less(options.top_netlist, bad_top, "launch_valid",
                                 [cells, SRAM_MODELS, STAGING_MODEL, options.slice_netlist])
        program = xprop_build(cells, folder, bad_top, options.slice_netlist)
        passed, line, detail = xprop_runs(program, folder, ["both"])["both"]
    except Failure as error:
        print("xprop-sim-selftest: FAIL, %s (%d s)" % (error, time.time() - start))
        return 1
    if passed:
        print("xprop-sim-selftest: FAIL, a %s passes (%d s)" % (what, time.time() - start))
        return 1
    print("xprop-sim-selftest: PASS, a %s fails: %s %s (%d s)" % (what, line, detail, time.time() - start))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["scan-slice", "scan-top", "xprop", "scan-selftest", "xprop-selftest"])
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    for name in ("slice_netlist", "top_netlist", "build"):
        setattr(options, name, os.path.abspath(getattr(options, name)))
    os.makedirs(options.build, exist_ok=True)
    if not options.liberty:
        print("%s: FAIL, no Liberty files given for the cell models" % options.action)
        return 1

    if options.action == "scan-slice":
        return scan(options, "slice")
    if options.action == "scan-top":
        return scan(options, "top")
    if options.action == "xprop":
        return xprop(options)
    if options.action == "scan-selftest":
        return scan_selftest(options)
    return xprop_selftest(options)


if __name__ == "__main__":
    sys.exit(main())
