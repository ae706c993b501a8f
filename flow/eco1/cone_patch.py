#!/usr/bin/env python3
# =============================================================================
# cone_patch.py : changed register cones between two top netlists
# =============================================================================
# Writes the Tcl lists that cone_patch.tcl applies to the routed database.
# A cone is the logic in front of a register, macro or partition input or an
# output port, back to flops, ports and the kept wrappers. Synthesis of the
# patched RTL maps the whole top afresh, so cones are compared by function,
# not by structure: both netlists are simulated on the same random values at
# every boundary, and a cone whose values differ anywhere has changed. Sign-off's
# equivalence check then proves the patched database against the new netlist.

import glob
import gzip
import hashlib
import os
import random
import subprocess
import re
import sys

# Six blocks of 4,096 words, with ones at densities of 1/2, 1/4, 3/4, 1/16,
# 15/16 and 1/2, so that wide decodes are hit as well as plain logic
BLOCK = 4096
WIDTH = 6 * BLOCK
MASK = (1 << WIDTH) - 1


def random_word(key):
    source = random.Random(hashlib.sha256(key.encode()).digest())
    draw = [source.getrandbits(BLOCK) for _ in range(10)]
    blocks = [draw[0], draw[1] & draw[2], draw[3] | draw[4], draw[5] & draw[6] & draw[7] & draw[8],
              ~(draw[5] & draw[6] & draw[7] & draw[9]) & ((1 << BLOCK) - 1), draw[9]]
    word = 0
    for block in blocks:
        word = (word << BLOCK) | block
    return word
PREFIX = "eco1_"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|\$_S?DFF)")

# Yosys's generic cells, as the netlist before mapping holds them
GENERIC = {"$_AND_": {"Y": "A * B"}, "$_OR_": {"Y": "A + B"}, "$_XOR_": {"Y": "A ^ B"},
           "$_NOT_": {"Y": "!A"}, "$_MUX_": {"Y": "(A * !S) + (B * S)"}}


# -----------------------------------------------------------------------------
# Cell functions from Liberty
# -----------------------------------------------------------------------------

