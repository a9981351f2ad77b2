#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

LANES = 4
PROBE = "tb/top/fifo_read_probe.sv"
FIGURE = re.compile(r"^FIGURE (fifo_read|fifo_to_ser)_lane(\d+)_(\w+) (\S+)$")
VIEWS = {"rtl": "RTL", "netlist": "routed netlist"}


# The probe comes from the source tree that holds the design file
# (designs/NAME.json), so that an ECO's patched copy takes its own.
def bench_files(design, path):
    root = os.path.dirname(os.path.dirname(path))
    return design["bench"]["files"] + [os.path.join(root, PROBE)]


def is_model(name):
    return "/tb/models/" in "/" + name


def check_files(names):
    missing = 0
    for name in names:
        if not os.path.isfile(name):
            print("lane_latency: missing source %s" % name, file=sys.stderr)
            missing += 1
        print(name)
    return 1 if missing else 0


def sources(arguments):
    design = json.load(open(arguments.design))
    return check_files(design["files"] + bench_files(design, arguments.design))


# The routed top instantiates the lane by name, so the lane's netlist stands
# in for its RTL, and the macros take their simulation models.
def netlist_sources(arguments):
    design = json.load(open(arguments.design))
    models = [name for name in design["bench"]["files"] if is_model(name)]
    others = [name for name in bench_files(design, arguments.design) if name not in models]
    return check_files(models + [arguments.lane, arguments.top] + others)


def plusargs(arguments):
    design = json.load(open(arguments.design))
    runs = [run for run in design["bench"]["plusargs"] if "+test=latency" in run.split()]
    if len(runs) != 1:
        print("lane_latency: %d latency runs in %s, not 1" % (len(runs), arguments.design), file=sys.stderr)
        return 1
    print(runs[0])
    return 0


def read_log(path):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    figures = {}
    repeated = []
    unparsed = []
    for line in lines:
        if not line.startswith("FIGURE fifo_"):
            continue
        match = FIGURE.match(line)
        if not match:
            unparsed.append(line)
            continue
        key = (int(match.group(2)), match.group(1) + "_" + match.group(3))
        if key in figures:
            repeated.append(line)
        try:
            figures[key] = int(match.group(4))
        except ValueError:
            unparsed.append(line)
    return lines, figures, repeated, unparsed


def judge_log(log, status, expected, limit, minimum_words, report):
    if not os.path.isfile(log):
        report(False, "simulation", "no log at %s" % log)
        return None

    # SIMULATION
    lines, figures, repeated, unparsed = read_log(log)
    bench_pass = "BENCH PASS" in lines
    report(status == 0 and bench_pass, "simulation",
           "exit code %d, %s" % (status, "BENCH PASS" if bench_pass else "no BENCH PASS line"))
    if status != 0 or not bench_pass:
        errors = [line for line in lines if re.search(r"(?i)\berror\b|BENCH FAIL", line)]
        for line in errors[:10]:
            print("  " + line)
    for line in unparsed:
        report(False, "figures", "unparsed line: %s" % line)
    for line in repeated:
        report(False, "figures", "printed twice: %s" % line)
    extra = sorted(set(lane for lane, _ in figures if lane >= LANES))
    if extra:
        report(False, "figures", "lanes %s are not in the design" % extra)

    # LATENCY PER LANE
    latencies = {}
    for lane in range(LANES):
        cycles = figures.get((lane, "fifo_to_ser_cycles"))
        read_edge = figures.get((lane, "fifo_read_edge"))
        if cycles is None:
            report(False, "latency/lane%d" % lane, "no figure fifo_to_ser_lane%d_cycles in the log" % lane)
            continue
        latencies[lane] = cycles
        report(cycles == expected, "latency/lane%d" % lane,
               "FIFO read at lane edge %s, first word on ser_data %d lane cycles later (expected %d)"
               % (read_edge, cycles, expected))
        report(cycles <= limit, "limit/lane%d" % lane, "%d lane cycles, limit %d" % (cycles, limit))
        words = figures.get((lane, "fifo_to_ser_data_words"))
        misses = figures.get((lane, "fifo_to_ser_misses"))
        if words is None or misses is None:
            report(False, "words/lane%d" % lane, "no count of the words compared")
            continue
        report(words >= minimum_words and misses == 0, "words/lane%d" % lane,
               "%d words that are not idle compared at that distance, %d misses (at least %d words, no miss)"
               % (words, misses, minimum_words))

    # EQUAL LANES
    if len(latencies) == LANES:
        report(len(set(latencies.values())) == 1, "latency/equal",
               "lanes 0 to 3: %s" % " ".join(str(latencies[lane]) for lane in range(LANES)))
    else:
        report(False, "latency/equal", "only %d of %d lanes have a figure" % (len(latencies), LANES))
    return latencies


