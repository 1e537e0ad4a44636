#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_compare.py : port timing of the views and model against sign-off
# ----------------------------------------------------------------------------
#
# usage: views_compare.py VIEWS SIGNOFF_OUT RESULTS
#
# RESULTS holds views_timing_MODE_CORNER.txt, views_reference_MODE_CORNER.txt
# and views_liberty_CORNER.txt of scripts/views_timing.tcl for every mode and
# corner. The tables go to RESULTS/views_timing.txt and to the terminal, and
# the script fails when the block Liberty is off sign-off by more than LIMIT
# at an interface that is not a known residual.

import glob
import os
import sys

CORNERS = tuple(os.environ.get("VIEWS_CORNERS", "slow typ fast").split())
MODES = tuple(os.environ.get("VIEWS_MODES", "func shift").split())
INTERFACES = ("in_*", "out_*", "ring_in_*", "ring_out_*", "scan_*")
CHECKS = ("setup", "hold", "late", "early")
TOP = os.environ.get("TOP", "vpd")

# Two figures of one path are taken as the same within this, in ns.
SAME = 0.0005

# Largest difference of the block Liberty from sign-off, in ns
LIMIT = 0.050

# Known residuals of the block Liberty, by interface and check, each with
# its measured cause. A residual passes only while the Liberty stays within
# LIMIT of the views at the same port, so that the views' own difference
# from sign-off is all that remains, and within LIMIT of what the kit's cell
# Liberty alone gives at the interface on sign-off's own database (the swap
# sessions of scripts/views_timing.tcl), so that the Liberty is its cause.
KNOWN = {
    ("ring_in_*", "setup"): "the model is written with the kit's cell Liberty, whose pin-capacitance ranges, taken"
                            " at their upper bound on late paths, load the ring input's gate chain 5 to 11% more"
                            " than sign-off's Liberty",
}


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
        elif fields[0] == "port" and len(fields) == 10:
            interface, name, clock, check = fields[1:5]
            values = [number(field, where) for field in fields[5:8]]
            listed = None if fields[8] == "-" else number(fields[8], where)
            entry = ports.setdefault(name, {"interface": interface, "clock": clock})
            entry[check] = dict(zip(("plain", "derated", "block"), values), listed=listed, endpoint=fields[9])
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


def read_reading(path):
    figures = {}
    for where, fields, line in read_rows(path):
        if fields[0] != "reading" or len(fields) != 5 or fields[3] not in CHECKS:
            fail("unparsed line in %s: %s" % (where, line))
        figures[(fields[1], fields[3])] = (fields[2], number(fields[4], where))
    if not figures:
        fail("%s holds no figures" % path)
    return figures


def read_swap(path):
    slacks = {}
    for where, fields, line in read_rows(path):
        if fields[0] != "swap" or len(fields) != 4 or fields[2] not in CHECKS:
            fail("unparsed line in %s: %s" % (where, line))
        slacks[(fields[1], fields[2])] = number(fields[3], where)
    if not slacks:
        fail("%s holds no slacks" % path)
    return slacks


# What the kit's cell Liberty alone gives at each interface and check, on
# sign-off's database, parasitics and constraints in func mode: sign-off's
# worst slack less the kit's, in the figures' sense (positive where the
# kit's Liberty makes the figure more pessimistic, so that early outputs
# turn the sign).
def swap_figures(results, corner):
    own = read_swap(os.path.join(results, "views_swap_%s_signoff.txt" % corner))
    kit = read_swap(os.path.join(results, "views_swap_%s_kit.txt" % corner))
    if set(own) != set(kit):
        fail("the swap sessions of %s time different interfaces and checks" % corner)
    return {key: (own[key] - kit[key]) * (-1.0 if key[1] == "early" else 1.0) for key in own}


# ----------------------------------------------------------------------------
#  Sign-off record
# ----------------------------------------------------------------------------

# Every kind of line that the sign-off timing writes. Only some are read.
KINDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin",
         "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink",
         "slack", "unannotated", "warning", "width", "worst"}
DELAY_FLAGS = {"-min", "-max", "-add_delay"}


def read_record(signoff_out, mode, corner):
    found = glob.glob(os.path.join(signoff_out, "timing", mode, corner + "_*", "sta.tsv"))
    if len(found) != 1:
        fail("%d %s corners in %s/timing/%s" % (len(found), corner, signoff_out, mode))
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
# arrival, hold checks and early output paths from its early arrival. Each
# figure comes with the endpoint of the path that gives it.
def signoff_figures(record, arrivals, ports):
    path, periods, uncertainty, delays, references, slacks = record
    figures, endpoints = {}, {}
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
        if figures[(name, check)] == value:
            endpoints[(name, check)] = endpoint
    return figures, endpoints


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


