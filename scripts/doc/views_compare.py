#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_compare.py : port timing of the views and model against sign-off
# ----------------------------------------------------------------------------
#
# usage: views_compare.py VIEWS SIGNOFF_OUT RESULTS
#
# RESULTS holds views_timing_CORNER.txt and views_reference_CORNER.txt of
# scripts/views_timing.tcl for every corner. The table goes to
# RESULTS/views_timing.txt and to the terminal.

import glob
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
INTERFACES = ("in_*", "out_*", "ring_in_*", "ring_out_*", "scan_*")
TOP = os.environ.get("TOP", "vpd")

# Two figures of one path are taken as the same within this, in ns.
SAME = 0.0005


def fail(detail):
    sys.exit("views_compare.py: %s" % detail)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail("unparsed number '%s' in %s" % (text, where))


def worst(check, values):
    return min(values) if check == "early" else max(values)


# ----------------------------------------------------------------------------
#  Views session results
# ----------------------------------------------------------------------------

def read_rows(path):
    if not os.path.exists(path):
        fail("no %s (run scripts/views_timing.tcl)" % path)
    rows, ended = [], False
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if ended:
                fail("text after the end in %s line %d" % (path, count))
            if fields == ["end"]:
                ended = True
            else:
                rows.append(("%s line %d" % (path, count), fields, line.rstrip()))
    if not ended:
        fail("%s ends early" % path)
    return rows


def read_views(path):
    loads, ports = {}, {}
    for where, fields, line in read_rows(path):
        if fields[0] == "load" and len(fields) == 3:
            loads[fields[1]] = number(fields[2], where)
        elif fields[0] == "port" and len(fields) == 9:
            interface, name, clock, check = fields[1:5]
            values = [number(field, where) for field in fields[5:8]]
            listed = None if fields[8] == "-" else number(fields[8], where)
            entry = ports.setdefault(name, {"interface": interface, "clock": clock})
            entry[check] = dict(zip(("plain", "derated", "block"), values), listed=listed)
        else:
            fail("unparsed line in %s: %s" % (where, line))
    if not ports:
        fail("%s holds no port figures" % path)
    return loads, ports


def read_arrivals(path):
    arrivals = {}
    for where, fields, line in read_rows(path):
        if fields[0] != "reference" or len(fields) != 6:
            fail("unparsed line in %s: %s" % (where, line))
        arrivals[fields[2]] = tuple(number(field, where) for field in fields[3:5])
    if len(arrivals) != 2:
        fail("%s holds %d reference registers, not two" % (path, len(arrivals)))
    return arrivals


# ----------------------------------------------------------------------------
#  Liberty model
# ----------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')

# The model writer leaves the semicolon off the cell's area, which Liberty
# readers accept.
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


def floats(text, where):
    return [number(item, where) for item in text.strip('"').split(",")]


def read_model(path):
    if not os.path.exists(path):
        fail("no model %s" % path)
    templates, arcs = {}, {}
    stack = [("file", None)]
    pin = None
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            where = "%s line %d" % (path, count)
            if not line.strip():
                continue
            group, complex_, simple = GROUP.match(line), COMPLEX.match(line), SIMPLE.match(line)
            kind, item = stack[-1]
            if group:
                name, argument = group.groups()
                if name == "pin":
                    pin = argument
                    stack.append((name, None))
                elif name == "lu_table_template":
                    stack.append((name, templates.setdefault(argument, {})))
                elif name == "timing":
                    arc = {"related": None, "type": None, "tables": {}}
                    arcs.setdefault(pin, []).append(arc)
                    stack.append((name, arc))
                elif kind == "timing" and name in TABLES:
                    item["tables"][name] = {"template": argument}
                    stack.append((name, item["tables"][name]))
                elif kind == "timing":
                    fail("unknown table %s in %s" % (name, where))
                else:
                    stack.append((name, None))
            elif complex_:
                name, value = complex_.groups()
                if item is not None and name in ("index_1", "values"):
                    item[name] = floats(value, where)
                elif item is not None and name.startswith("index_"):
                    fail("table of two variables in %s" % where)
            elif simple:
                name, value = simple.groups()
                if kind == "timing" and name in ("related_pin", "timing_type"):
                    item["related" if name == "related_pin" else "type"] = value
                elif kind == "lu_table_template" and name.startswith("variable_"):
                    item[name] = value
            elif line.strip() == "}" and len(stack) > 1:
                stack.pop()
            else:
                fail("unparsed line in %s: %s" % (where, line.rstrip()))
    if len(stack) > 1:
        fail("%s ends inside %s" % (path, stack[-1][0]))
    for pin_arcs in arcs.values():
        for arc in pin_arcs:
            for table in arc["tables"].values():
                template = templates.get(table["template"], {})
                table.setdefault("index_1", template.get("index_1", []))
                table["variable"] = template.get("variable_1")
    return arcs


