#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tech.py : technology set-up generated from the installed kit
# ----------------------------------------------------------------------------

import fnmatch
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
GENERATOR = "flow/tech.py"

# Corner name -> (standard-cell Liberty, SRAM Liberty)
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("typ_1p20V_25C",   "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# ============================================================================
# Cell lists
# ============================================================================

DONT_USE = [
    ("sg13g2_lgcp_1",      "clock gate without test enable, so a gated bank would stay stopped in shift"),
    ("sg13g2_slgcp_1",     "clock gate placed by hand in the clock_gate wrapper, never added or resized by a tool"),
    ("sg13g2_sighold",     "bus keeper, the block has no floating nets to hold"),
    ("sg13g2_dfrbp_*",     "Q_N is never used, and the Q-only flop is smaller with a direct scan twin"),
    ("sg13g2_sdfrbp_*",    "scan twin of a barred flop, scan uses sg13g2_sdfrbpq_1"),
    ("sg13g2_sdfbbp_1",    "set and reset scan flop, outside the scan swap table"),
    ("sg13g2_dfrbpq_2",    "drive strength of a flop is left to buffers, so every flop has one scan twin"),
    ("sg13g2_sdfrbpq_2",   "scan twin of a barred flop"),
    ("sg13g2_dlh*",        "latch, the design is edge triggered and a latch marks an RTL fault"),
    ("sg13g2_dll*",        "latch, the design is edge triggered and a latch marks an RTL fault"),
    ("sg13g2_ebufn_*",     "tristate driver, the block has no shared bus"),
    ("sg13g2_einvn_*",     "tristate inverter, the block has no shared bus"),
    ("sg13g2_antennanp",   "antenna diode, inserted only by antenna repair"),
    ("sg13g2_decap_*",     "decap cells break rule M1.b next to routed Metal1"),
    ("sg13g2_fill_*",      "filler without logic, inserted only by the filler step"),
    ("sg13g2_dlygate4sd*", "delay cell, kept for hold repair so that setup repair never slows a path"),
    ("sg13g2_buf_1",       "weak buffer, fanout trees built of it cost 0.3 to 0.6 ns a level, so it serves hold repair only"),
    ("sg13g2_IOPad*",      "pad cell, the block has no pad ring and synthesis would use inputs as buffers"),
]

CLOCK = [
    ("sg13g2_buf_4",  "tree leaf driver, eight sinks within the slew limit"),
    ("sg13g2_buf_8",  "tree branch driver"),
    ("sg13g2_buf_16", "tree root and trunk driver over long runs"),
]

HOLD = [
    ("sg13g2_dlygate4sd1_1", "shortest delay cell, first choice for small hold misses"),
    ("sg13g2_dlygate4sd2_1", "medium delay cell"),
    ("sg13g2_dlygate4sd3_1", "longest delay cell, for SRAM address and data hold"),
    ("sg13g2_buf_1",         "small buffer for the last few picoseconds"),
]

TIE_FILL = [
    ("sg13g2_tiehi", "tie",  "constant one, also RESET_B of flops without a reset"),
    ("sg13g2_tielo", "tie",  "constant zero"),
    ("sg13g2_fill_8", "fill", "filler, no decap because decap cells break rule M1.b"),
    ("sg13g2_fill_4", "fill", "filler"),
    ("sg13g2_fill_2", "fill", "filler"),
    ("sg13g2_fill_1", "fill", "filler, one site"),
    ("sg13g2_antennanp", "antenna", "diode for antenna repair"),
]

SCAN = [
    ("sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1"),
]

# Each spare gate group holds these, each kind by count
SPARE = [
    ("inv",     "sg13g2_inv_2",         1, "inversion and polarity fixes, and a small driver"),
    ("nand2",   "sg13g2_nand2_1",       1, "general logic, with the inverter any function"),
    ("nor2",    "sg13g2_nor2_1",        1, "general logic, with the inverter any function"),
    ("aoi21",   "sg13g2_a21oi_1",       1, "AND-OR term of an enable or a select in one stage"),
    ("oai21",   "sg13g2_o21ai_1",       1, "OR-AND term of an enable or a select in one stage"),
    ("xor2",    "sg13g2_xor2_1",        1, "compare, parity and counter bits"),
    ("xnor2",   "sg13g2_xnor2_1",       1, "equality compare bits"),
    ("mux2",    "sg13g2_mux2_1",        1, "a register's hold or load path and data selection"),
    ("buffer",  "sg13g2_buf_2",         1, "repeater on a moved or lengthened net"),
    ("drive",   "sg13g2_buf_8",         1, "new branch of the reset or scan-enable tree"),
    ("delay",   "sg13g2_dlygate4sd3_1", 1, "hold repair of a changed path"),
    ("antenna", "sg13g2_antennanp",     2, "antenna repair of a changed net"),
]

# Don't-use cells that a spare group may hold, because a metal-only change can
# only connect cells that are already placed.
SPARE_ONLY = [
    ("sg13g2_dlygate4sd3_1", "hold repair after a metal-only change needs delay cells in the base layers"),
    ("sg13g2_antennanp",     "antenna repair after a metal-only change needs diodes in the base layers"),
]


def fail(message):
    sys.stderr.write("tech.py: " + message + "\n")
    sys.exit(1)


def must_exist(path):
    if not os.path.isfile(path):
        fail("missing kit file " + path)
    return path


def liberty_cells(path):
    with open(path) as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M)