def signed(value):
    return "-" if value is None else "%+.1f" % (1000.0 * value)


def compare(signoff_out, results, mode, corner):
    loads, ports = read_views(os.path.join(results, "views_timing_%s_%s.txt" % (mode, corner)))
    arrivals = read_arrivals(os.path.join(results, "views_reference_%s_%s.txt" % (mode, corner)))
    reading = read_reading(os.path.join(results, "views_liberty_%s.txt" % corner))
    signoff, signoff_ends = signoff_figures(read_record(signoff_out, mode, corner), arrivals, ports)
    rows = {}
    for name, entry in ports.items():
        for check in CHECKS:
            if check not in entry:
                continue
            if (name, check) not in reading:
                fail("no %s figure of %s in the %s Liberty reading" % (check, name, corner))
            clock, liberty = reading[(name, check)]
            if clock != entry["clock"]:
                fail("the %s Liberty times %s on %s, the views on %s" % (corner, name, clock, entry["clock"]))
            figure = entry[check]
            listed = figure["listed"]
            final = signoff.get((name, check))
            # The Liberty is compared with sign-off at a port only where both
            # list the port's worst path: the views' listing gives the
            # block's figure, and sign-off's figure ends where the block's
            # path ends. Sign-off lists the worst path to each endpoint only,
            # so where two inputs' paths to one endpoint lie close, it can
            # list the other input there, and its figure for this input then
            # comes from a shorter path to another endpoint (on trial 24k at
            # fast, ring_in_data[2]'s worst path ends at
            # ring_out_data[6]$_DFF_PN0_/D, sign-off lists it only to
            # ring_out_data[3]$_DFF_PN0_/D, and the two figures were 332 ps
            # apart).
            shown = listed is not None and abs(listed - figure["block"]) <= SAME \
                and (check in ("late", "early") or signoff_ends.get((name, check)) == figure["endpoint"])
            rows[(name, check)] = {
                "interface": entry["interface"], "clock": entry["clock"], "liberty": liberty,
                "block": figure["block"], "listed": listed, "signoff": final,
                "liberty_views": liberty - figure["block"],
                "views_signoff": None if listed is None or final is None else listed - final,
                "liberty_signoff": liberty - final if shown and final is not None else None,
            }
    return rows


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: views_compare.py VIEWS SIGNOFF_OUT RESULTS")
    views, signoff_out, results = sys.argv[1:]
    lines = []

    lines.append("# Port timing of the hand-off views and the block Liberty against sign-off, ns, differences in ps")
    lines.append("# views %s, sign-off %s" % (views, signoff_out))
    lines.append("# views: kit Liberty, %s.v, %s_CORNER.spef and %s_MODE.sdc; liberty: %s_CORNER.lib read as the chip"
                 " reads it (flow/model_reading.tcl)" % (TOP, TOP, TOP, TOP))
    lines.append("# sign-off: its slacks in timing/MODE, turned into the same terms; listed: the paths that sign-off lists")

    groups, largest_rows, checks = [], [], []
    swaps = {corner: swap_figures(results, corner) for corner in CORNERS}
    for mode in MODES:
        for corner in CORNERS:
            rows = compare(signoff_out, results, mode, corner)
            for interface in INTERFACES:
                mine = {key: row for key, row in rows.items() if row["interface"] == interface}
                if not mine:
                    fail("no %s ports in the %s %s results" % (interface, mode, corner))
                if not any(row["signoff"] is not None for row in mine.values()):
                    fail("sign-off lists no path of %s in %s at %s" % (interface, mode, corner))

                # Worst of each port group
                for clock in sorted({row["clock"] for row in mine.values()}):
                    for check in CHECKS:
                        chosen = [row for (name, each), row in mine.items() if each == check and row["clock"] == clock]
                        if not chosen:
                            continue
                        figures = {}
                        for column in ("liberty", "block", "listed", "signoff"):
                            values = [row[column] for row in chosen if row[column] is not None]
                            figures[column] = worst(check, values) if values else None
                        hidden = figures["listed"] is None or abs(figures["listed"] - figures["block"]) > SAME
                        groups.append((mode, corner, interface, clock, check, len(chosen), figures, hidden))

                # Largest differences, port by port
                picks = []
                for column in ("liberty_signoff", "views_signoff", "liberty_views"):
                    picks.append(largest([(row[column], "%s %s" % (name, check)) for (name, check), row in mine.items()]))
                hidden = sum(1 for row in mine.values() if row["signoff"] is not None and row["liberty_signoff"] is None)
                unlisted = sum(1 for row in mine.values() if row["signoff"] is None or row["listed"] is None)
                largest_rows.append((mode, corner, interface, picks, len(mine), hidden, unlisted))

                # The Liberty's check, one line for each check of the interface
                for check in CHECKS:
                    chosen = [(row["liberty_signoff"], name) for (name, each), row in mine.items() if each == check]
                    if not chosen:
                        continue
                    value, where = largest(chosen)
                    item = "%s %s %s %s" % (mode, corner, interface, check)
                    if value is None:
                        checks.append(("FAIL", item, "no port compared with sign-off"))
                    elif abs(value) <= LIMIT:
                        checks.append(("PASS", item, "%s ps at %s" % (signed(value), where)))
                    elif (interface, check) in KNOWN:
                        own, at = largest([(row["liberty_views"], name) for (name, each), row in mine.items()
                                           if each == check])
                        if (interface, check) not in swaps[corner]:
                            fail("the swap sessions of %s give no %s %s slack" % (corner, interface, check))
                        swap = swaps[corner][(interface, check)]
                        if abs(own) > LIMIT:
                            checks.append(("FAIL", item, "%s ps at %s, and %s ps from the views at %s" % (
                                signed(value), where, signed(own), at)))
                        elif abs(value - swap) > LIMIT:
                            checks.append(("FAIL", item, "%s ps at %s, and the kit's cell Liberty alone gives %s ps"
                                           " on sign-off's database" % (signed(value), where, signed(swap))))
                        else:
                            checks.append(("KNOWN", item, "%s ps at %s, %s ps from the views, %s ps from the kit's"
                                           " cell Liberty alone on sign-off's database; %s" % (
                                               signed(value), where, signed(own), signed(swap),
                                               KNOWN[(interface, check)])))
                    else:
                        checks.append(("FAIL", item, "%s ps at %s, over %.0f ps" % (signed(value), where,
                                                                                   1000.0 * LIMIT)))

    # Tables
    lines.append("")
    lines.append("Worst figure of each port group")
    lines.append("%-6s %-6s %-11s %-9s %-6s %5s %8s %8s %8s %8s %10s %9s" % (
        "mode", "corner", "interface", "clock", "check", "ports", "liberty", "views", "listed", "signoff",
        "liberty-so", "views-so"))
    for mode, corner, interface, clock, check, count, figures, hidden in groups:
        liberty_so = None if hidden or figures["signoff"] is None else figures["liberty"] - figures["signoff"]
        views_so = None if figures["listed"] is None or figures["signoff"] is None else figures["listed"] - figures["signoff"]
        lines.append("%-6s %-6s %-11s %-9s %-6s %5d %8s %8s %8s %8s %10s %9s" % (
            mode, corner, interface, clock, check, count, ns(figures["liberty"]), ns(figures["block"]),
            ns(figures["listed"]), ns(figures["signoff"]), ps(liberty_so), ps(views_so)))

    lines.append("")
    lines.append("Largest difference of each interface, port by port (ps)")
    lines.append("%-6s %-6s %-11s %10s %-22s %9s %-22s %13s %-22s %5s %7s %8s" % (
        "mode", "corner", "interface", "liberty-so", "at", "views-so", "at", "liberty-views", "at", "ports", "hidden",
        "unlisted"))
    for mode, corner, interface, picks, count, hidden, unlisted in largest_rows:
        cells = []
        for value, where in picks:
            cells += [ps(value), where]
        lines.append("%-6s %-6s %-11s %10s %-22s %9s %-22s %13s %-22s %5d %7d %8d" % (
            mode, corner, interface, *cells, count, hidden, unlisted))

    lines.append("")
    lines.append("Kit's cell Liberty against sign-off's on sign-off's database, func mode, worst slack of each"
                 " interface (ps, positive where the kit's is more pessimistic)")
    lines.append("%-6s %-11s %8s %8s %8s %8s" % ("corner", "interface", *CHECKS))
    for corner in CORNERS:
        for interface in INTERFACES:
            lines.append("%-6s %-11s %8s %8s %8s %8s" % (corner, interface, *[
                signed(swaps[corner].get((interface, check))) for check in CHECKS]))

    lines.append("")
    lines.append("Block Liberty against sign-off, largest difference of each interface and check")
    for verdict, item, detail in checks:
        lines.append("%-5s %-12s %-32s %s" % (verdict, "liberty", item, detail))
    failed = sum(1 for verdict, item, detail in checks if verdict == "FAIL")
    known = sum(1 for verdict, item, detail in checks if verdict == "KNOWN")
    lines.append("liberty: %d checks, %d failed, %d known residuals, limit %.0f ps" % (
        len(checks), failed, known, 1000.0 * LIMIT))

    text = "\n".join(lines) + "\n"
    with open(os.path.join(results, "views_timing.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
