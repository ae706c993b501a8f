#!/usr/bin/env python3
# =============================================================================
# scan_trace.py : scan chains traced through a gate-level netlist
# =============================================================================

import argparse
import math
import re
import sys

LANE_MODULE = "kkr_lane"
LAUNCH = 0.3

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_cell_outputs(path):
    outputs = {}
    module = None
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            match = re.match(r"^module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"^\s*output\s+(.*);", line)
            if match and module is not None:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, modules):
    with open(path, encoding="ascii", errors="replace") as handle:
        text = handle.read()
    for body in re.findall(r"^module\s+.*?^endmodule", text, re.S | re.M):
        header, _, rest = body.partition(";")
        module = Module(header.split()[1].split("(")[0])
        for statement in rest.split(";"):
            statement = statement.strip()
            match = PORT.match(statement + ";")
            if match:
                direction, msb, lsb, name = match.groups()
                module.ports[name] = (direction,
                                      None if msb is None else int(msb),
                                      None if lsb is None else int(lsb))
                continue
            if not statement or statement.startswith(("wire", "endmodule", "assign")):
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                continue
            cell, name, pins = match.groups()
            connections = {}
            for pin, value in PIN.findall(pins):
                value = value.strip()
                if value.startswith("{"):
                    connections[pin] = [net_name(part) for part in value[1:-1].split(",")]
                elif value:
                    connections[pin] = [net_name(value)]
            module.instances[net_name(name)] = (cell, connections)
        modules[module.name] = module
    return modules


def index_nets(module, cell_outputs, modules):
    for name, (cell, connections) in module.instances.items():
        sub = modules.get(cell)
        for pin, nets in connections.items():
            if sub is not None:
                bits = sub.port_bits(pin)
                output = sub.ports[pin][0] == "output"
            else:
                bits = [pin] * len(nets)
                output = pin in cell_outputs.get(cell, ())
            for bit, net in zip(bits, nets):
                if output:
                    module.drivers[net] = (name, bit)
                else:
                    module.loads.setdefault(net, []).append((name, bit))


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

def is_scan_flop(cell):
    return re.match(r"^SDF[HL]x", cell) is not None


def is_buffer(cell):
    return re.match(r"^(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"^(INV|CKINV)", cell) is not None


def pin_net(module, name, pin):
    cell, connections = module.instances[name]
    nets = connections.get(pin)
    return nets[0] if nets else None


def clock_inverted(module, flop):
    """Inversions on the clock path back to a port, clock mux or gate."""
    net = pin_net(module, flop, "CLK")
    inverted = False
    for _ in range(64):
        driver = module.drivers.get(net)
        if driver is None:
            return inverted
        cell = module.instances[driver[0]][0]
        if is_buffer(cell):
            net = pin_net(module, driver[0], "A")
        elif is_inverter(cell):
            inverted = not inverted
            net = pin_net(module, driver[0], "A")
        else:
            return inverted
    return inverted


def successors(module, net, parity):
    """Chain elements fed by a net through buffers and inverters."""
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", int(net[9:-1]), parity))
        for name, pin in module.loads.get(net, []):
            cell = module.instances[name][0]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, parity))
            elif cell == LANE_MODULE and pin.startswith("scan_in["):
                found.append(("block", (name, int(pin[8:-1])), parity))
            elif is_buffer(cell) and pin == "A":
                pending.append((pin_net(module, name, "Y"), parity))
            elif is_inverter(cell) and pin == "A":
                pending.append((pin_net(module, name, "Y"), not parity))
    return found


def trace_chain(module, chain, level_chains, inverted):
    """One chain as (path, parity, error), with one (flop, rising) entry a flop."""
    path = []
    parity = False
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        found = successors(module, net, parity)
        if len(found) != 1:
            what = ", ".join(str(item[1]) for item in found) or "nothing"
            return path, parity, f"after {len(path)} flops, {net} feeds {what}"
        kind, target, parity = found[0]
        if kind == "port":
            if target != chain:
                return path, parity, f"ends at scan_out[{target}]"
            return path, parity, None
        if target in visited:
            return path, parity, f"loops back to {target}"
        visited.add(target)
        if kind == "flop":
            cell = module.instances[target][0]
            path.append((target, cell.startswith("SDFH") != inverted.get(target, False)))
            parity = not parity
            net = pin_net(module, target, "QN")
        else:
            name, index = target
            sub_path, sub_parity, error = level_chains[index]
            if error is not None:
                return path, parity, f"partition chain {index} is broken"
            path.extend((f"{name}/{flop}", rising) for flop, rising in sub_path)
            parity = parity != sub_parity
            net = module.instances[name][1]["scan_out"][::-1][index]
        if net is None:
            return path, parity, f"after {len(path)} flops the output is unconnected"


