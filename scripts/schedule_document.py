#!/usr/bin/env python3
import argparse
import csv
import re
import sys

TOLERANCE = 15.0
AGREEMENT = 0.051
PARTS = ["input", "logic", "buffer", "delay", "wire", "lane"]
PART_NAMES = {
    "input": "input port and its driver",
    "logic": "clock logic (root mux, clock gates)",
    "buffer": "tree buffers",
    "delay": "lane balance buffers",
    "wire": "wires",
    "lane": "inside the lanes",
}
CLOCK_RULES = ["core_clk_insertion", "core_clk_skew", "lane_clk_insertion", "lane_clk_skew",
               "hold_buffers", "slvt_cells"]


class Failure(Exception):
    pass


# INPUTS
def read_session(path, level, corner):
    session = None
    references = {}
    sinks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure("no session table %s (%s)" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        record = {}
        for field in fields[1:]:
            if "=" not in field:
                raise Failure("%s line %d has a field without a value: %s" % (path, number, field))
            name, value = field.split("=", 1)
            record[name] = value
        kind = fields[0]
        if kind == "session":
            session = record
        elif kind == "reference":
            references[(record["clock"], record["scope"])] = record
        elif kind == "sink":
            sinks[record["sink"]] = record
        else:
            raise Failure("%s line %d is no session, reference or sink record" % (path, number))
    if session is None or session.get("level") != level or session.get("corner") != corner:
        raise Failure("%s is not the %s table at %s" % (path, level, corner))
    if not sinks:
        raise Failure("%s lists no sink" % path)
    return {"layout": session["layout"], "references": references, "sinks": sinks}


def read_schedule(path):
    with open(path) as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != ["sink", "offset_ps", "reason"]:
        raise Failure("%s does not begin with sink,offset_ps,reason" % path)
    schedule = {}
    for row in rows[1:]:
        if not row:
            continue
        schedule[row[0]] = (float(row[1]), ",".join(row[2:]).strip())
    return schedule


def read_clock_report(path):
    verdicts = []
    offsets = {}
    complete = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure("no clock report %s (%s)" % (path, error.strerror))
    for line in lines:
        match = re.match(r"^(PASS|FAIL|INFO) (\w+): (.*)$", line)
        if line.startswith("clock report:"):
            complete = True
        if not match:
            continue
        verdict, rule, detail = match.groups()
        if rule == "inputs":
            raise Failure("the clock report %s stopped on its inputs: %s" % (path, detail))
        if rule == "schedule":
            found = re.match(r"^(\S+) offset (-?[0-9.]+) ps against", detail)
            if not found:
                raise Failure("%s has a schedule line that can't be read: %s" % (path, line))
            offsets[found.group(1)] = float(found.group(2))
        elif rule in CLOCK_RULES:
            verdicts.append((rule, verdict, detail))
    if not complete:
        raise Failure("the clock report %s has no closing line" % path)
    return verdicts, offsets


def read_lane_arrivals(path):
    means = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure("no lane arrivals %s (%s)" % (path, error.strerror))
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            raise Failure("%s has a line that is not a clock, a count and four times: %s" % (path, line))
        means[fields[0]] = float(fields[3])
    if "core_clk" not in means:
        raise Failure("%s has no line for core_clk" % path)
    return means


# FIGURES
def number(record, name):
    value = record[name]
    if value == "none":
        return None
    return float(value)


def parts_of(record):
    return {name: float(record.get(name, "0")) for name in PARTS}


def mean_parts(records):
    return {name: sum(parts_of(record)[name] for record in records) / len(records) for name in PARTS}


def ps(value, sign=False):
    if value is None:
        return "no path"
    return ("%+.1f" if sign else "%.1f") % value


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines + [""]


def groups_of(schedule):
    # Sinks that share an offset form one group, in the schedule's order.
    groups = {}
    for sink in schedule:
        groups.setdefault(schedule[sink][0], []).append(sink)
    return list(groups.values())


def group_title(members):
    first = members[0]
    if len(members) == 1:
        return "``%s``" % first
    return "``%s`` and %d more" % (first, len(members) - 1)


def count(value):
    return "%d" % value if value == int(value) else "%.2f" % value


# LEVEL SECTION
def level_section(title, level, schedule, ss, ff, clock_reports):
    lines = [title, "-" * len(title), ""]
    errors = []
    for corner, session in (("SS", ss), ("FF", ff)):
        missing = sorted(set(schedule) - set(session["sinks"]))
        extra = sorted(set(session["sinks"]) - set(schedule))
        if missing or extra:
            raise Failure("the %s table at %s does not list exactly the schedule's sinks (missing %s, extra %s)"
                          % (level, corner, missing[:3], extra[:3]))
        offsets = clock_reports[corner][1]
        for sink, record in session["sinks"].items():
            pin = record["pin"]
            if pin not in offsets:
                raise Failure("the %s clock report at %s has no line for %s" % (level, corner, pin))
            if abs(offsets[pin] - number(record, "measured")) > AGREEMENT:
                raise Failure("%s at %s measures %.3f ps here and %.1f in the clock report"
                              % (pin, corner, number(record, "measured"), offsets[pin]))
    for sink, record in ss["sinks"].items():
        error = number(record, "measured") - schedule[sink][0]
        if abs(error) > TOLERANCE:
            errors.append(sink)

    # ARRIVALS
    references = {}
    for corner, session in (("SS", ss), ("FF", ff)):
        for (clock, scope), record in session["references"].items():
            references[(corner, clock, scope)] = record
    clocks = sorted({record["clock"] for record in ss["sinks"].values()})
    lines.append("Offsets count from the mean arrival at the registers off the schedule of the same clock:")
    lines.append("")
    for clock in clocks:
        ss_reference = references[("SS", clock, "all")]
        ff_reference = references[("FF", clock, "all")]
        lines.append("- ``%s``: %s ps at SS and %s ps at FF, over %s registers" % (
            clock, ps(number(ss_reference, "mean")), ps(number(ff_reference, "mean")), ss_reference["registers"]))
    lines.append("")
    rows = []
    for sink in schedule:
        low = ss["sinks"][sink]
        high = ff["sinks"][sink]
        offset = schedule[sink][0]
        rows.append(["``%s``" % low["pin"], low["clock"], ps(offset),
                     ps((number(low, "early") + number(low, "late")) / 2), ps(number(low, "measured")),
                     ps(number(low, "measured") - offset, True),
                     ps((number(high, "early") + number(high, "late")) / 2), ps(number(high, "measured")),
                     ps(number(high, "measured") - offset, True)])
    lines += table(["Sink", "Clock", "Scheduled (ps)", "SS arrival (ps)", "SS offset (ps)", "SS difference (ps)",
                    "FF arrival (ps)", "FF offset (ps)", "FF difference (ps)"], rows)

    # SLACKS
    lines.append("The worst hold paths at FF and setup paths at SS into and out of each sink are listed below. "
                 "Where the worst path into or out of a register is a scan path (its ``SI`` pin or the next flop's), "
                 "the worst functional path is given beside it. A slack into a macro pin is what is left after "
                 "the macro's own hold or setup time from its Liberty view.")
    lines.append("")
    rows = []
    for sink in schedule:
        low = ss["sinks"][sink]
        high = ff["sinks"][sink]

        def pair(all_name, functional_name):
            worst = number(high, all_name)
            functional = number(high, functional_name)
            if worst == functional:
                return ps(worst)
            return "%s (functional %s)" % (ps(worst), ps(functional))

        rows.append(["``%s``" % low["pin"], ps(schedule[sink][0]),
                     pair("hold_in", "hold_in_functional"), pair("hold_out", "hold_out_functional"),
                     ps(number(low, "setup_in")), ps(number(low, "setup_out"))])
    lines += table(["Sink", "Scheduled (ps)", "Hold in, FF (ps)", "Hold out, FF (ps)", "Setup in, SS (ps)",
                    "Setup out, SS (ps)"], rows)
    offset_sinks = [sink for sink in schedule if schedule[sink][0] != 0]
    if offset_sinks:
        lines.append("The worst hold paths of the sinks with an offset, at FF:")
        lines.append("")
        for sink in offset_sinks:
            record = ff["sinks"][sink]
            lines.append("- ``%s``: in from ``%s`` to ``%s``, out from ``%s`` to ``%s``" % (
                record["pin"], record["hold_in_from"], record["hold_in_to"],
                record["hold_out_from"], record["hold_out_to"]))
        lines.append("")
    return lines, errors, references


# PARTS SECTION
# Each group's mean offset is split into the parts of its clock path, as
# the sinks' part less the reference registers' part. With scope own, the
# reference is the level's own registers, and the gap between their mean
# and the whole mean is a row of its own.
def parts_table(groups, ss, ff, references, scope):
    headers = ["Part of the offset"]
    totals = []
    for members in groups:
        clock = ss["sinks"][members[0]]["clock"]
        headers += ["%s, SS (ps)" % group_title(members), "FF (ps)"]
        entry = {}
        for corner, session in (("SS", ss), ("FF", ff)):
            sink_parts = mean_parts([session["sinks"][sink] for sink in members])
            reference = references[(corner, clock, scope)]
            entry[corner] = {name: sink_parts[name] - parts_of(reference)[name] for name in PARTS}
            entry[corner]["gap"] = float(reference["mean"]) - float(references[(corner, clock, "all")]["mean"])
        totals.append(entry)
    rows = []
    for name in PARTS:
        if any(abs(entry[corner][name]) > 0.05 for entry in totals for corner in ("SS", "FF")):
            row = [PART_NAMES[name]]
            for entry in totals:
                row += [ps(entry["SS"][name], True), ps(entry["FF"][name], True)]
            rows.append(row)
    if scope == "own":
        row = ["the top's registers against all registers"]
        for entry in totals:
            row += [ps(entry["SS"]["gap"], True), ps(entry["FF"]["gap"], True)]
        rows.append(row)
    row = ["offset"]
    for entry in totals:
        row += [ps(sum(entry["SS"].values()), True), ps(sum(entry["FF"].values()), True)]
    rows.append(row)
    return table(headers, rows), totals


def ratio(high, low):
    return high / low if abs(low) > 0.05 else float("nan")


def cells(parts):
    return parts["logic"] + parts["buffer"] + parts["delay"]


def explanation(groups, schedule, ss, references, totals, scope):
    lines = []
    kinds = (("buffer", "tree buffers"), ("delay", "balance buffers"), ("logic", "clock logic cells"))
    for members, entry in zip(groups, totals):
        offset = schedule[members[0]][0]
        clock = ss["sinks"][members[0]]["clock"]
        reference = references[("SS", clock, scope)]
        stages = {kind: sum(float(ss["sinks"][sink][kind + "_stages"]) for sink in members) / len(members)
                  for kind, _ in kinds}
        used = [(kind, name) for kind, name in kinds
                if stages[kind] or float(reference[kind + "_stages"])]
        low = sum(entry["SS"].values())
        high = sum(entry["FF"].values())
        text = ("%s (scheduled %s ps) measure %s ps at SS and %s ps at FF on average. "
                "Their clock paths pass %s, against %s on the way to the reference registers. "
                "Against those registers they differ by %s ps of cell delay and %s ps of wire at SS, "
                "and by %s ps and %s ps at FF."
                % (group_title(members), ps(offset), ps(low), ps(high),
                   ", ".join("%s %s" % (count(stages[kind]), name) for kind, name in used),
                   ", ".join(count(float(reference[kind + "_stages"])) for kind, name in used),
                   ps(cells(entry["SS"]), True), ps(entry["SS"]["wire"], True),
                   ps(cells(entry["FF"]), True), ps(entry["FF"]["wire"], True)))
        lines += [text, ""]
    return lines


def reference_drift(ss, ff, references):
    # The top's reference mixes its own registers with the lanes'. The gap
    # between the two is balanced at SS by the buffers ahead of the root
    # mux, which are cells, while the lanes' trunk is mostly wire.
    rows = []
    gaps = {}
    for corner, session in (("SS", ss), ("FF", ff)):
        whole = references[(corner, "core_clk", "all")]
        own = references[(corner, "core_clk", "own")]
        count = float(whole["registers"])
        own_count = float(own["registers"])
        lane_count = count - own_count
        whole_parts = parts_of(whole)
        own_parts = parts_of(own)
        lane_parts = {name: (whole_parts[name] * count - own_parts[name] * own_count) / lane_count for name in PARTS}
        gaps[corner] = {name: lane_parts[name] - own_parts[name] for name in PARTS}
        gaps[corner + " own"] = float(own["mean"]) - float(whole["mean"])
        gaps[corner + " counts"] = (int(own_count), int(lane_count))
    for name in PARTS:
        rows.append([PART_NAMES[name], ps(gaps["SS"][name], True), ps(gaps["FF"][name], True)])
    rows.append(["lanes' registers after the top's",
                 ps(sum(gaps["SS"][name] for name in PARTS), True), ps(sum(gaps["FF"][name] for name in PARTS), True)])
    return rows, gaps


# CLOCK REPORT FIGURES
def clock_rows(level, reports):
    rows = []
    failed = []
    ff = {}
    for rule, verdict, detail in reports["FF"][0]:
        key = (rule, detail.split()[0] if rule.startswith("lane_clk") and detail.startswith("lane_clk") else "")
        ff[key] = detail
    for rule, verdict, detail in reports["SS"][0]:
        key = (rule, detail.split()[0] if rule.startswith("lane_clk") and detail.startswith("lane_clk") else "")
        if key not in ff:
            raise Failure("the %s clock report at FF has no %s line" % (level, " ".join(key).strip()))
        if verdict == "FAIL":
            failed.append(rule)
        limit = re.search(r"limit (.*)$", detail)
        rows.append([level, rule + (" (%s)" % key[1] if key[1] else ""), verdict,
                     first_figure(detail), first_figure(ff[key]), limit.group(1) if limit else "reported only"])
    return rows, failed


def first_figure(detail):
    match = re.search(r"(-?[0-9.]+ (ps|buffers)(, [0-9.]+ um2, [0-9.]+%)?|[0-9]+ of [0-9]+ cells, [0-9.]+%)", detail)
    if not match:
        raise Failure("no figure can be read from the clock report line: %s" % detail)
    return match.group(1)


# FF SUMMARY
def least(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def ff_summary(level, schedule, sessions):
    lines = []
    for members in groups_of(schedule):
        offset = schedule[members[0]][0]
        if offset == 0:
            continue
        spans = {}
        for corner in ("SS", "FF"):
            measured = [number(sessions[corner]["sinks"][sink], "measured") for sink in members]
            spans[corner] = "%s to %s ps" % (ps(min(measured)), ps(max(measured)))
        records = [sessions["FF"]["sinks"][sink] for sink in members]
        holds = [least(number(record, name) for record in records) for name in ("hold_in", "hold_out")]
        holds = ["no timed path" if hold is None else "%s ps" % ps(hold) for hold in holds]
        lines.append("- %s (%s, scheduled %s ps): %s at FF and %s at SS, leaving at least %s of hold slack at FF "
                     "into these sinks and %s out of them" % (
                         group_title(members), level, ps(offset), spans["FF"], spans["SS"], holds[0], holds[1]))
    return lines


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--top", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--lane-schedule", required=True)
    parser.add_argument("--top-schedule", required=True)
    parser.add_argument("--lane-clock-reports", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--top-clock-reports", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--lane-arrivals", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lane = {corner: read_session(path, "lane", corner) for corner, path in zip(("SS", "FF"), arguments.lane)}
    top = {corner: read_session(path, "top", corner) for corner, path in zip(("SS", "FF"), arguments.top)}
    lane_schedule = read_schedule(arguments.lane_schedule)
    top_schedule = read_schedule(arguments.top_schedule)
    lane_reports = {corner: read_clock_report(path) for corner, path in zip(("SS", "FF"), arguments.lane_clock_reports)}
    top_reports = {corner: read_clock_report(path) for corner, path in zip(("SS", "FF"), arguments.top_clock_reports)}
    lane_tables = {corner: read_lane_arrivals(path) for corner, path in zip(("SS", "FF"), arguments.lane_arrivals)}
    source = [line for line in open(arguments.source).read().splitlines() if line.strip()]
    if not source:
        raise Failure("%s names no source" % arguments.source)

    out = ["Skew schedule against measured arrivals", "=" * 39, ""]
    out.append("Generated by ``make schedule-report`` (``scripts/schedule_report.tcl`` and "
               "``scripts/schedule_document.py``) from:")
    out.append("")
    out += ["- %s" % line for line in source]
    out.append("")
    out.append("Both levels are built to a written skew schedule. Each scheduled sink is measured on the routed "
               "layout with extracted parasitics and the functional constraints, one corner a session, with "
               "only that corner's libraries loaded. An arrival is taken midway between the early and late edge. "
               "A sink's offset is its arrival less the mean arrival at the registers of its clock that are off "
               "the schedule, which is the reference of the clock reports. At the top that mean takes in every "
               "lane's registers, placed by the routed lane's own table of arrivals. SS is judged against the "
               "%.0f ps tolerance and FF is reported as measured." % TOLERANCE)
    out.append("")

    lane_lines, lane_errors, lane_references = level_section(
        "Lane (edc_lane)", "lane", lane_schedule, lane["SS"], lane["FF"], lane_reports)
    top_lines, top_errors, top_references = level_section(
        "Top (lowari_edc)", "top", top_schedule, top["SS"], top["FF"], top_reports)
    out += lane_lines + top_lines

    # FIGURES AT FF
    title = "Offsets at FF"
    out += [title, "-" * len(title), ""]
    out.append("The tolerance is stated at SS, and FF is reported only. At FF the sinks with an offset measure as "
               "below, and the least hold slack into and out of each group is what the offset leaves at FF.")
    out.append("")
    out += ff_summary("lane", lane_schedule, lane)
    out += ff_summary("top", top_schedule, top)
    out.append("")

    # WHY FF DEPARTS
    lane_low = lane_references[("SS", "lane_clk", "all")]
    lane_high = lane_references[("FF", "lane_clk", "all")]
    out.append("The trees are built to the schedule at SS. The extracted wires are the same at both corners here, "
               "while the cells are faster at FF. On the way to the lane_clk reference registers the cells take "
               "%s ps at SS and %s ps at FF (%.0f%%), and the wires %s ps and %s ps. An offset built from cell "
               "stages therefore shrinks at FF in about the same proportion, and one built from wire keeps its "
               "size. The tables below split each group's mean offset into the parts of its clock path, as the "
               "sink's part less the reference's part." % (
                   ps(cells(parts_of(lane_low))), ps(cells(parts_of(lane_high))),
                   100 * ratio(cells(parts_of(lane_high)), cells(parts_of(lane_low))),
                   ps(number(lane_low, "wire")), ps(number(lane_high, "wire"))))
    out.append("")
    lane_groups = groups_of(lane_schedule)
    lines, lane_totals = parts_table(lane_groups, lane["SS"], lane["FF"], lane_references, "all")
    out += ["Lane:", ""] + lines
    out += explanation(lane_groups, lane_schedule, lane["SS"], lane_references, lane_totals, "all")
    lane_balance = max(float(record["delay_stages"]) for session in lane.values()
                       for record in list(session["sinks"].values()) + list(session["references"].values()))
    if lane_balance == 0:
        out.append("The lane tree has no balance buffers, so its offsets are made of fewer or lighter buffer stages, "
                   "of clock logic and of wire alone.")
    out.append("The margin that an offset buys at SS is given back at FF in proportion to its cell part, and the "
               "hold slacks above show what is left.")
    out.append("")

    top_groups = groups_of(top_schedule)
    lines, top_totals = parts_table(top_groups, top["SS"], top["FF"], top_references, "own")
    out += ["Top:", ""] + lines
    out += explanation(top_groups, top_schedule, top["SS"], top_references, top_totals, "own")
    rows, gaps = reference_drift(top["SS"], top["FF"], top_references)
    own_ss, lanes_ss = gaps["SS counts"]
    out.append("At the top the reference mixes the top's %d registers with the lanes' %d. The mean arrival at the "
               "top's own registers lies %s ps from the whole mean at SS and %s ps at FF, so every top sink moves "
               "by %s ps between the corners before its own tree is counted. The lanes' registers come after the "
               "top's by the parts below." % (
                   own_ss, lanes_ss, ps(gaps["SS own"], True), ps(gaps["FF own"], True),
                   ps(gaps["FF own"] - gaps["SS own"], True)))
    out.append("")
    out += table(["Part of the arrival", "SS (ps)", "FF (ps)"], rows)
    lag_ss = sum(gaps["SS"][name] for name in PARTS)
    lag_ff = sum(gaps["FF"][name] for name in PARTS)
    if gaps["SS"]["delay"] < 0 and gaps["SS"]["wire"] > 0 and lag_ff > lag_ss:
        out.append("The balance buffers ahead of the top's root clock mux stand in for the lanes' trunk wires and "
                   "the lanes' own trees at SS. The buffers are cells and shrink at FF, while the trunk wires keep "
                   "their delay, so at FF the lanes' registers lag the top's by %s ps more than at SS and the "
                   "top's sinks measure early against the mixed mean." % ps(lag_ff - lag_ss))
    else:
        out.append("The lanes' registers lag the top's by %s ps at SS and %s ps at FF." % (ps(lag_ss), ps(lag_ff)))
    out.append("")

    # CLOCK TREE FIGURES
    title = "Clock tree figures"
    out += [title, "-" * len(title), ""]
    out.append("These are the clock reports' own lines (``make clock-report-lane`` and ``make clock-report-top``), "
               "run on the same layouts. Skew leaves out the scheduled sinks and the macros.")
    out.append("")
    rows, lane_failed = clock_rows("lane", lane_reports)
    more, top_failed = clock_rows("top", top_reports)
    out += table(["Level", "Rule", "SS verdict", "SS", "FF", "Limit"], rows + more)

    # WHAT WAS RUN
    title = "What was run and what was not"
    out += [title, "-" * len(title), ""]
    out.append("- Four sessions (lane and top, SS and FF) of ``scripts/schedule_report.tcl``, and both clock "
               "reports at both corners.")
    out.append("- Each offset here was checked against the clock report's figure for the same sink at the same "
               "corner, to within rounding.")
    out.append("- Hold and setup are timed in functional mode only. Shift mode is not timed here.")
    out.append("- FF is timed with the same extracted parasitics as SS, because the extraction rules hold one "
               "corner. Minimum RC at FF is not modelled here.")
    out.append("- The top is timed with the lanes as their routed timing views, not flat. None of the worst paths "
               "into or out of a top scheduled sink starts or ends at a lane pin (the report is refused if one "
               "does), so the lanes' netlists would add nothing to these paths.")
    out.append("- The lane's paths are timed in the lane alone, with the lane's own constraints.")
    figures = []
    for corner in ("SS", "FF"):
        table_mean = lane_tables[corner]["core_clk"]
        own_mean = float(lane[corner]["references"][("core_clk", "all")]["mean"])
        figures.append((corner, table_mean, own_mean))
    out.append("- At the top the lanes' registers are placed by the lane's tables of arrivals, which are written "
               "with the lane's timing views, with scan_mode free so that the top can time shift mode through "
               "them, and without the input driver. For core_clk the tables give %s where the lane's functional "
               "constraints give %s, so the top's mixed mean and every top offset rest on the tables' figures." % (
                   " and ".join("%s ps at %s" % (ps(table_mean), corner) for corner, table_mean, _ in figures),
                   " and ".join("%s ps" % ps(own_mean) for _, _, own_mean in figures)))
    out.append("")

    lane_pins = [record for session in top.values() for record in session["sinks"].values()
                 if any(record[name].startswith("u_lane") for name in record if name.endswith(("_from", "_to")))]
    if lane_pins:
        raise Failure("a worst path of %s starts or ends in a lane, so the top must be timed flat"
                      % lane_pins[0]["pin"])

    with open(arguments.out, "w") as target:
        target.write("\n".join(out).rstrip() + "\n")
    failed = lane_errors + top_errors
    if failed:
        print("schedule document: %d sinks are off the schedule at SS" % len(failed))
        return 1
    if lane_failed or top_failed:
        print("schedule document: the clock reports fail %s" % " ".join(lane_failed + top_failed))
        return 1
    print("schedule document: %s written" % arguments.out)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, KeyError, ValueError) as error:
        print("schedule document: %s" % error, file=sys.stderr)
        sys.exit(1)
