#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_tables.py : rows of the port-timing and insertion-delay tables
#                         of doc/integration.rst, from runs' views
# ----------------------------------------------------------------------------
#
# usage: integration_tables.py RUN PORT_TIMING [RUN PORT_TIMING ...]
#
# Each PORT_TIMING is the vpd.port_timing.txt of a run's views (make views):
# the model as written, the model as shipped, both read as the chip reads
# them, and the block. The port rows give the model as shipped and the block.
# The rows are printed in the tables' order, the runs in the order given; the
# tables' headers and text in doc/integration.rst are written by hand around
# them. A run whose views are no longer at hand is given once, and its rows
# kept from that printing. The script stops on a missing figure, never
# printing a blank.

import sys


def load(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("corner"):
                continue
            fields = line.split()
            if len(fields) < 8:
                if fields:
                    sys.exit("integration_tables.py: unparsed line in %s: %s" % (path, line.rstrip()))
                continue
            corner, interface, clock = fields[0:3]
            rest = fields[3:]
            if rest[1] in ("max", "min", "mean"):
                check, rest = rest[0] + " " + rest[1], rest[2:]
            else:
                check, rest = rest[0], rest[1:]
            table[(corner, interface, clock, check)] = tuple(rest[1:4])
    return table


PORTS = [
    ("``in_*`` setup", "west", "core_clk", "setup"),
    ("``in_*`` hold", "west", "core_clk", "hold"),
    ("``out_*`` clock-to-output, late", "east", "core_clk", "late"),
    ("``out_*`` clock-to-output, early", "east", "core_clk", "early"),
    ("``ring_in_*`` setup", "ring_in", "ring_clk", "setup"),
    ("``ring_in_*`` hold", "ring_in", "ring_clk", "hold"),
    ("``ring_out_*`` clock-to-output, late", "ring_out", "ring_clk", "late"),
    ("``ring_out_*`` clock-to-output, early", "ring_out", "ring_clk", "early"),
    ("``scan_in[6:0]`` setup", "scan_in", "core_clk", "setup"),
    ("``scan_in[6:0]`` hold", "scan_in", "core_clk", "hold"),
    ("``scan_in[7]`` setup", "scan_in", "ring_clk", "setup"),
    ("``scan_in[7]`` hold", "scan_in", "ring_clk", "hold"),
    ("``scan_out[6:0]`` late", "scan_out", "core_clk", "late"),
    ("``scan_out[6:0]`` early", "scan_out", "core_clk", "early"),
    ("``scan_out[7]`` late", "scan_out", "ring_clk", "late"),
    ("``scan_out[7]`` early", "scan_out", "ring_clk", "early"),
    ("``scan_en``, ``test_mode`` setup", "mode", "core_clk", "setup"),
    ("``scan_en``, ``test_mode`` hold", "mode", "core_clk", "hold"),
]

CLOCKS = [
    ("core_clk, model, earliest pin", "core_clk", "insertion min", 0),
    ("core_clk, model, latest pin", "core_clk", "insertion max", 0),
    ("core_clk, mean register, pin", "core_clk", "register mean", 1),
    ("core_clk, mean register, block", "core_clk", "register mean", 2),
    ("ring_clk, model, earliest pin", "ring_clk", "insertion min", 0),
    ("ring_clk, model, latest pin", "ring_clk", "insertion max", 0),
    ("ring_clk, mean register, pin", "ring_clk", "register mean", 1),
    ("ring_clk, mean register, block", "ring_clk", "register mean", 2),
]

CORNERS = ("slow", "typ", "fast")


def figure(table, key, path):
    if key not in table:
        sys.exit("integration_tables.py: %s holds no %s" % (path, " ".join(key)))
    return table[key]


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 != 1:
        sys.exit("usage: integration_tables.py RUN PORT_TIMING [RUN PORT_TIMING ...]")
    pairs = sys.argv[1:]
    runs = [(pairs[i], load(pairs[i + 1]), pairs[i + 1]) for i in range(0, len(pairs), 2)]
    for label, interface, clock, check in PORTS:
        for index, (run, table, path) in enumerate(runs):
            cells = []
            for corner in CORNERS:
                written, model, block = figure(table, (corner, interface, clock, check), path)
                cells.append("%s / %s" % (model, block))
            print("%-38s %-14s %-16s %-16s %s" % (label if index == 0 else "", run, *cells))
    print()
    for label, clock, check, column in CLOCKS:
        for index, (run, table, path) in enumerate(runs):
            cells = [figure(table, (corner, "clocks", clock, check), path)[column] for corner in CORNERS]
            print("%-35s %-14s %-7s %-7s %s" % (label if index == 0 else "", run, *cells))


if __name__ == "__main__":
    main()