# Table lookup as the timer does it: linear between points and beyond the
# ends.
def lookup(table, x):
    values = table["values"]
    if len(values) == 1:
        return values[0]
    if table["variable"] != "total_output_net_capacitance":
        fail("table on %s, not on the output load" % table["variable"])
    index = table["index_1"]
    if len(index) != len(values):
        fail("table of %d values on %d points" % (len(values), len(index)))
    point = 0
    while point < len(index) - 2 and x > index[point + 1]:
        point += 1
    x1, x2 = index[point], index[point + 1]
    y1, y2 = values[point], values[point + 1]
    return y1 + (y2 - y1) * (x - x1) / (x2 - x1)


def model_figure(arcs, port, clock, check, load, path):
    kind = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}[check]
    found = [arc for arc in arcs.get(port, []) if arc["type"] == kind and arc["related"] == clock]
    if len(found) != 1:
        fail("%s has %d %s arcs of %s to %s" % (path, len(found), kind, port, clock))
    names = ("rise_constraint", "fall_constraint") if check in ("setup", "hold") else ("cell_rise", "cell_fall")
    tables = [found[0]["tables"][name] for name in names if name in found[0]["tables"]]
    if not tables:
        fail("%s has no %s table of %s" % (path, " or ".join(names), port))
    values = [lookup(table, load) for table in tables]
    return min(values) if check == "early" else max(values)


# ----------------------------------------------------------------------------
#  Sign-off record
# ----------------------------------------------------------------------------

# Every kind of line that the sign-off timing writes. Only some are read.
KINDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin",
         "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink",
         "slack", "unannotated", "warning", "width", "worst"}
DELAY_FLAGS = {"-min", "-max", "-add_delay"}


def read_record(signoff_out, corner):
    found = glob.glob(os.path.join(signoff_out, "timing", "func", corner + "_*", "sta.tsv"))
    if len(found) != 1:
        fail("%d %s corners in %s/timing/func" % (len(found), corner, signoff_out))
    path = found[0]
    periods, uncertainty, delays, references, slacks = {}, {}, {}, {}, []
    ended = False
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            where = "%s line %d" % (path, count)
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in KINDS:
                fail("unparsed line in %s: %s" % (where, line.rstrip()))
            if kind == "end":
                ended = True
            elif kind == "clock":
                if len(fields) < 4:
                    fail("unparsed line in %s: %s" % (where, line.rstrip()))
                periods[fields[1]] = number(fields[2], where)
            elif kind == "reference":
                if len(fields) != 4:
                    fail("unparsed line in %s: %s" % (where, line.rstrip()))
                references[fields[2]] = (fields[1], number(fields[3], where))
            elif kind == "slack":
                if len(fields) != 7:
                    fail("unparsed line in %s: %s" % (where, line.rstrip()))
                side, role, _, value, endpoint, startpoint = fields[1:]
                slacks.append((side, role, number(value, where), endpoint, startpoint))
            elif kind == "sdc" and len(fields) > 1 and fields[1] == "set_clock_uncertainty":
                if len(fields) != 5 or fields[2] not in ("-setup", "-hold"):
                    fail("unparsed line in %s: %s" % (where, line.rstrip()))
                uncertainty[(fields[4], fields[2][1:])] = number(fields[3], where)
            elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                value = number(fields[2], where)
                clock, reference, port, sides = None, None, None, []
                words = iter(fields[3:])
                for word in words:
                    if word == "-clock":
                        clock = next(words, "").removeprefix("clocks:")
                    elif word == "-reference_pin":
                        reference = next(words, "").removeprefix("pins:")
                    elif word in DELAY_FLAGS:
                        if word in ("-min", "-max"):
                            sides.append(word[1:])
                    elif word.startswith("ports:"):
                        port = word.removeprefix("ports:")
                    else:
                        fail("unparsed word '%s' in %s" % (word, where))
                if clock is None or port is None:
                    fail("unparsed line in %s: %s" % (where, line.rstrip()))
                for side in sides or ["min", "max"]:
                    delays[(port, side)] = (clock, reference, value)
    if not ended:
        fail("%s ends early" % path)
    if not slacks or not references or not delays:
        fail("%s holds no slacks, reference registers or port delays" % path)
    return path, periods, uncertainty, delays, references, slacks