def shift_delay(path):
    """Cycle in which a bit driven at 30% of cycle 0 is seen at scan_out."""
    time = LAUNCH
    for _, rising in path:
        if rising:
            time = math.floor(time) + 1
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.floor(time)


def trace_module(module, level_chains):
    inverted = {name: clock_inverted(module, name)
                for name, (cell, _) in module.instances.items() if is_scan_flop(cell)}
    width = len(module.port_bits("scan_in"))
    return [trace_chain(module, chain, level_chains, inverted) for chain in range(width)], inverted


# -----------------------------------------------------------------------------
# Stitch report
# -----------------------------------------------------------------------------

def read_stitch_report(path):
    lengths = {}
    with open(path, encoding="ascii") as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) source \S+ length (\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lane-report")
    parser.add_argument("--top-report")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    cell_outputs = read_cell_outputs(args.cells)
    modules = read_netlist(args.lane, {})
    lane = modules[LANE_MODULE]
    index_nets(lane, cell_outputs, modules)
    lane_chains, lane_inverted = trace_module(lane, [])
    lane_flops = sum(1 for cell, _ in lane.instances.values() if is_scan_flop(cell))
    chained = len({flop for path, _, _ in lane_chains for flop, _ in path})
    failures = 0
    expected = {}

    print(f"kkr_lane netlist {args.lane}")
    print(f"kkr_lane scan flops {lane_flops}, on chains {chained}")
    if lane_flops != chained:
        print(f"FAIL  kkr_lane has {lane_flops - chained} scan flops on no chain")
        failures += 1
    if any(lane_inverted.values()):
        print(f"kkr_lane flops behind an inverted clock {sum(lane_inverted.values())}")
    if args.lane_report:
        expected.update(read_stitch_report(args.lane_report))

    chains = lane_chains
    if args.top:
        read_netlist(args.top, modules)
        top = modules["detmold_kkr"]
        index_nets(top, cell_outputs, modules)
        chains, top_inverted = trace_module(top, lane_chains)
        flops = sum(1 for cell, _ in top.instances.values() if is_scan_flop(cell))
        blocks = sum(1 for cell, _ in top.instances.values() if cell == LANE_MODULE)
        chained = len({flop for path, _, _ in chains for flop, _ in path})
        total = flops + blocks * lane_flops
        print(f"detmold_kkr netlist {args.top}")
        print(f"detmold_kkr scan flops {flops} own, {total} with {blocks} partitions, on chains {chained}")
        if total != chained:
            print(f"FAIL  detmold_kkr has {total - chained} scan flops on no chain")
            failures += 1
        if any(top_inverted.values()):
            print(f"detmold_kkr flops behind an inverted clock {sum(top_inverted.values())}")
        if args.top_report:
            expected = {chain: length for chain, length in read_stitch_report(args.top_report).items()}
            for chain, length in read_stitch_report(args.lane_report or "/dev/null").items():
                for block in range(blocks):
                    expected[block * len(lane_chains) + chain] = length

    # Table for the testbench: {traced, parity, delay[15:0], length[15:0]}
    with open(args.table, "w", encoding="ascii") as table:
        for chain, (path, parity, error) in enumerate(chains):
            length = len(path)
            if error is None and chain in expected and expected[chain] != length:
                error = f"{length} flops, stitch report lists {expected[chain]}"
            if error is not None:
                print(f"FAIL  chain {chain} trace: {error}")
                failures += 1
            word = ((error is None) << 33) | (parity << 32) | (shift_delay(path) << 16) | length
            table.write(f"{word:09x}\n")
    print(f"trace chains {len(chains)}, failures {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
