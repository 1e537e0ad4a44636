# ==============================================================================
#  coupling_density.py    coupling capacitance against GCell routing density
# ==============================================================================

import argparse
import os
import re
import sys
import time
from pathlib import Path

import numpy as np
import odb

LAYERS        = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LAYER_INDEX   = {name: index for index, name in enumerate(LAYERS)}
MIN_LENGTH_UM = 100.0
FACTOR_LIMITS = (0.3, 3.0)
FAST_SCALE    = 0.88 / 1.12
UNIT_TO_FF    = {"FF": 1.0, "PF": 1e3, "NF": 1e6}

REPOSITORY    = Path(__file__).resolve().parents[2]


class Failure(Exception):
    pass


def fail(item, detail):
    raise Failure("%-5s %-22s %s" % ("FAIL", item, detail))


def least_squares(columns, target, weights):
    coefficients, *_ = np.linalg.lstsq(columns * weights[:, None], target * weights, rcond=None)
    return coefficients


# ------------------------------------------------------------------------------
#  Routing density
# ------------------------------------------------------------------------------

def wire_segments(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    segments = []
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            layer = decoder.getLayer().getName()
            x, y = decoder.getPoint()[:2]
            if (previous is not None and previous[2] == layer and layer in LAYER_INDEX
                    and (x != previous[0] or y != previous[1])):
                segments.append((LAYER_INDEX[layer], previous[0], previous[1], x, y))
            previous = (x, y, layer)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if previous is not None:
                previous = (previous[0], previous[1], decoder.getLayer().getName())
    return segments


def read_routing(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        fail("database", "%s is not a readable OpenROAD database" % path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    nets = [net for net in block.getNets()
            if net.getWire() and net.getSigType() in ("SIGNAL", "CLOCK")]
    if not nets:
        fail("routing", "%s holds no detailed routing" % path)
    grid = block.getGCellGrid()
    if grid is None or len(grid.getGridX()) < 2 or len(grid.getGridY()) < 2:
        fail("routing", "%s holds no GCell grid" % path)

    # GCells
    grid_x = list(grid.getGridX())
    grid_y = list(grid.getGridY())
    origin_x, origin_y = grid_x[0], grid_y[0]
    step = grid_x[1] - grid_x[0]
    columns, rows = len(grid_x), len(grid_y)
    tech = database.getTech()
    pitches = [tech.findLayer(name).getPitch() for name in LAYERS]
    tracks = np.array([step / pitch for pitch in pitches])

    # Detailed wire and guide nets per GCell
    detailed = np.zeros((len(LAYERS), columns, rows))
    guide_use = np.zeros((len(LAYERS), columns, rows))
    segments_of = {}
    guide_cells_of = {}
    for net in nets:
        segments = wire_segments(net)
        segments_of[net.getName()] = segments
        for layer, x1, y1, x2, y2 in segments:
            if y1 == y2:
                start, end = sorted((x1, x2))
                j = min(int((y1 - origin_y) // step), rows - 1)
                i = int((start - origin_x) // step)
                while start < end:
                    edge = min(end, origin_x + (i + 1) * step)
                    detailed[layer, min(i, columns - 1), j] += (edge - start) / dbu
                    start = edge
                    i += 1
            else:
                start, end = sorted((y1, y2))
                i = min(int((x1 - origin_x) // step), columns - 1)
                j = int((start - origin_y) // step)
                while start < end:
                    edge = min(end, origin_y + (j + 1) * step)
                    detailed[layer, i, min(j, rows - 1)] += (edge - start) / dbu
                    start = edge
                    j += 1

        cells = set()
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in LAYER_INDEX:
                continue
            box = guide.getBox()
            for i in range(int((box.xMin() - origin_x) // step),
                           min(columns, int((box.xMax() - 1 - origin_x) // step) + 1)):
                for j in range(int((box.yMin() - origin_y) // step),
                               min(rows, int((box.yMax() - 1 - origin_y) // step) + 1)):
                    cells.add((LAYER_INDEX[name], i, j))
        guide_cells_of[net.getName()] = cells
        for cell in cells:
            guide_use[cell] += 1
    if not guide_use.any():
        fail("routing", "%s holds no global-route guides" % path)

    # Occupied track fraction
    density = detailed / (step / dbu) / tracks[:, None, None]
    usage = guide_use / tracks[:, None, None]
    return dict(nets=nets, dbu=dbu, step=step, origin=(origin_x, origin_y), size=(columns, rows),
                tracks=tracks, density=density, usage=usage, guide_use=guide_use,
                segments_of=segments_of, guide_cells_of=guide_cells_of)


# ------------------------------------------------------------------------------
#  Extracted capacitance
# ------------------------------------------------------------------------------

def read_spef(path):
    names = {}
    total = {}
    coupling = {}
    unit = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in UNIT_TO_FF:
                        fail("spef", "%s has an unknown capacitance unit '%s'" % (path, line.strip()))
                    unit = float(words[1]) * UNIT_TO_FF[words[2].upper()]
                elif keyword == "*D_NET":
                    net = names.get(words[1], words[1]).replace("\\", "")
                    total[net] = float(words[2])
                    coupling[net] = 0.0
                    section = "net"
                elif keyword == "*CAP":
                    section = "cap"
                elif keyword in ("*RES", "*CONN", "*END", "*PORTS"):
                    section = "net"
                elif section == "map" and len(words) == 2:
                    names[words[0]] = words[1]
                continue
            if section == "cap":
                words = line.split()
                if len(words) == 4:
                    coupling[net] += float(words[3])
    if unit is None:
        fail("spef", "%s has no *C_UNIT line" % path)
    if not total:
        fail("spef", "%s holds no *D_NET" % path)
    return unit, total, coupling


# ------------------------------------------------------------------------------
#  Per-net measures
# ------------------------------------------------------------------------------

def net_measures(routing, unit, total, coupling):
    density = routing["density"]
    usage = routing["usage"]
    guide_use = routing["guide_use"]
    tracks = routing["tracks"]
    dbu = routing["dbu"]
    step = routing["step"]
    origin_x, origin_y = routing["origin"]
    columns, rows = routing["size"]
    count = len(LAYERS)

    # Mean density of the layers above and below
    adjacent = np.zeros_like(density)
    for layer in range(count):
        neighbours = [other for other in (layer - 1, layer + 1) if 0 <= other < count]
        adjacent[layer] = np.mean([density[other] for other in neighbours], axis=0)

    names, clock, records = [], [], []
    for net in routing["nets"]:
        name = net.getName()
        key = name.replace("\\", "")
        if key not in total:
            continue
        length = [0.0] * count
        same = [0.0] * count
        beside = [0.0] * count
        guided = [0.0] * count
        for layer, x1, y1, x2, y2 in routing["segments_of"][name]:
            run = (abs(x2 - x1) + abs(y2 - y1)) / dbu
            i = min(int(((x1 + x2) / 2 - origin_x) // step), columns - 1)
            j = min(int(((y1 + y2) / 2 - origin_y) // step), rows - 1)
            length[layer] += run
            same[layer] += run * density[layer, i, j]
            beside[layer] += run * adjacent[layer, i, j]
            guided[layer] += run * usage[layer, i, j]

        # Usage by other nets over the net's own guide cells
        cell_count = [0] * count
        others = [0.0] * count
        for layer, i, j in routing["guide_cells_of"][name]:
            cell_count[layer] += 1
            others[layer] += (guide_use[layer, i, j] - 1) / tracks[layer]

        names.append(name)
        clock.append(net.getSigType() == "CLOCK")
        records.append(length + same + beside + guided + cell_count + others
                        + [total[key] * unit, coupling[key] * unit])
    if not names:
        fail("spef", "no routed net of the database is in the SPEF")

    table = np.array(records)
    groups = [table[:, k * count:(k + 1) * count] for k in range(6)]
    measures = dict(names=names, clock=np.array(clock), length=groups[0], density=groups[1],
                    adjacent=groups[2], usage=groups[3], guide_cells=groups[4], guide_usage=groups[5],
                    total=table[:, -2], coupling=table[:, -1])
    measures["ground"] = measures["total"] - measures["coupling"]
    return measures


# ------------------------------------------------------------------------------
#  Density against capacitance
# ------------------------------------------------------------------------------

def report_density(measures, long):
    length = measures["length"][long]
    span = length.sum(1)
    total = measures["total"][long]
    coupling = measures["coupling"][long]
    ground = measures["ground"][long]
    clock = measures["clock"][long]
    print("nets %d long %d clock long %d" % (len(measures["names"]), long.sum(), clock.sum()))
    print("coupling share of C (long) %.3f" % (coupling.sum() / total.sum()))

    # Per-net density, weighted by length over the layers
    same = measures["density"][long].sum(1) / np.maximum(span, 1e-9)
    beside = measures["adjacent"][long].sum(1) / np.maximum(span, 1e-9)
    guided = measures["usage"][long].sum(1) / np.maximum(span, 1e-9)
    coupling_per_um = coupling / span
    ground_per_um = ground / span
    total_per_um = total / span
    print("coupling aF/um mean %.1f sd %.1f ; ground mean %.1f sd %.1f ; total mean %.1f sd %.1f"
          % (coupling_per_um.mean() * 1e3, coupling_per_um.std() * 1e3, ground_per_um.mean() * 1e3,
             ground_per_um.std() * 1e3, total_per_um.mean() * 1e3, total_per_um.std() * 1e3))
    for label, values in (("same-layer detailed occ", same), ("adjacent occ", beside), ("guide usage", guided)):
        print("corr coupling/um vs %-24s %.3f   total/um %.3f  ground/um %.3f"
              % (label, np.corrcoef(values, coupling_per_um)[0, 1], np.corrcoef(values, total_per_um)[0, 1],
                 np.corrcoef(values, ground_per_um)[0, 1]))

    # Quintiles of same-layer density
    edges = np.quantile(same, [0, .2, .4, .6, .8, 1])
    for low, high in zip(edges[:-1], edges[1:]):
        chosen = (same >= low) & (same <= high)
        print("occ %.3f-%.3f n=%5d coupling %.1f ground %.1f total %.1f aF/um"
              % (low, high, chosen.sum(), coupling_per_um[chosen].mean() * 1e3,
                 ground_per_um[chosen].mean() * 1e3, total_per_um[chosen].mean() * 1e3))


def report_fits(measures, long, fits):
    length = measures["length"][long]
    total = measures["total"][long]
    clock = measures["clock"][long]
    weights = 1.0 / total

    # Total C of long nets
    for label, columns in (
            ("per-layer constant (detailed length)", length),
            ("per-layer + same-layer density", np.hstack([length, measures["density"][long]])),
            ("per-layer + same+adjacent density",
             np.hstack([length, measures["density"][long], measures["adjacent"][long]])),
            ("per-layer + guide usage", np.hstack([length, measures["usage"][long]])),
            ("per-layer + clock split", np.hstack([length * (~clock)[:, None], length * clock[:, None]]))):
        error = columns @ least_squares(columns, total, weights) / total - 1
        print("%-40s C rel err mean %+.3f sd %.3f within5%% %.3f"
              % (label, error.mean(), error.std(), (abs(error) < .05).mean()))

    ground = fits["ground"]
    density_fit = fits["density"]
    print("ground aF/um per layer", np.round(ground * 1e3, 1))
    print("coupling base aF/um", np.round(density_fit[:5] * 1e3, 1), "same-layer slope",
          np.round(density_fit[5:10] * 1e3, 1), "adjacent slope", np.round(density_fit[10:] * 1e3, 1))
    error = (length @ ground + measures["coupling"][long]) / total - 1
    print("exact coupling + per-layer ground: sd %.3f" % error.std())
    coupling_only = least_squares(length, measures["coupling"][long], weights)
    error = (measures["ground"][long] + length @ coupling_only) / total - 1
    print("exact ground + per-layer coupling: sd %.3f" % error.std())
    print("length-weighted occupancy by layer (long nets)",
          np.round(measures["density"][long].sum(0) / length.sum(0), 3),
          "guide", np.round(measures["usage"][long].sum(0) / length.sum(0), 3))

    span = length.sum(1)
    coupling = measures["coupling"][long]
    print("clock coupling/um %.1f signal %.1f"
          % (coupling[clock].sum() / span[clock].sum() * 1e3, coupling[~clock].sum() / span[~clock].sum() * 1e3))
    print("clock total/um %.1f signal %.1f"
          % (total[clock].sum() / span[clock].sum() * 1e3, total[~clock].sum() / span[~clock].sum() * 1e3))


# ------------------------------------------------------------------------------
#  Layer table
# ------------------------------------------------------------------------------

# Ground is per layer, coupling grows with the guide usage along the net, and
# the table takes that coupling at the usage that long nets see on average.
def write_table(template, output, capacitance, header):
    pattern = re.compile(r"(\s*set_layer_rc( -corner fast)? -layer )(Metal\d)(\s+-resistance \S+ -capacitance )(\S+)")
    lines = template.read_text().split("\n")
    replaced = set()
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            fast = bool(match.group(2))
            value = capacitance[LAYERS.index(match.group(3))] * 1e-3 * (FAST_SCALE if fast else 1.0)
            lines[number] = match.group(1) + match.group(3) + match.group(4) + "%.5e" % value
            replaced.add((match.group(3), fast))
    missing = [name for name in LAYERS if (name, False) not in replaced]
    if missing:
        fail("table", "%s sets no capacitance for %s" % (template, " ".join(missing)))
    if lines[0].startswith("# Generated by"):
        lines[0] = header
    else:
        lines.insert(0, header)
    output.write_text("\n".join(lines))


def write_factors(path, names, factors, chosen, limits=None):
    with open(path, "w") as handle:
        for name, factor, keep in zip(names, factors, chosen):
            if keep:
                if limits:
                    factor = min(max(factor, limits[0]), limits[1])
                handle.write("%s %.5f\n" % (name, factor))


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Measure how the extracted coupling capacitance of long nets follows the routing "
                    "density of their GCells, and write a per-layer table and per-net factors for "
                    "scripts/rc/attempt_coupling.tcl. The odb module is only in OpenROAD's own Python, "
                    "so run it as: openroad -python -no_init -no_splash scripts/rc/coupling_density.py "
                    "DATABASE SPEF OUTPUT")
    parser.add_argument("database", type=Path, help="routed database (8_final.odb)")
    parser.add_argument("spef", type=Path, help="sign-off SPEF of the same corner")
    parser.add_argument("output", type=Path, help="folder for the table and factor files")
    parser.add_argument("--template", type=Path, default=REPOSITORY / "flow" / "layer_rc_fitted.tcl",
                        help="table whose R, via and top-metal lines are kept (default flow/layer_rc_fitted.tcl)")
    arguments = parser.parse_args()
    started = time.time()

    for label, path in (("database", arguments.database), ("spef", arguments.spef),
                        ("table", arguments.template)):
        if not path.is_file():
            fail(label, "no file at %s" % path)

    # Database and SPEF
    routing = read_routing(arguments.database)
    print("database %s: %d routed nets, decoded in %.1f s"
          % (arguments.database, len(routing["nets"]), time.time() - started))
    unit, total, coupling = read_spef(arguments.spef)
    print("spef %s: %d nets, C unit %g fF, read at %.1f s"
          % (arguments.spef, len(total), unit, time.time() - started))
    for layer, name in enumerate(LAYERS):
        print("%s detailed occupancy mean %.3f  guide usage mean %.3f"
              % (name, routing["density"][layer].mean(), routing["usage"][layer].mean()))

    measures = net_measures(routing, unit, total, coupling)
    names = measures["names"]
    length = measures["length"]
    span = length.sum(1)
    long = span > MIN_LENGTH_UM
    routed = span > 0
    if long.sum() <= 3 * len(LAYERS):
        fail("nets", "only %d nets are longer than %g um" % (long.sum(), MIN_LENGTH_UM))
    weights = 1.0 / measures["total"][long]

    def fit(columns, target):
        return least_squares(columns[long], target[long], weights)

    # Models, fitted on long nets with relative weights
    ground = fit(length, measures["ground"])
    plain = fit(length, measures["total"])
    density_columns = np.hstack([length, measures["density"], measures["adjacent"]])
    density_fit = fit(density_columns, measures["coupling"])
    usage_fit = fit(np.hstack([length, measures["usage"]]), measures["coupling"])
    own_usage = np.where(measures["guide_cells"] > 0,
                         measures["guide_usage"] / np.maximum(measures["guide_cells"], 1), 0.0)
    guide_fit = fit(np.hstack([length, length * own_usage]), measures["coupling"])
    clock_columns = np.hstack([length * (~measures["clock"])[:, None], length * measures["clock"][:, None]])
    clock_fit = fit(clock_columns, measures["total"])

    print()
    report_density(measures, long)
    report_fits(measures, long, dict(ground=ground, density=density_fit))

    # Table at the guide usage long nets see
    table_usage = measures["usage"][long].sum(0) / length[long].sum(0)
    capacitance = ground + usage_fit[:5] + usage_fit[5:] * table_usage
    print()
    print("table ground fF/um", np.round(ground, 4), "coupling base", np.round(usage_fit[:5], 4),
          "slope", np.round(usage_fit[5:], 4), "usage", np.round(table_usage, 3),
          "C fF/um", np.round(capacitance, 4))
    table_estimate = length[long] @ capacitance
    usage_estimate = length[long] @ (ground + usage_fit[:5]) + measures["usage"][long] @ usage_fit[5:]
    print("C err sd layer table %.3f, per-net usage %.3f"
          % ((table_estimate / measures["total"][long] - 1).std(),
             (usage_estimate / measures["total"][long] - 1).std()))
    arguments.output.mkdir(parents=True, exist_ok=True)
    header = ("# Generated by scripts/rc/coupling_density.py from %s and %s, R and vias from %s"
              % (arguments.database, arguments.spef, arguments.template.name))
    write_table(arguments.template, arguments.output / "layer_rc_coupling.tcl", capacitance, header)
    usage_factors = np.zeros(len(names))
    usage_factors[long] = usage_estimate / table_estimate
    write_factors(arguments.output / "net_factors.txt", names, usage_factors, long)

    # Per-net factors against the guide-usage table
    guide_usage = (length[long] * own_usage[long]).sum(0) / length[long].sum(0)
    guide_capacitance = ground + guide_fit[:5] + guide_fit[5:] * guide_usage
    print()
    print("ground fF/um", np.round(ground, 4))
    print("B base", np.round(guide_fit[:5], 4), "slope", np.round(guide_fit[5:], 4),
          "usage", np.round(guide_usage, 3), "cap", np.round(guide_capacitance, 4))
    layer_estimate = length @ guide_capacitance
    estimate_a = length @ ground + density_columns @ density_fit
    guide_weights = np.where(measures["guide_cells"].sum(1)[:, None] > 0, measures["guide_cells"], length)
    factors_b = ((guide_weights @ (ground + guide_fit[:5]) + (guide_weights * own_usage) @ guide_fit[5:])
                 / np.maximum(guide_weights @ guide_capacitance, 1e-12))

    # A follows detailed density along the net, B the guide usage of its own
    # GCells, the oracle is the extracted C itself and clock a split of the
    # plain per-layer fit into clock and signal nets.
    factor_sets = (
        ("A", estimate_a / np.maximum(layer_estimate, 1e-12), estimate_a),
        ("B", factors_b, layer_estimate * factors_b),
        ("oracle", measures["total"] / np.maximum(layer_estimate, 1e-12), measures["total"]))
    for tag, factors, estimate in factor_sets:
        error = estimate[long] / measures["total"][long] - 1
        print(tag, "long-net C err mean %+.3f sd %.3f ; factor range %.2f-%.2f"
              % (error.mean(), error.std(), np.percentile(factors[routed], 1), np.percentile(factors[routed], 99)))
        write_factors(arguments.output / ("factors_%s.txt" % tag), names, factors, routed, FACTOR_LIMITS)
        write_factors(arguments.output / ("factors_%s_long.txt" % tag), names, factors, long, FACTOR_LIMITS)
    error = layer_estimate[long] / measures["total"][long] - 1
    print("layer table on detailed length C err mean %+.3f sd %.3f" % (error.mean(), error.std()))
    clock_factors = (clock_columns @ clock_fit) / np.maximum(length @ plain, 1e-12)
    write_factors(arguments.output / "factors_clock.txt", names, clock_factors, routed, FACTOR_LIMITS)
    write_factors(arguments.output / "factors_unity.txt", names, np.ones(len(names)), routed)

    print()
    print("wrote layer_rc_coupling.tcl, net_factors.txt and factors_*.txt to %s in %.1f s"
          % (arguments.output, time.time() - started))


# OpenROAD's interpreter reports every SystemExit as a traceback with status 1,
# so leave through os._exit to keep argparse's status and a plain message.
if __name__ == "__main__":
    status = 0
    try:
        main()
    except Failure as failure:
        print(failure, file=sys.stderr)
        status = 1
    except SystemExit as exit_request:
        status = exit_request.code if isinstance(exit_request.code, int) else 1
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
