#!/usr/bin/env python3
# ECO patch from fan-in cones

import argparse
import fnmatch
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
CELL_PREFIX = "sky130_fd_sc_hd__"
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}


class EcoError(Exception):
    pass


def log(text):
    print(f"eco cones: {text}", flush=True)


# Cell kinds
def base_name(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def cell_kind(master, macros):
    """Sort a master into gate, flop, latch, buffer, inverter, tie, macro or physical."""
    if master in macros:
        return "macro"
    base = base_name(master)
    if re.match(r"s?dlclkp_", base):
        return "gate"
    if re.match(r"(s?e?df|sedf)", base):
        return "flop"
    if re.match(r"dl(x|r)", base):
        return "latch"
    if re.match(r"((clk)?buf_\d+|clkdlybuf\w+|dlygate\w+|dlymetal\w+)$", base):
        return "buffer"
    if base == "conb_1":
        return "tie"
    if re.match(r"(diode|fill|tapvpwrvgnd|decap)", base):
        return "physical"
    return "logic"


def read_lef_pins(paths):
    """Read the signal pins of every macro of some LEF files: {master: {pin: direction}} and the blocks."""
    pins = {}
    blocks = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                blocks.add(name)
            entries = {}
            for pin in re.finditer(r"^[ \t]*PIN (\S+)(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                entries[pin.group(1)] = direction.group(1).lower() if direction else "input"
            pins[name] = entries
    return pins, blocks


# Netlist
class Netlist:
    def __init__(self):
        self.ports = {}
        self.insts = {}
        self.aliases = {}

    def port_bits(self, name):
        direction, high, low = self.ports[name]
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("word", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


def constant_value(text):
    value = text.split("'")[-1][1:].replace("_", "")
    return value


def read_netlist(path, top=None):
    """Read a flat structural Verilog netlist of one module into ports, instances and connections."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    stream = list(tokens(text))
    netlist = Netlist()
    vectors = {}
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def read_range():
        take()
        high = int(take()[1])
        take()
        low = int(take()[1])
        take()
        return high, low

    def read_bits():
        # One connection expression as a list of bits, most significant first
        kind, value = take()
        if kind == "mark" and value == "{":
            bits = []
            while True:
                bits += read_bits()
                kind, value = take()
                if value == "}":
                    return bits
        if kind == "mark" and value == ")":
            position_back()
            return []
        if kind == "num":
            if "'" not in value:
                raise EcoError(f"{path}: unsized constant {value}")
            width = int(value.split("'")[0])
            digits = constant_value(value)
            base = value.split("'")[1][0].lower()
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = value
        if peek() == ("mark", "["):
            take()
            high = int(take()[1])
            if peek() == ("mark", ":"):
                take()
                low = int(take()[1])
                take()
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take()
            return [f"{name}[{high}]"]
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def position_back():
        nonlocal position
        position -= 1

    module_found = False
    while position < len(stream):
        kind, value = take()
        if kind == "word" and value == "module":
            name = take()[1]
            if top and name != top:
                raise EcoError(f"{path}: module {name}, {top} expected")
            if module_found:
                raise EcoError(f"{path}: more than one module")
            module_found = True
            while take() != ("mark", ";"):
                pass
        elif kind == "word" and value in ("input", "output", "inout", "wire"):
            bounds = (None, None)
            if peek() == ("mark", "["):
                bounds = read_range()
            while True:
                name = take()[1]
                if bounds[0] is not None:
                    vectors[name] = bounds
                if value != "wire":
                    netlist.ports[name] = (value, bounds[0], bounds[1])
                if take() == ("mark", ";"):
                    break
        elif kind == "word" and value == "assign":
            left = read_bits()
            take()
            right = read_bits()
            take()
            if len(left) != len(right):
                raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif kind == "word" and value == "endmodule":
            break
        elif kind == "word":
            master = value
            inst = take()[1]
            if take() != ("mark", "("):
                raise EcoError(f"{path}: instance {inst} has no pin list")
            pins = {}
            while True:
                kind, mark = take()
                if mark == ")":
                    break
                if mark == ",":
                    continue
                if mark != ".":
                    raise EcoError(f"{path}: instance {inst}: unparsed '{mark}'")
                pin = take()[1]
                take()
                bits = read_bits()
                take()
                pins[pin] = bits
            take()
            netlist.insts[inst] = (master, pins)
        else:
            raise EcoError(f"{path}: unparsed '{value}' near token {position}")
    if not module_found:
        raise EcoError(f"{path}: no module")
    return netlist


def pin_bits(master, pin, bits, lef_pins):
    """Name each bit of a pin connection: sram pins are buses, cell pins single bits."""
    if len(bits) == 1 and pin in lef_pins.get(master, {}):
        return [(pin, bits[0])]
    names = []
    for offset, bit in enumerate(bits):
        names.append((f"{pin}[{len(bits) - 1 - offset}]", bit))
    return names


# Patch
class Patch:
    def __init__(self, eco, database_names, lef_pins, blocks, prefix):
        self.eco = eco
        self.lef_pins = lef_pins
        self.blocks = blocks
        self.prefix = prefix
        self.database_names = database_names
        self.drivers = {}
        self.loads = {}
        self.kinds = {}
        self.registers = []
        self.cells = []
        self.nets = []
        self.pins = []
        self.copied = {}
        self.copies = {}
        self.used_names = set()
        self.collapsed = 0
        self.index_connections()

    def index_connections(self):
        for name, (direction, high, low) in self.eco.ports.items():
            if direction == "input":
                for bit in self.eco.port_bits(name):
                    self.drivers[bit] = ("port", bit)
        for inst, (master, pins) in self.eco.insts.items():
            if master not in self.lef_pins:
                raise EcoError(f"no LEF view of {master} ({inst})")
            self.kinds[inst] = cell_kind(master, self.blocks)
            directions = self.lef_pins[master]
            for pin, bits in pins.items():
                for bit_pin, net in pin_bits(master, pin, bits, self.lef_pins):
                    direction = directions.get(bit_pin)
                    if direction is None:
                        raise EcoError(f"{inst}: {master} has no pin {bit_pin}")
                    if direction == "output":
                        if net in self.drivers:
                            raise EcoError(f"net {net} has two drivers")
                        self.drivers[net] = (inst, bit_pin)

    def net_driver(self, net):
        seen = 0
        while net in self.eco.aliases:
            net = self.eco.aliases[net]
            seen += 1
            if seen > 1000:
                raise EcoError(f"assign loop at {net}")
        if net.startswith("1'b"):
            return ("const", net[3:]), net
        if net not in self.drivers:
            raise EcoError(f"net {net} has no driver in the ECO netlist")
        return self.drivers[net], net

    def fresh_name(self, stem):
        name = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", stem).strip("_")
        candidate = name
        count = 1
        while candidate in self.used_names or candidate in self.database_names:
            count += 1
            candidate = f"{name}_{count}"
        self.used_names.add(candidate)
        return candidate

    def output_net(self, source, pin, resolved):
        """Give a copied gate's output pin its new net, once."""
        cell, outputs = self.copies[source]
        if pin not in outputs:
            outputs[pin] = self.fresh_name(resolved)
            self.nets.append(outputs[pin])
            self.pins.append((cell, pin, ("net", outputs[pin])))
        return ("net", outputs[pin])

    def reference(self, net):
        """Return the reference of an ECO net: a new net, a boundary pin, a port or a constant."""
        stack = [net]
        while stack:
            if len(stack) > 200000:
                raise EcoError(f"cone of {net} does not end: a combinational loop?")
            current = stack[-1]
            if current in self.copied:
                stack.pop()
                continue
            (source, pin), resolved = self.net_driver(current)
            if source in ("const", "port"):
                self.copied[current] = (source, pin)
                stack.pop()
                continue
            kind = self.kinds[source]
            if kind in ("flop", "latch", "gate", "macro"):
                self.copied[current] = ("driver", source, pin)
                stack.pop()
                continue
            master, pins = self.eco.insts[source]
            inputs = [(name, bits[0]) for name, bits in pins.items()
                      if self.lef_pins[master].get(name) != "output"]
            if kind == "buffer":
                # A buffer of the netlist passes its input on; the repair buffers the copy where it needs
                source_net = inputs[0][1]
                if source_net in self.copied:
                    self.copied[current] = self.copied[source_net]
                    self.collapsed += 1
                    stack.pop()
                else:
                    stack.append(source_net)
                continue
            if source not in self.copies:
                missing = [bit for _, bit in inputs if bit not in self.copied]
                if missing:
                    stack.extend(missing)
                    continue
                cell = self.fresh_name(source)
                self.copies[source] = (cell, {})
                self.cells.append((cell, master))
                for name, bit in inputs:
                    self.pins.append((cell, name, self.copied[bit]))
            self.copied[current] = self.output_net(source, pin, resolved)
            stack.pop()
        return self.copied[net]

    def clock_reference(self, inst, net):
        """Trace a clock pin through buffers to a clock port or a clock gate's output."""
        seen = 0
        while True:
            (source, pin), resolved = self.net_driver(net)
            if source == "port":
                return ("clock", pin)
            if source == "const":
                raise EcoError(f"{inst}: clock pin tied to {pin}")
            kind = self.kinds[source]
            master, pins = self.eco.insts[source]
            if kind == "gate":
                if source in self.database_names:
                    return ("gated", source)
                return ("driver", source, pin)
            if kind != "buffer":
                raise EcoError(f"{inst}: clock pin driven by {kind} {source}")
            net = [bits[0] for name, bits in pins.items() if self.lef_pins[master].get(name) != "output"][0]
            seen += 1
            if seen > 64:
                raise EcoError(f"{inst}: clock trace too deep")

    def target(self, inst, pin):
        master, pins = self.eco.insts[inst]
        if pin not in pins:
            raise EcoError(f"{inst} has no connection on {pin}")
        self.pins.append((inst, pin, self.reference(pins[pin][0])))


def read_changed(path):
    """Read the list of changed register pins from the ECO settings: set eco_changed_pins { {PATTERN PIN} ... }."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set eco_changed_pins \{(.*?)^\}", text, re.M | re.S)
    if not match:
        raise EcoError(f"{path}: no eco_changed_pins list")
    entries = []
    for line in match.group(1).splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = re.fullmatch(r"\{\s*(\S+)\s+(\S+)\s*\}", line)
        if not fields:
            raise EcoError(f"{path}: unparsed entry '{line}'")
        entries.append((fields.group(1), fields.group(2)))
    return entries


def tcl_word(text):
    if re.search(r"[{}\s]", text) or text == "":
        raise EcoError(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def tcl_reference(reference):
    return "{" + " ".join(tcl_word(str(part)) for part in reference) + "}"


def write_patch(path, patch, source, changed_pins, new_registers):
    with open(path, "w") as handle:
        handle.write(f"# ECO patch written by flow/scripts/eco_cones.py from {source}\n\n")
        handle.write("# New registers and clock gates: name, master of the netlist\n")
        handle.write("set patch_registers {\n")
        for name, master in new_registers:
            handle.write(f"  {{{tcl_word(name)} {master}}}\n")
        handle.write("}\n\n# Copied gates: name, master\nset patch_cells {\n")
        for name, master in patch.cells:
            handle.write(f"  {{{tcl_word(name)} {master}}}\n")
        handle.write("}\n\n# New nets\nset patch_nets {\n")
        for name in patch.nets:
            handle.write(f"  {tcl_word(name)}\n")
        handle.write("}\n\n# Changed register pins\nset patch_changed {\n")
        for inst, pin in changed_pins:
            handle.write(f"  {{{tcl_word(inst)} {pin}}}\n")
        handle.write("}\n\n# Pin connections: instance, pin, reference\nset patch_pins {\n")
        for inst, pin, reference in patch.pins:
            handle.write(f"  {{{tcl_word(inst)} {tcl_word(pin)} {tcl_reference(reference)}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Copy the fan-in cones of new and changed registers into an ECO patch.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the database to be patched")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of every master")
    parser.add_argument("--settings", required=True, help="ECO settings with the eco_changed_pins list")
    parser.add_argument("--out", required=True, help="patch to write (Tcl)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--top", default="shamal_pcc")
    args = parser.parse_args()

    try:
        lef_pins, blocks = read_lef_pins(args.lef)
        log(f"{len(lef_pins)} masters read from {len(args.lef)} LEF files")
        eco = read_netlist(args.netlist, args.top)
        log(f"{args.netlist}: {len(eco.insts)} cells, {len(eco.ports)} ports")
        database = read_netlist(args.database, args.top)
        log(f"{args.database}: {len(database.insts)} cells")
        database_names = set(database.insts)

        # Compare the ports
        if set(eco.ports) != set(database.ports):
            raise EcoError(f"ports differ: {sorted(set(eco.ports) ^ set(database.ports))[:10]}")

        patch = Patch(eco, database_names, lef_pins, blocks, args.prefix)

        # Sort the sequential cells
        sequential = {name for name, kind in patch.kinds.items() if kind in ("flop", "latch", "gate", "macro")}
        new = sorted(name for name in sequential if name not in database_names)
        kinds_new = Counter(patch.kinds[name] for name in new)
        log(f"{len(sequential)} sequential cells and macros, {len(new)} new: "
            + ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds_new.items())))
        for name in new:
            if patch.kinds[name] in ("macro", "latch"):
                raise EcoError(f"new {patch.kinds[name]} {name}: the ECO adds flops and clock gates only")
        database_kinds = {name: cell_kind(master, blocks) for name, (master, _) in database.insts.items()}
        gone = sorted(name for name, kind in database_kinds.items()
                      if kind in ("flop", "macro") and name not in eco.insts)
        if gone:
            raise EcoError(f"{len(gone)} registers of the database are not in the ECO netlist, such as {gone[0]}")

        # Changed register pins
        changed = []
        for pattern, pin in read_changed(args.settings):
            matched = sorted(name for name in sequential if name in database_names and fnmatch.fnmatchcase(name, pattern))
            if not matched:
                raise EcoError(f"changed register pattern {pattern} matches no register")
            for name in matched:
                changed.append((name, pin))
        log(f"{len(changed)} changed register pins")

        # Copy the cones
        for name, pin in changed:
            patch.target(name, pin)
        new_registers = []
        for name in new:
            master, pins = eco.insts[name]
            new_registers.append((name, master))
            for pin, bits in pins.items():
                direction = lef_pins[master].get(pin)
                if direction == "output":
                    continue
                clock = pin == "CLK" or pin in CLOCK_PINS and patch.kinds[name] != "gate"
                if clock:
                    patch.pins.append((name, pin, patch.clock_reference(name, bits[0])))
                else:
                    patch.target(name, pin)

        # Report
        boundary = Counter(reference[0] for _, _, reference in patch.pins)
        log(f"{len(patch.cells)} gates copied, {patch.collapsed} buffers passed through, {len(patch.nets)} new nets")
        log("references: " + ", ".join(f"{count} {kind}" for kind, count in sorted(boundary.items())))
        masters = Counter(base_name(master) for _, master in patch.cells)
        log("copied masters: " + ", ".join(f"{count} {master}" for master, count in masters.most_common(12)))
        write_patch(args.out, patch, args.netlist, changed, new_registers)
        log(f"wrote {args.out}")
    except (EcoError, OSError) as error:
        print(f"eco cones: ERROR {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
