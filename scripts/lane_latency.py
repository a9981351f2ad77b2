#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

LANES = 4

# LEAD-IN FROM SEQ_CTRL TO THE FIFO READ
# The top testbench counts lane_clk edges from the core_clk edge that takes
# the SEQ_CTRL data word (A) to the edge that launches the first pattern word
# on ser_data. The part before the FIFO read is fixed by the top's timing
# table and the priming rule, so it is taken off to leave the lane's own
# latency from FIFO read to ser_data.
ACCEPT_CYCLES = 8        # lanes accept the first pattern word at A+8
INPUT_REGISTER = 1       # written into the FIFO at the next core_clk edge
PRIMING_ENTRIES = 6      # the read side starts at 6 entries seen
SYNC_STAGES = 2          # write pointer synchronizer

# The sixth write is sampled at the first lane_clk edge after it and reaches
# the read side one edge later, so the first word is read at the third edge
# after the sixth write. Reads and writes then keep one rate, so every word is
# read at the 8th lane_clk edge after the core_clk edge that wrote it, at any
# fixed lane phase.
RESIDENCY_EDGES = (PRIMING_ENTRIES - 1) + SYNC_STAGES + 1
LEAD_IN = ACCEPT_CYCLES + INPUT_REGISTER + RESIDENCY_EDGES


def sources(arguments):
    design = json.load(open(arguments.design))
    missing = 0
    for name in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(name):
            print("lane_latency: missing source %s" % name, file=sys.stderr)
            missing += 1
        print(name)
    return 1 if missing else 0


def plusargs(arguments):
    design = json.load(open(arguments.design))
    runs = [run for run in design["bench"]["plusargs"] if "+test=latency" in run.split()]
    if len(runs) != 1:
        print("lane_latency: %d latency runs in %s, not 1" % (len(runs), arguments.design), file=sys.stderr)
        return 1
    print(runs[0])
    return 0


def judge(arguments):
    failed = False

    def report(ok, rule, text):
        nonlocal failed
        print("%s %s: %s" % ("PASS" if ok else "FAIL", rule, text))
        if not ok:
            failed = True

    # SIMULATION
    if not os.path.isfile(arguments.log):
        report(False, "simulation", "no log at %s" % arguments.log)
        return 1
    with open(arguments.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    bench_pass = "BENCH PASS" in lines
    report(arguments.status == 0 and bench_pass, "simulation",
           "exit code %d, %s" % (arguments.status, "BENCH PASS" if bench_pass else "no BENCH PASS line"))
    if not bench_pass:
        errors = [line for line in lines if re.search(r"(?i)\berror\b|BENCH FAIL", line)]
        for line in errors[:10]:
            print("  " + line)

    # FIGURES
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE latency_lane(\d+)_cycles (\S+)$", line)
        if not match:
            continue
        lane = int(match.group(1))
        if lane in figures:
            report(False, "figure/lane%d" % lane, "printed twice")
            continue
        try:
            figures[lane] = int(match.group(2))
        except ValueError:
            report(False, "figure/lane%d" % lane, "unparsed value %s" % match.group(2))
            figures[lane] = None
    extra = sorted(lane for lane in figures if lane >= LANES)
    if extra:
        report(False, "figures", "lanes %s are not in the design" % extra)

    # LATENCY PER LANE
    print("INFO lead-in from the SEQ_CTRL data word to the FIFO read: %d lane cycles" % LEAD_IN)
    print("INFO lane latency = figure - %d, against %d from the specification and a limit of %d"
          % (LEAD_IN, arguments.expected, arguments.limit))
    latencies = []
    for lane in range(LANES):
        if figures.get(lane) is None:
            report(False, "latency/lane%d" % lane, "no figure latency_lane%d_cycles in the log" % lane)
            continue
        latency = figures[lane] - LEAD_IN
        latencies.append(latency)
        ok = latency == arguments.expected and latency <= arguments.limit
        report(ok, "latency/lane%d" % lane,
               "%d lane cycles from SEQ_CTRL to ser_data, %d from FIFO read to ser_data (expected %d, limit %d)"
               % (figures[lane], latency, arguments.expected, arguments.limit))

    # EQUAL LANES
    if len(latencies) == LANES:
        report(len(set(latencies)) == 1, "latency/equal", "lanes 0 to 3: %s" % " ".join(map(str, latencies)))
    else:
        report(False, "latency/equal", "only %d of %d lanes have a figure" % (len(latencies), LANES))

    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sources", help="source list of the top testbench")
    command.add_argument("design")
    command.set_defaults(run=sources)
    command = commands.add_parser("plusargs", help="plusargs of the latency run")
    command.add_argument("design")
    command.set_defaults(run=plusargs)
    command = commands.add_parser("judge", help="latency figures of a simulation log")
    command.add_argument("log")
    command.add_argument("--status", type=int, required=True, help="simulator exit code")
    command.add_argument("--expected", type=int, required=True, help="lane cycles from FIFO read to ser_data")
    command.add_argument("--limit", type=int, required=True, help="most lane cycles allowed")
    command.set_defaults(run=judge)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
