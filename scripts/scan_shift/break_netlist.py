#!/usr/bin/env python3
# ==============================================================================
#  break_netlist.py    faulty copies of a netlist for the scan check
# ==============================================================================

import argparse
import re
import sys

from trace_chains import CLOCK_GATES, Netlist, NetlistError, read_cell_pins, trace_chain


def written_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# Ties one pin of one instance to a constant in the netlist text.
def tie_pin(text, master, instance, pin, value):
    start = re.search(r"^\s*" + re.escape(master) + r"\s+" + re.escape(written_name(instance)) + r"\s*\(",
                      text, re.M)
    if start is None:
        raise NetlistError(f"instance {instance} not found in the text")
    end = text.index(");", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]|\\\S+ )*\)", lambda match: f".{pin}({value})", statement)
    if count != 1:
        raise NetlistError(f"pin {pin} of {instance} not found")
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cells", action="append", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--open-chain", type=int, metavar="CHAIN")
    fault.add_argument("--hold-gate", action="store_true")
    fault.add_argument("--off-chain", type=int, metavar="CHAIN")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_cell_pins(arguments.cells))
        with open(arguments.netlist) as handle:
            text = handle.read()

        # Middle flop of the chain loses its scan input
        if arguments.open_chain is not None:
            flops, _ = trace_chain(netlist, arguments.open_chain)
            flop = flops[len(flops) // 2]
            text = tie_pin(text, netlist.instances[flop][0], flop, "SCD", "1'b0")
            print(f"chain {arguments.open_chain} opened at {flop}, position {len(flops) // 2} of {len(flops)}")

        # Middle flop of the chain taken off it, its successor fed from its scan input
        if arguments.off_chain is not None:
            flops, _ = trace_chain(netlist, arguments.off_chain)
            position = len(flops) // 2
            flop, successor = flops[position], flops[position + 1]
            source = netlist.pin_net(flop, "SCD")
            if source is None:
                raise NetlistError(f"scan input of {flop} is on no single net")
            text = tie_pin(text, netlist.instances[successor][0], successor, "SCD", written_name(source))
            text = tie_pin(text, netlist.instances[flop][0], flop, "SCD", "1'b0")
            print(f"chain {arguments.off_chain} bypasses {flop}, position {position} of {len(flops)}")

        # Clock gate closed in shift
        if arguments.hold_gate:
            gates = sorted(name for name, (master, pins) in netlist.instances.items()
                           if master.startswith(CLOCK_GATES) and netlist.pin_net(name, "GCLK") in netlist.loads)
            if not gates:
                raise NetlistError("no clock gate with a load")
            gate = gates[0]
            text = tie_pin(text, netlist.instances[gate][0], gate, "SCE", "1'b0")
            print(f"clock gate {gate} has its test enable tied low")
    except (NetlistError, OSError) as error:
        print(f"FAIL  break  {error}")
        sys.exit(1)

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