def liberty_functions():
    functions = {}
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    for path in glob.glob(os.path.join(lib_dir, "*_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            functions[cell.group(1)] = outputs
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: m.group(1) if m.group(1) == "MASK" else f"v['{m.group(1)}']", text)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def bus_bits(text, widths=None):
    """Bit nets of a connection, most significant first."""
    if not text:
        return [""]
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", text.strip())
    if constant:
        width, radix, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        value = int(digits, 16 if radix == "h" else 2) if re.match(r"^[0-9a-fA-F]+$", digits) else 0
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    if text.startswith("{"):
        return [bit for part in text.strip("{} ").split(",") for bit in bus_bits(part.strip(), widths)]
    text = re.sub(r"\s+\[", "[", text.lstrip("\\").strip())
    span = re.match(r"^(.+)\[(\d+):(\d+)\]$", text)
    if span:
        base, high, low = span.group(1), int(span.group(2)), int(span.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if widths and text in widths:
        high, low = widths[text]
        return [f"{text}[{bit}]" for bit in range(high, low - 1, -1)]
    return [text]


def parse(path):
    text = open(path).read()
    top = text[:text.index("endmodule")]
    top = top[top.index(");") + 2:]
    cells = {}
    ports = {}
    aliases = {}
    widths = {}
    for statement in top.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            bits = [words[-1]]
            if width:
                bits = [f"{words[-1]}[{bit}]" for bit in range(int(width.group(2)), int(width.group(1)) + 1)]
            for bit in bits:
                ports[bit] = words[0]
            continue
        if words[0] == "wire":
            width = re.match(r"wire\s+\[(\d+):(\d+)\]\s+(\S+)", statement)
            if width:
                widths[width.group(3).lstrip("\\")] = (int(width.group(1)), int(width.group(2)))
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits, right_bits = bus_bits(left.strip(), widths), bus_bits(right.strip(), widths)
            if len(left_bits) != len(right_bits):
                raise SystemExit(f"{path}: unparsed assignment: {statement[:120]}")
            aliases.update(zip(left_bits, right_bits))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        master, name, body = match.groups()
        master = master.lstrip("\\")
        pins = {}
        for pin, text in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            bits = bus_bits(text.strip(), widths)
            if len(bits) == 1 and not text.strip().startswith("{"):
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        cells[name.lstrip("\\")] = (master, pins)

    # An assignment joins two names of one net
    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        return net

    for master, pins in cells.values():
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    for port in list(ports):
        if port in aliases and ports[port] == "output":
            ports[port] = ("output", resolve(port))
    return cells, ports


class Netlist:
    def __init__(self, path, functions, generic=False):
        self.path = path
        self.cells, self.ports = parse(path)
        self.generic = generic
        if generic:
            functions = dict(GENERIC)
            for master, _ in self.cells.values():
                if master.startswith("$_") and "DFF" in master:
                    functions[master] = {"Q": None}
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin in functions.get(master, {}):
                if pin in pins and pins[pin]:
                    self.driver[pins[pin]] = (name, pin)
        self.rename = {}
        self.values = {}

    def is_logic(self, name):
        master = self.cells[name][0]
        return master in self.functions and not SEQUENTIAL.match(master)

    def registers(self):
        return {name for name in self.cells if not self.is_logic(name)}

    def boundary(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return ("net", net)
        name, pin = driver
        if self.is_logic(name):
            return None
        return ("iterm", name, pin)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if re.match(r"1'b[01]$", net):
            return MASK if net.endswith("1") else 0
        if re.match(r"\d+'", net):
            raise SystemExit(f"{self.path}: constant {net} is not handled")
        edge = self.boundary(net)
        if edge is not None:
            if edge[0] == "iterm":
                edge = ("iterm", self.rename.get(edge[1], "?" + edge[1]), edge[2])
            result = random_word(repr(edge))
        else:
            name, out_pin = self.driver[net]
            master, pins = self.cells[name]
            function = self.functions[master][out_pin]
            inputs = {pin: self.value(source) for pin, source in pins.items()
                      if pin not in self.functions[master] and source}
            result = eval(python_expression(function), {"MASK": MASK}, {"v": inputs}) & MASK
        self.values[net] = result
        return result

    def structure(self, net):
        if net in self.values:
            return self.values[net]
        edge = self.boundary(net)
        if edge is not None:
            if edge[0] == "iterm":
                edge = ("iterm", self.rename.get(edge[1], "?" + edge[1]), edge[2])
            text = repr(edge)
        else:
            name, out_pin = self.driver[net]
            master, pins = self.cells[name]
            inputs = [(pin, self.structure(source)) for pin, source in sorted(pins.items())
                      if pin not in self.functions[master] and source]
            # Synthesis may order the inputs of a symmetric gate either way
            if master in ("$_AND_", "$_OR_", "$_XOR_"):
                inputs = [("", value) for _, value in inputs]
                inputs.sort()
            text = f"{master}.{out_pin}(" + ",".join(f"{pin}={value}" for pin, value in inputs) + ")"
        result = hashlib.sha256(text.encode()).hexdigest()
        self.values[net] = result
        return result

    def cone(self, net, found):
        if self.boundary(net) is not None:
            return
        name, _ = self.driver[net]
        if name in found:
            return
        found.add(name)
        master, pins = self.cells[name]
        for pin, source in pins.items():
            if pin not in self.functions[master] and source:
                self.cone(source, found)

    def sinks(self):
        for name, (master, pins) in self.cells.items():
            if self.is_logic(name):
                continue
            outputs = self.functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin == "CLK" or not net:
                    continue
                if net in self.driver or self.boundary(net)[0] == "net":
                    yield (name, pin), net
        for port, direction in self.ports.items():
            if direction == "output":
                yield ("port", port), port
            elif isinstance(direction, tuple):
                yield ("port", port), direction[1]


# -----------------------------------------------------------------------------
# Register names across the two netlists
# -----------------------------------------------------------------------------

def input_key(netlist, name):
    master, pins = netlist.cells[name]
    measure = netlist.structure if netlist.generic else netlist.value
    return tuple(measure(net) for pin, net in sorted(pins.items())
                 if pin not in netlist.functions.get(master, {}) and pin != "CLK" and net)


def array(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def match_registers(old, new):
    old_regs = old.registers()
    new_regs = new.registers()
    old.rename = {name: name for name in old_regs}

    # Names first: Yosys appends the cell type ($_DFF_P_, $_SDFF_PP0_) to a
    # flop's name, so the part before it is compared too
    rename = {name: name for name in new_regs & old_regs}
    by_base = {}
    for name in old_regs - set(rename.values()):
        by_base.setdefault(name.split("$")[0], []).append(name)
    for name in sorted(new_regs - set(rename)):
        candidates = by_base.get(name.split("$")[0], [])
        if len(candidates) == 1:
            rename[name] = candidates.pop()

    # Words of an array can come out of synthesis under other indices, and
    # then even a name that both netlists hold may stand for another bit. A
    # register whose inputs differ from those of its namesake takes the
    # register of its array whose inputs it has; one with no such register
    # keeps its name, as its function has changed. Registers with equal
    # inputs are equal, so any of them serves. Each round renames with the
    # last one's result until nothing moves.
    for _ in range(20):
        old.values = {}
        new.rename = rename
        new.values = {}
        old_keys = {name: input_key(old, name) for name in old_regs}
        new_keys = {name: input_key(new, name) for name in new_regs}
        by_key = {}
        for name in sorted(old_regs):
            by_key.setdefault((array(name), old_keys[name]), []).append(name)
        result = {}
        used = set()
        for name in sorted(new_regs):
            was = rename.get(name)
            if was is not None and old_keys[was] == new_keys[name]:
                result[name] = was
                used.add(was)
        for name in sorted(new_regs - set(result)):
            free = [was for was in by_key.get((array(name), new_keys[name]), []) if was not in used]
            if free:
                result[name] = free[0]
                used.add(free[0])
        for name in sorted(new_regs - set(result)):
            was = rename.get(name)
            if was is not None and was not in used:
                result[name] = was
                used.add(was)
        if result == rename:
            break
        rename = result
    else:
        raise SystemExit("register names did not settle in 20 rounds")
    # Registers with equal inputs are read as one in the cones that follow
    # them, whichever of them a cone reads
    representative = {}
    for (_, _), names in by_key.items():
        for name in names:
            representative[name] = names[0]
    old.rename = dict(representative)
    new.rename = {name: representative.get(was, was) for name, was in rename.items()}
    new.values = {}
    old.values = {}
    return rename


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def new_net(net):
    return PREFIX + "net_" + re.sub(r"[^\w.\[\]]", "_", net)


def brace(parts):
    return "{" + " ".join("{" + part + "}" for part in parts) + "}"


# -----------------------------------------------------------------------------
# Proof of an unchanged cone
# -----------------------------------------------------------------------------

SMT_GATES = {"$_AND_": "(and {A} {B})", "$_OR_": "(or {A} {B})", "$_XOR_": "(xor {A} {B})",
             "$_NOT_": "(not {A})", "$_MUX_": "(ite {S} {B} {A})"}


def smt_cone(netlist, net, rename, side, lines, memo):
    """The SMT term of a generic netlist's net, its gates defined in lines."""
    if net in memo:
        return memo[net]
    if net in ("1'b0", "1'b1"):
        return "true" if net.endswith("1") else "false"
    edge = netlist.boundary(net)
    if edge is not None:
        if edge[0] == "iterm":
            name = f"r {rename.get(edge[1], 'new ' + edge[1])} {edge[2]}"
        else:
            name = f"n {edge[1]}"
        term = "|" + name.replace("|", "_") + "|"
        lines.setdefault(("declare", term), f"(declare-const {term} Bool)")
    else:
        cell, out_pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if master not in SMT_GATES:
            raise SystemExit(f"{netlist.path}: no proof for a {master} cell")
        inputs = {pin: smt_cone(netlist, source, rename, side, lines, memo)
                  for pin, source in pins.items() if pin not in netlist.functions[master]}
        term = f"|{side} {net}|".replace("\\", "")
        lines[("define", term)] = f"(define-fun {term} () Bool {SMT_GATES[master].format(**inputs)})"
    memo[net] = term
    return term


def next_state(netlist, cell, rename, side, lines, own):
    """The SMT term of a generic flop's next state, its own output as own."""
    master, pins = netlist.cells[cell]
    term = {pin: smt_cone(netlist, net, rename, side, lines, {}) for pin, net in pins.items()
            if pin in ("D", "R", "E") and net}
    kind = re.match(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE)_P([PN]?)([01]?)([PN]?)_$", master)
    if not kind:
        raise SystemExit(f"{netlist.path}: no proof for a {master} flop")
    flavour, first, value, last = kind.groups()
    if flavour == "DFF":
        return term["D"]
    if flavour == "DFFE":
        enable = term["E"] if first == "P" else f"(not {term['E']})"
        return f"(ite {enable} {term['D']} {own})"
    reset = term["R"] if first == "P" else f"(not {term['R']})"
    constant = "true" if value == "1" else "false"
    if flavour == "SDFF":
        return f"(ite {reset} {constant} {term['D']})"
    enable = term["E"] if last == "P" else f"(not {term['E']})"
    if flavour == "SDFFE":
        return f"(ite {reset} {constant} (ite {enable} {term['D']} {own}))"
    return f"(ite {enable} (ite {reset} {constant} {term['D']}) {own})"


def proved_equal(old, old_cell, new, new_cell, old_rename, new_rename, work):
    """True when z3 proves both registers' next states equal for every value
    of the boundary and of the register itself."""
    lines = {}
    own = "|r " + old_rename[old_cell] + " Q|"
    lines[("declare", own)] = f"(declare-const {own} Bool)"
    old_term = next_state(old, old_cell, old_rename, "old", lines, own)
    new_term = next_state(new, new_cell, new_rename, "new", lines, own)
    declares = [text for (kind, _), text in lines.items() if kind == "declare"]
    defines = [text for (kind, _), text in lines.items() if kind == "define"]
    path = os.path.join(work, re.sub(r"[^\w.]", "_", new_cell) + ".smt2")
    with open(path, "w") as out:
        out.write("\n".join(declares + defines))
        out.write(f"\n(assert (not (= {old_term} {new_term})))\n(check-sat)\n")
    result = subprocess.run(["z3", "-T:120", path], capture_output=True, text=True).stdout.strip()
    return result == "unsat"


def main():
    old_generic_path, new_generic_path, old_path, new_path, out_path = sys.argv[1:6]

    # Registers whose logic changed, from the generic netlists
    old_generic = Netlist(old_generic_path, None, generic=True)
    new_generic = Netlist(new_generic_path, None, generic=True)
    generic_rename = match_registers(old_generic, new_generic)
    generic_added = sorted(new_generic.registers() - set(generic_rename))
    generic_removed = sorted(old_generic.registers() - set(generic_rename.values()))
    if generic_removed:
        raise SystemExit(f"registers removed by the patch are not handled: {generic_removed}")
    old_generic_sinks = dict(old_generic.sinks())
    touched = set()
    for sink, net in sorted(new_generic.sinks()):
        if sink[0] in generic_added:
            touched.add(sink[0])
            continue
        old_sink = sink if sink[0] == "port" else (generic_rename[sink[0]], sink[1])
        if old_sink not in old_generic_sinks or \
                new_generic.structure(net) != old_generic.structure(old_generic_sinks[old_sink]):
            touched.add(sink[0] if sink[0] != "port" else f"port/{sink[1]}")

    # A register whose next state z3 proves unchanged keeps its cone, since
    # synthesis may restructure a cone that the patch does not change (the
    # read multiplexer gained one address, which reshaped it for bits that
    # the new value never reaches)
    work = out_path + ".proofs"
    os.makedirs(work, exist_ok=True)
    proved = []
    old_rename = {name: name for name in old_generic.registers()}
    for key in sorted(touched):
        if key in generic_added or key.startswith("port/"):
            continue
        if not new_generic.cells[key][0].startswith("$_"):
            continue
        if proved_equal(old_generic, generic_rename[key], new_generic, key, old_rename, generic_rename, work):
            proved.append(key)
    touched -= set(proved)
    print(f"cone_patch: {len(proved)} registers whose cones synthesis reshaped proved unchanged")
    for key in proved:
        print(f"cone_patch: unchanged {key}")

    # The same registers in the mapped netlists, whose names the database has
    functions = liberty_functions()
    old = Netlist(old_path, functions)
    new = Netlist(new_path, functions)
    rename = match_registers(old, new)
    added = sorted(new.registers() - set(rename))
    removed = sorted(old.registers() - set(rename.values()))
    if removed:
        raise SystemExit(f"registers removed by the patch are not handled: {removed}")
    if set(added) != set(generic_added):
        raise SystemExit(f"new registers differ between the netlists: {added} and {generic_added}")
    old_sinks = dict(old.sinks())

    # A cone that simulation finds changed must be one that the generic
    # netlists show changed
    changed = []
    found = set()
    for sink, net in sorted(new.sinks()):
        key = sink[0] if sink[0] != "port" else f"port/{sink[1]}"
        if key in touched:
            found.add(key)
        if sink[0] in added:
            changed.append((sink, net, "new"))
            continue
        old_sink = sink if sink[0] == "port" else (rename[sink[0]], sink[1])
        if old_sink not in old_sinks:
            raise SystemExit(f"input {old_sink[0]}/{old_sink[1]} is not in {old_path}")
        differs = new.value(net) != old.value(old_sinks[old_sink])
        if key in touched:
            changed.append((old_sink, net, "changed"))
        elif differs:
            raise SystemExit(f"{sink[0]}/{sink[1]} differs in simulation but not in the generic netlists")
    missing = touched - found
    if missing:
        raise SystemExit(f"changed in the generic netlists but not found in the mapped ones: {sorted(missing)}")

    cone_cells = set()
    for sink, net, _ in changed:
        new.cone(net, cone_cells)

    def reference(net):
        edge = new.boundary(net)
        if edge is None:
            return ("new", new_net(net))
        if edge[0] == "iterm":
            if edge[1] in added:
                return ("new_iterm", edge[1], edge[2])
            return ("iterm", rename[edge[1]], edge[2])
        return edge

    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/eco1/cone_patch.py from {old_path} and {new_path}\n")
        out.write("set eco_new_registers {\n")
        for name in added:
            out.write(f"  {{{{{name}}} {new.cells[name][0]}}}\n")
        out.write("}\n")
        out.write("set eco_renamed {\n")
        for name, was in sorted((name, was) for name, was in rename.items() if name != was):
            out.write(f"  {{{{{was}}} {{{name}}}}}\n")
        out.write("}\n")
        out.write("set eco_sinks {\n")
        for sink, net, kind in changed:
            out.write(f"  {{{kind} {{{sink[0]}}} {sink[1]} {brace(reference(net))}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone_cells):
            master, pins = new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if not net:
                    continue
                ref = ("new", new_net(net)) if pin in functions[master] else reference(net)
                connections.append(f"{pin} {brace(ref)}")
            cell_name = PREFIX + re.sub(r"[^\w.\[\]]", "_", name)
            out.write(f"  {{{cell_name} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")

    renamed = sorted((name, was) for name, was in rename.items() if name != was)
    print(f"cone_patch: {len(changed)} inputs changed, {len(cone_cells)} cone cells, "
          f"{len(added)} new registers, {len(renamed)} registers renamed by synthesis")
    for sink, net, kind in changed:
        print(f"cone_patch: {kind} {sink[0]}/{sink[1]}")
    for name, was in renamed:
        print(f"cone_patch: renamed {name} was {was}")


if __name__ == "__main__":
    main()