def expand(rules, cells, label):
    out = []
    for rule in rules:
        pattern, rest = rule[0], rule[1:]
        hits = sorted(c for c in cells if fnmatch.fnmatchcase(c, pattern))
        if not hits:
            fail(label + " entry " + pattern + " matches no cell of the kit")
        out.extend((cell,) + tuple(rest) for cell in hits)
    return out


# ============================================================================
# Layer RC from the technology LEF
# ============================================================================

def lef_layers(path):
    layers = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and current is None and len(words) == 2:
                current = {"name": words[1]}
            elif current is not None and words[0] == "END" and words[1:2] == [current["name"]]:
                layers.append(current)
                current = None
            elif current is None:
                continue
            elif words[0] == "TYPE":
                current["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and "width" not in current:
                current["width"] = float(words[1])
            elif words[0] == "RESISTANCE" and words[1] == "RPERSQ":
                current["rpersq"] = float(words[2])
            elif words[0] == "RESISTANCE" and len(words) == 2:
                current["rcut"] = float(words[1])
            elif words[0] == "CAPACITANCE" and words[1] == "CPERSQDIST":
                current["cpersq"] = float(words[2])
            elif words[0] == "EDGECAPACITANCE":
                current["edge"] = float(words[1])
    return layers


def layer_rc_lines(layers):
    lines = []
    for layer in layers:
        if layer.get("type") == "ROUTING" and layer["name"].startswith(("Metal", "TopMetal")):
            for key in ("width", "rpersq", "cpersq", "edge"):
                if key not in layer:
                    fail("layer " + layer["name"] + " has no " + key + " in the technology LEF")
            width = layer["width"]
            res = layer["rpersq"] / width / 1000.0
            cap = layer["cpersq"] * width + 2.0 * layer["edge"]
            lines.append("set_layer_rc -layer %-9s -resistance %.5e -capacitance %.5e" % (layer["name"], res, cap))
        elif layer.get("type") == "CUT" and "rcut" in layer and layer["name"] != "Cont":
            lines.append("set_layer_rc -via   %-9s -resistance %.5e" % (layer["name"], layer["rcut"] / 1000.0))
    return lines


# ============================================================================
# Output
# ============================================================================

def write_list(path, title, rows):
    with open(path, "w") as handle:
        handle.write("# %s, generated by %s from the installed kit\n" % (title, GENERATOR))
        for row in rows:
            handle.write("%-22s %s\n" % (row[0], "  ".join(row[1:])))


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    if len(sys.argv) != 2:
        fail("usage: tech.py OUTPUT_DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    tech_lef = must_exist(os.path.join(KIT, "sg13g2_stdcell/lef/sg13g2_tech.lef"))
    cell_lef = must_exist(os.path.join(KIT, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    sram_lef = must_exist(os.path.join(KIT, "sg13g2_sram/lef/%s.lef" % SRAM))
    cell_gds = must_exist(os.path.join(KIT, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    sram_gds = must_exist(os.path.join(KIT, "sg13g2_sram/gds/%s.gds" % SRAM))
    libs = {}
    for corner, (cell_corner, sram_corner) in CORNERS.items():
        libs[corner] = (
            must_exist(os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_%s.lib" % cell_corner)),
            must_exist(os.path.join(KIT, "sg13g2_sram/lib/%s_%s.lib" % (SRAM, sram_corner))),
        )
    io_lib = must_exist(os.path.join(KIT, "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"))

    cells = liberty_cells(libs["slow"][0])
    kit_cells = cells + liberty_cells(io_lib)
    for corner in ("typ", "fast"):
        missing = set(cells) - set(liberty_cells(libs[corner][0]))
        if missing:
            fail("corner %s lacks %s" % (corner, " ".join(sorted(missing))))

    dont_use = expand(DONT_USE, kit_cells, "don't-use")
    clock = expand(CLOCK, cells, "clock")
    hold = expand(HOLD, cells, "hold")
    tie_fill = expand(TIE_FILL, cells, "tie and fill")
    scan = expand(SCAN, cells, "scan")
    for plain, twin in scan:
        if twin not in cells:
            fail("scan twin " + twin + " is not in the kit")
    barred = {row[0] for row in dont_use}
    for name, rows in (("clock", clock), ("tie", [r for r in tie_fill if r[1] == "tie"])):
        for row in rows:
            if row[0] in barred:
                fail(name + " cell " + row[0] + " is also on the don't-use list")

    exceptions = dict(SPARE_ONLY)
    for kind, master, count, reason in SPARE:
        if master not in cells:
            fail("spare cell " + master + " is not in the kit")
        if master in barred and master not in exceptions:
            fail("spare cell " + master + " is on the don't-use list without a spare-only exception")
    for master in exceptions:
        if master not in barred:
            fail("spare-only exception " + master + " is not on the don't-use list")

    write_list(os.path.join(out, "dont_use.txt"), "Don't-use cells", dont_use)
    write_list(os.path.join(out, "spare_cells.txt"), "Spare gates of one group",
               [(master, kind, str(count), reason + (" (spare only: " + exceptions[master] + ")" if master in exceptions else ""))
                for kind, master, count, reason in SPARE])
    write_list(os.path.join(out, "clock_cells.txt"), "Clock tree cells", clock)
    write_list(os.path.join(out, "hold_cells.txt"), "Hold repair cells", hold)
    write_list(os.path.join(out, "tie_fill_cells.txt"), "Tie, filler and antenna cells", tie_fill)

    rc = layer_rc_lines(lef_layers(tech_lef))
    if len([line for line in rc if "-layer" in line]) < 7:
        fail("fewer than seven routing layers with R and C in " + tech_lef)
    with open(os.path.join(out, "layer_rc.tcl"), "w") as handle:
        handle.write("# Per-layer unit R (kohm/um) and C (pF/um), generated by %s\n" % GENERATOR)
        handle.write("# from RPERSQ / WIDTH and CPERSQDIST * WIDTH + 2 * EDGECAPACITANCE of\n# %s\n" % tech_lef)
        handle.write("\n".join(rc) + "\n")
        handle.write("set_wire_rc -signal -layer Metal3\nset_wire_rc -clock  -layer Metal4\n")

    def cells_of(rows, kind=None):
        return tcl_list(r[0] for r in rows if kind is None or r[1] == kind)

    with open(os.path.join(out, "tech.tcl"), "w") as handle:
        handle.write("# Kit views and cell lists, generated by %s\n" % GENERATOR)
        handle.write("set ::tech_lef        %s\n" % tech_lef)
        handle.write("set ::cell_lef        %s\n" % cell_lef)
        handle.write("set ::sram_lef        %s\n" % sram_lef)
        handle.write("set ::cell_gds        %s\n" % cell_gds)
        handle.write("set ::sram_gds        %s\n" % sram_gds)
        handle.write("set ::sram_master     %s\n" % SRAM)
        for corner, (cell_lib, sram_lib) in libs.items():
            handle.write("set ::cell_lib(%s)  %s\n" % (corner, cell_lib))
            handle.write("set ::sram_lib(%s)  %s\n" % (corner, sram_lib))
        handle.write("set ::dont_use      %s\n" % cells_of(dont_use))
        handle.write("set ::clock_cells   %s\n" % cells_of(clock))
        handle.write("set ::hold_cells    %s\n" % cells_of(hold))
        handle.write("set ::fill_cells    %s\n" % cells_of(tie_fill, "fill"))
        handle.write("set ::antenna_cell  %s\n" % cells_of(tie_fill, "antenna"))
        handle.write("set ::tie_high      {sg13g2_tiehi L_HI}\n")
        handle.write("set ::tie_low       {sg13g2_tielo L_LO}\n")
        handle.write("set ::scan_swap     {%s}\n" % " ".join("%s %s" % pair for pair in scan))
        handle.write("set ::spare_gates   {%s}\n" % " ".join("{%s %s %d}" % row[:3] for row in SPARE))
        handle.write("set ::site          CoreSite\n")
        handle.write("set ::kit_root      %s\n" % os.path.dirname(KIT))


if __name__ == "__main__":
    main()