# Figures in the model's terms from sign-off's slacks and port budgets. Setup
# checks and late output paths count from the reference register's late
# arrival, hold checks and early output paths from its early arrival.
def signoff_figures(record, arrivals, ports):
    path, periods, uncertainty, delays, references, slacks = record
    figures = {}
    roles = {"setup": "setup", "hold": "hold", "output setup": "late", "output hold": "early"}
    for side, role, slack, endpoint, startpoint in slacks:
        name = startpoint if role in ("setup", "hold") else endpoint
        if name not in ports:
            continue
        if role not in roles:
            fail("%s holds a %s check of %s" % (path, role, name))
        check = roles[role]
        delay_side = "max" if check in ("setup", "late") else "min"
        if (name, delay_side) not in delays:
            fail("%s sets no %s delay on %s" % (path, delay_side, name))
        clock, pin, delay = delays[(name, delay_side)]
        if clock != ports[name]["clock"]:
            fail("%s times %s on %s, the views on %s" % (path, name, clock, ports[name]["clock"]))
        if pin not in references or pin not in arrivals:
            fail("no arrival at %s, the reference of %s in %s" % (pin, name, path))
        early, late = arrivals[pin]
        latency = late if delay_side == "max" else early
        kind = "setup" if delay_side == "max" else "hold"
        if clock not in periods or (clock, kind) not in uncertainty:
            fail("%s gives %s no period or %s uncertainty" % (path, clock, kind))
        period = periods[clock]
        margin = uncertainty[(clock, kind)]
        if check == "setup":
            value = period - margin - delay - latency - slack
        elif check == "hold":
            value = latency + delay - margin - slack
        elif check == "late":
            value = period + latency - margin - delay - slack
        else:
            value = latency + delay + margin + slack
        old = figures.get((name, check))
        figures[(name, check)] = value if old is None else worst(check, (old, value))
    return figures


# ----------------------------------------------------------------------------
#  Comparison
# ----------------------------------------------------------------------------

def ps(value):
    return "-" if value is None else "%.1f" % (1000.0 * value)


def ns(value):
    return "-" if value is None else "%.3f" % value


