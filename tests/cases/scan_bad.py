#!/usr/bin/env python3
# =============================================================================
# scan_bad.py : spoiled copies of a partition netlist for the scan check
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "sim"))
from scan_trace import LANE_MODULE, index_nets, net_name, read_cell_outputs, read_netlist, trace_module


def find_pin(statements, instance, pin):
    """Statement index and match of one pin of one instance in the netlist text."""
    for index, statement in enumerate(statements):
        head = statement.lstrip().split("(", 1)[0].split(None, 1)
        if len(head) == 2 and net_name(head[1]) == instance:
            match = re.search(r"\." + pin + r"\s*\(([^()]*)\)", statement)
            if match:
                return index, match
            break
    sys.exit(f"scan_bad.py: pin {pin} of {instance} not found")


def pin_text(statements, instance, pin):
    return find_pin(statements, instance, pin)[1].group(1)


def reconnect(statements, instance, pin, net):
    index, match = find_pin(statements, instance, pin)
    statement = statements[index]
    statements[index] = statement[:match.start(1)] + net + statement[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlist(args.lane, {})
    lane = modules[LANE_MODULE]
    index_nets(lane, read_cell_outputs(args.cells), modules)
    chains, _ = trace_module(lane, [])
    for chain, (path, _, error) in enumerate(chains):
        if error is not None:
            sys.exit(f"scan_bad.py: chain {chain} of the good netlist is broken: {error}")

    with open(args.lane, encoding="ascii") as handle:
        text = handle.read()
    os.makedirs(args.out, exist_ok=True)

    # Broken link: flop 300 of chain 1 takes its scan input from its own
    # functional input
    link = chains[1][0][300][0]
    statements = text.split(";")
    reconnect(statements, link, "SI", pin_text(statements, link, "D"))
    with open(os.path.join(args.out, "bad_link.v"), "w", encoding="ascii") as handle:
        handle.write(";".join(statements))
    print(f"bad_link.v: chain 1 flop 300 ({link}) SI from its own D")

    # Swapped links: flop 450 of chain 0 and flop 450 of chain 2 exchange
    # their scan inputs, so each chain continues in the other
    first = chains[0][0][450][0]
    second = chains[2][0][450][0]
    statements = text.split(";")
    first_net = pin_text(statements, first, "SI")
    reconnect(statements, first, "SI", pin_text(statements, second, "SI"))
    reconnect(statements, second, "SI", first_net)
    with open(os.path.join(args.out, "bad_swap.v"), "w", encoding="ascii") as handle:
        handle.write(";".join(statements))
    print(f"bad_swap.v: scan inputs of chain 0 flop 450 ({first}) and chain 2 flop 450 ({second}) swapped")

    # Scan enable lost: flop 200 of chain 3 has SE tied low. Its chain still
    # traces, so only the simulation can see it.
    enable = chains[3][0][200][0]
    statements = text.split(";")
    reconnect(statements, enable, "SE", "1'b0")
    with open(os.path.join(args.out, "bad_enable.v"), "w", encoding="ascii") as handle:
        handle.write(";".join(statements))
    print(f"bad_enable.v: chain 3 flop 200 ({enable}) SE tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