def judge(arguments):
    failed = False

    def report(ok, rule, text):
        nonlocal failed
        print("%s %s: %s" % ("PASS" if ok else "FAIL", rule, text))
        if not ok:
            failed = True

    print("INFO view: %s, log %s" % (VIEWS[arguments.view], arguments.log))
    judge_log(arguments.log, arguments.status, arguments.expected, arguments.limit, arguments.min_words, report)
    return 1 if failed else 0


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# REPORT
# Both runs are judged again, and the table is written only where both pass.
def report(arguments):
    failed = []

    def quiet(ok, rule, text):
        if not ok:
            failed.append("%s: %s" % (rule, text))

    figures = {}
    for view, log, status in (("rtl", arguments.rtl_log, arguments.rtl_status),
                              ("netlist", arguments.netlist_log, arguments.netlist_status)):
        figures[view] = judge_log(log, status, arguments.expected, arguments.limit, arguments.min_words, quiet)
    for path in (arguments.top_netlist, arguments.lane_netlist):
        if not os.path.isfile(path):
            failed.append("netlist: no file %s" % path)
    if failed:
        for line in failed:
            print("FAIL %s" % line, file=sys.stderr)
        return 1

    lines = [
        "Per-lane latency",
        "================",
        "",
        "Generated by ``scripts/lane_latency.py report`` (``make latency-report``).",
        "",
        "The latency of each lane runs from the lane_clk edge that loads a word into the FIFO output register to the edge "
        "that launches the same word on ``ser_data``.",
        "Both edges are seen in the top testbench's latency run (``%s``), once on the RTL and once on the routed top "
        "netlist with the routed lane netlist in each lane." % arguments.plusargs,
        "The FIFO output register is read by name in both, and every later word on ``ser_data`` is compared with the "
        "word read that many edges before.",
        "The limit is %d lane cycles, equal in all four lanes." % arguments.limit,
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Lane",
        "     - RTL (lane cycles)",
        "     - Routed netlist (lane cycles)",
    ]
    for lane in range(LANES):
        lines += ["   * - %d" % lane, "     - %d" % figures["rtl"][lane], "     - %d" % figures["netlist"][lane]]
    lines += [
        "",
        "Runs, all from commit ``%s``:" % arguments.commit,
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - View",
        "     - Run folder",
        "     - Netlists (first 12 digits of SHA-256)",
        "   * - RTL",
        "     - ``%s``" % os.path.dirname(arguments.rtl_log),
        "     - none",
        "   * - routed netlist",
        "     - ``%s``" % os.path.dirname(arguments.netlist_log),
        "     - ``%s`` %s, ``%s`` %s" % (arguments.top_netlist, short_hash(arguments.top_netlist),
                                       arguments.lane_netlist, short_hash(arguments.lane_netlist)),
        "",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print("wrote %s" % arguments.out)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources", help="RTL and testbench files of the latency run")
    command.add_argument("design")
    command.set_defaults(run=sources)

    command = commands.add_parser("netlist-sources", help="netlists and testbench files of the latency run")
    command.add_argument("design")
    command.add_argument("--top", required=True, help="routed top netlist")
    command.add_argument("--lane", required=True, help="routed lane netlist")
    command.set_defaults(run=netlist_sources)

    command = commands.add_parser("plusargs", help="plusargs of the latency run")
    command.add_argument("design")
    command.set_defaults(run=plusargs)

    helps = {"judge": "latency figures of a simulation log", "report": "table of both views' figures"}
    for name in ("judge", "report"):
        command = commands.add_parser(name, help=helps[name])
        command.add_argument("--expected", type=int, required=True, help="lane cycles from FIFO read to ser_data")
        command.add_argument("--limit", type=int, required=True, help="most lane cycles allowed")
        command.add_argument("--min-words", type=int, required=True, help="fewest words that are not idle compared")
        if name == "judge":
            command.add_argument("log")
            command.add_argument("--status", type=int, required=True, help="simulator exit code")
            command.add_argument("--view", choices=sorted(VIEWS), required=True)
            command.set_defaults(run=judge)
        else:
            for view in ("rtl", "netlist"):
                command.add_argument("--%s-log" % view, required=True)
                command.add_argument("--%s-status" % view, type=int, required=True)
            command.add_argument("--top-netlist", required=True)
            command.add_argument("--lane-netlist", required=True)
            command.add_argument("--plusargs", required=True)
            command.add_argument("--commit", required=True)
            command.add_argument("--out", required=True)
            command.set_defaults(run=report)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