def largest(rows):
    rows = [row for row in rows if row[0] is not None]
    return max(rows, key=lambda row: abs(row[0])) if rows else (None, "-")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: views_compare.py VIEWS SIGNOFF_OUT RESULTS")
    views, signoff_out, results = sys.argv[1:]
    lines = []

    lines.append("# Port timing of the hand-off views against sign-off, ns, differences in ps")
    lines.append("# views %s, sign-off %s" % (views, signoff_out))
    lines.append("# model: Liberty arcs of %s_CORNER.lib; views: kit Liberty, %s.v, %s_CORNER.spef and %s_func.sdc;"
                 % (TOP, TOP, TOP, TOP))
    lines.append("# sign-off: its slacks in timing/func, turned into the same terms; listed: the paths that sign-off lists")

    # Port figures of every corner
    groups, largest_rows, parts = [], [], []
    for corner in CORNERS:
        loads, ports = read_views(os.path.join(results, "views_timing_%s.txt" % corner))
        arrivals = read_arrivals(os.path.join(results, "views_reference_%s.txt" % corner))
        arcs = read_model(os.path.join(views, "%s_%s.lib" % (TOP, corner)))
        record = read_record(signoff_out, corner)
        signoff = signoff_figures(record, arrivals, ports)

        rows = {}
        for name, entry in ports.items():
            for check in ("setup", "hold", "late", "early"):
                if check not in entry:
                    continue
                figure = entry[check]
                load = loads.get(name, 0.0)
                if check in ("late", "early") and name not in loads:
                    fail("no load of %s in the %s results" % (name, corner))
                model = model_figure(arcs, name, entry["clock"], check, load, "%s_%s.lib" % (TOP, corner))
                listed = figure["listed"]
                final = signoff.get((name, check))
                shown = listed is not None and abs(listed - figure["block"]) <= SAME
                rows[(name, check)] = {
                    "interface": entry["interface"], "clock": entry["clock"], "model": model,
                    "plain": figure["plain"], "derated": figure["derated"], "block": figure["block"],
                    "listed": listed, "signoff": final,
                    "model_views": model - figure["block"],
                    "views_signoff": None if listed is None or final is None else listed - final,
                    "model_signoff": model - final if shown and final is not None else None,
                }
        # Group worst, largest differences and their parts
        for interface in INTERFACES:
            mine = {key: row for key, row in rows.items() if row["interface"] == interface}
            if not mine:
                fail("no %s ports in the %s results" % (interface, corner))
            checked = [row for row in mine.values() if row["signoff"] is not None]
            if not checked:
                fail("sign-off lists no path of %s at %s" % (interface, corner))
            for clock in sorted({row["clock"] for row in mine.values()}):
                for check in ("setup", "hold", "late", "early"):
                    chosen = [row for (name, each), row in mine.items() if each == check and row["clock"] == clock]
                    if not chosen:
                        continue
                    figures = {}
                    for column in ("model", "block", "listed", "signoff"):
                        values = [row[column] for row in chosen if row[column] is not None]
                        figures[column] = worst(check, values) if values else None
                    hidden = figures["listed"] is None or abs(figures["listed"] - figures["block"]) > SAME
                    groups.append((corner, interface, clock, check, len(chosen), figures, hidden))
            picks = []
            for column in ("model_signoff", "views_signoff", "model_views"):
                pick = largest([(row[column], "%s %s" % (name, check)) for (name, check), row in mine.items()])
                picks.append(pick)
            skipped = sum(1 for row in mine.values() if row["signoff"] is not None and row["model_signoff"] is None)
            unlisted = sum(1 for row in mine.values() if row["signoff"] is None or row["listed"] is None)
            largest_rows.append((corner, interface, picks, len(mine), skipped, unlisted))
            name, check = picks[0][1].split() if picks[0][0] is not None else picks[2][1].split()
            parts.append((corner, interface, name, check, rows[(name, check)]))

    # Tables
    lines.append("")
    lines.append("Worst figure of each port group")
    lines.append("%-6s %-11s %-9s %-6s %5s %8s %8s %8s %8s %9s %9s" % (
        "corner", "interface", "clock", "check", "ports", "model", "views", "listed", "signoff", "model-so", "views-so"))
    for corner, interface, clock, check, count, figures, hidden in groups:
        model_so = None if hidden or figures["signoff"] is None else figures["model"] - figures["signoff"]
        views_so = None if figures["listed"] is None or figures["signoff"] is None else figures["listed"] - figures["signoff"]
        lines.append("%-6s %-11s %-9s %-6s %5d %8s %8s %8s %8s %9s %9s" % (
            corner, interface, clock, check, count, ns(figures["model"]), ns(figures["block"]), ns(figures["listed"]),
            ns(figures["signoff"]), ps(model_so), ps(views_so)))

    lines.append("")
    lines.append("Largest difference of each interface, port by port (ps)")
    lines.append("%-6s %-11s %9s %-22s %9s %-22s %11s %-22s %5s %7s %8s" % (
        "corner", "interface", "model-so", "at", "views-so", "at", "model-views", "at", "ports", "hidden", "unlisted"))
    for corner, interface, picks, count, skipped, unlisted in largest_rows:
        cells = []
        for value, where in picks:
            cells += [ps(value), where]
        lines.append("%-6s %-11s %9s %-22s %9s %-22s %11s %-22s %5d %7d %8d" % (
            corner, interface, *cells, count, skipped, unlisted))

    lines.append("")
    lines.append("Parts of the model's difference at the port of the largest one, which add up to it (ps)")
    lines.append("%-6s %-11s %-22s %9s %8s %8s %8s %8s %8s" % (
        "corner", "interface", "port", "model-so", "writer", "derate", "drivers", "listing", "liberty"))
    for corner, interface, name, check, row in parts:
        final = row["signoff"]
        listing = None if row["listed"] is None else row["block"] - row["listed"]
        liberty = None if row["listed"] is None or final is None else row["listed"] - final
        lines.append("%-6s %-11s %-22s %9s %8s %8s %8s %8s %8s" % (
            corner, interface, "%s %s" % (name, check), ps(None if final is None else row["model"] - final),
            ps(row["model"] - row["plain"]), ps(row["plain"] - row["derated"]), ps(row["derated"] - row["block"]),
            ps(listing), ps(liberty)))

    text = "\n".join(lines) + "\n"
    with open(os.path.join(results, "views_timing.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
