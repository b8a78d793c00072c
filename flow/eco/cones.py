#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists"""

import argparse
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp|dllr|dllrq|dlhq|dlhr|dlhrq|slgcp|lgcp)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class Netlist:
    """One flat module: ports, cells and the driver of every net bit"""

    def __init__(self, path, macro_outputs):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = {}
        self.macro_outputs = macro_outputs
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.widths = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
            for name in [n.strip() for n in names.split(",")]:
                bits = self.expand_range(name, width)
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        for width, name in re.findall(r"^\s*wire\s+(\[\d+:\d+\])?\s*(\\\S+|\w+)\s*;", text, flags=re.M):
            if width:
                self.widths[self.clean(name)] = width
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, flags=re.M):
            for target, source in zip(self.bits(left), self.bits(right)):
                self.aliases[target] = source
        cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in cell_pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body.strip(), flags=re.S):
                pins[pin] = self.bits(expression) if expression else []
            self.cells[self.clean(name)] = (master, pins)

    @staticmethod
    def clean(name):
        return name[1:].strip() if name.startswith("\\") else name.strip()

    def expand_range(self, name, width):
        if not width:
            return [name]
        high, low = [int(v) for v in width[1:-1].split(":")]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]

    def bits(self, expression):
        """Bits of a connection, most significant first"""
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in self.split_concat(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return ["1'b%d" % ((value >> i) & 1) for i in range(width - 1, -1, -1)]
        name = self.clean(expression)
        select = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if select and not name.startswith("\\"):
            return self.expand_range(select.group(1), "[%s:%s]" % (select.group(2), select.group(3)))
        if name in self.widths:
            return self.expand_range(name, self.widths[name])
        return [name]

    @staticmethod
    def split_concat(body):
        parts, depth, current = [], 0, ""
        for character in body:
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += character
        if current.strip():
            parts.append(current)
        return parts

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def is_output(self, master, pin):
        if master in self.macro_outputs:
            return pin in self.macro_outputs[master]
        return pin in OUTPUT_PINS

    def rename(self, names):
        """Give cells new names, and index the netlist again"""
        self.cells = {names.get(name, name): value for name, value in self.cells.items()}
        self.index()

    def index(self):
        self.driver = {}
        for bit in self.inputs:
            self.driver[bit] = ("port", bit, None)
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                if not self.is_output(master, pin):
                    continue
                for position, bit in enumerate(reversed(bits)):
                    label = pin if len(bits) == 1 else "%s[%d]" % (pin, position)
                    self.driver[self.resolve(bit)] = ("cell", name, label)

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return master in self.macro_outputs or SEQUENTIAL.match(master) is not None or master.startswith("sg13g2_tie")

    def endpoints(self):
        """Inputs of registers, latches, clock gates and macros, and output ports"""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf_cell(name) or master.startswith("sg13g2_tie"):
                continue
            for pin, bits in pins.items():
                if self.is_output(master, pin):
                    continue
                for position, bit in enumerate(reversed(bits)):
                    label = pin if len(bits) == 1 else "%s[%d]" % (pin, position)
                    points[(name, label)] = self.resolve(bit)
        for bit in self.outputs:
            points[("port", bit)] = self.resolve(bit)
        return points


def matches(pattern, name):
    """Match a name, with * as the only wildcard"""
    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(expression + r"(\$\S*)?", name) is not None


def function_of(master):
    """Cell function without its drive strength"""
    return re.sub(r"_\d+$", "", master)


class Signatures:
    """Structural hash of each net's fan-in cone, with leaves named"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.inverse = {}

    def leaf(self, bit):
        kind, name, pin = self.netlist.driver.get(bit, ("none", bit, None))
        if bit.startswith("1'b"):
            return "const:" + bit
        if kind == "port":
            return "port:" + name
        if kind == "none":
            return "undriven"
        if self.netlist.is_leaf_cell(name):
            master = self.netlist.cells[name][0]
            if master.startswith("sg13g2_tie"):
                return "const:" + function_of(master)
            return "cell:%s:%s" % (name, pin)
        return None

    def of(self, bit):
        bit = self.netlist.resolve(bit)
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = [(p, self.netlist.resolve(b[0])) for p, b in sorted(pins.items()) if not self.netlist.is_output(master, p) and b]
            missing = [b for _, b in inputs if b not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = function_of(master)
            if function in ("sg13g2_buf", "sg13g2_dlygate4sd3", "sg13g2_dlygate4sd1"):
                self.memo[current] = self.memo[inputs[0][1]]
            elif function == "sg13g2_inv" and self.memo[inputs[0][1]] in self.inverse:
                self.memo[current] = self.inverse[self.memo[inputs[0][1]]]
            else:
                text = "%s.%s(%s)" % (function, pin, ",".join("%s=%s" % (p, self.memo[b]) for p, b in inputs))
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
                if function == "sg13g2_inv":
                    self.inverse[self.memo[current]] = self.memo[inputs[0][1]]
            stack.pop()
        return self.memo[bit]


def cone_cells(netlist, signatures, bit, stops=(), alias=None):
    """Combinational cells between a net and its leaves, or the nets in stops"""
    alias = alias or {}
    cells, stack, seen = set(), [netlist.resolve(bit)], set()
    while stack:
        current = stack.pop()
        current = alias.get(current, current)
        if current in seen:
            continue
        seen.add(current)
        if signatures.leaf(current) is not None or current in stops:
            continue
        _, name, _ = netlist.driver[current]
        cells.add(name)
        master, pins = netlist.cells[name]
        for pin, bits in pins.items():
            if not netlist.is_output(master, pin) and bits:
                stack.append(netlist.resolve(bits[0]))
    return cells


def cell_functions(paths):
    """Boolean function of each output pin of each standard cell, from its Liberty"""
    functions = {}
    for path in paths:
        text = open(path).read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, flags=re.S):
            for pin, block in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, flags=re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if function and re.search(r"direction\s*:\s*\"?output", block):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


class Simulation:
    """Values of every net under the same random words at the leaves of both netlists

    A leaf is a port, a register, latch, clock gate or macro output, or a tie cell, named
    as in Signatures. Each word holds one bit for each of WIDTH random patterns.
    """

    WIDTH = 8192

    def __init__(self, netlist, signatures, functions):
        self.netlist = netlist
        self.signatures = signatures
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {}

    def uniform_word(self, label, width):
        seed = hashlib.sha256(label.encode()).digest()
        words = []
        counter = 0
        while len(words) * 256 < width:
            words.append(hashlib.sha256(seed + counter.to_bytes(4, "big")).digest())
            counter += 1
        return int.from_bytes(b"".join(words), "big") & ((1 << width) - 1)

    def random_word(self, label):
        """A quarter of the patterns each with ones at 1/2, 1/8, 7/8 and 1/32 of the leaves"""
        quarter = self.WIDTH // 4
        parts = [self.uniform_word(label + ":0", quarter)]
        sparse = self.uniform_word(label + ":1", quarter) & self.uniform_word(label + ":2", quarter) & self.uniform_word(label + ":3", quarter)
        dense = self.uniform_word(label + ":4", quarter) | self.uniform_word(label + ":5", quarter) | self.uniform_word(label + ":6", quarter)
        rare = sparse & self.uniform_word(label + ":7", quarter) & self.uniform_word(label + ":8", quarter)
        parts += [sparse, dense, rare]
        word = 0
        for part in parts:
            word = (word << quarter) | part
        return word

    def leaf_value(self, bit, leaf):
        if leaf in ("const:1'b1", "const:sg13g2_tiehi"):
            return self.mask
        if leaf.startswith("const:") or leaf == "undriven":
            return 0
        if leaf.startswith("cell:"):
            name, _, pin = leaf[5:].rpartition(":")
            master = self.netlist.cells[name][0]
            if SEQUENTIAL.match(master) and not master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                # A register's two outputs are complements
                value = self.random_word("register:" + name)
                return value ^ self.mask if pin == "Q_N" else value
            return self.random_word("macro:%s:%s" % (name, pin))
        return self.random_word(leaf)

    def of(self, bit):
        bit = self.netlist.resolve(bit)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.signatures.leaf(current)
            if leaf is not None:
                self.memo[current] = self.leaf_value(current, leaf)
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: self.netlist.resolve(b[0]) for p, b in pins.items() if not self.netlist.is_output(master, p) and b}
            missing = [b for b in inputs.values() if b not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise KeyError("no function for %s pin %s" % (master, pin))
            value = eval(expression, {"__builtins__": {}}, {p: self.memo[b] for p, b in inputs.items()})
            self.memo[current] = value & self.mask
            stack.pop()
        return self.memo[bit]


def support(netlist, signatures, bit):
    """Leaves of a net's cone: registers by name, ports and macro pins"""
    leaves, stack, seen = set(), [netlist.resolve(bit)], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = signatures.leaf(current)
        if leaf is not None:
            if leaf.startswith("cell:"):
                name, _, pin = leaf[5:].rpartition(":")
                leaf = "register:" + name if SEQUENTIAL.match(netlist.cells[name][0]) else leaf
            if not leaf.startswith("const:"):
                leaves.add(leaf)
            continue
        _, name, _ = netlist.driver[current]
        master, pins = netlist.cells[name]
        for pin, bits in pins.items():
            if not netlist.is_output(master, pin) and bits:
                stack.append(netlist.resolve(bits[0]))
    return frozenset(leaves)


def macro_pins(paths):
    """Output pins of each macro, from its Liberty"""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, flags=re.S):
            names = set()
            for kind, name, block in re.findall(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.{0,400})", body, flags=re.S):
                if re.search(r"direction\s*:\s*\"?output", block):
                    names.add(name)
            outputs[cell] = names
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--registers", required=True, help="registers whose next state the patch changes")
    parser.add_argument("--patch", required=True, help="patch description for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layout", help="the released routed netlist, whose nets the cones may reuse")
    parser.add_argument("--cell-lib", action="append", default=[], help="standard cell Liberty, for the cells' functions")
    arguments = parser.parse_args()

    macros = macro_pins(arguments.macro_lib)
    released = Netlist(arguments.released, macros)
    patched = Netlist(arguments.patched, macros)
    print("cones: released %d cells, patched %d cells" % (len(released.cells), len(patched.cells)))

    # Pair registers by name without the tag of their kind ($_DFFE_PP_ and the like), which
    # follows the form of the RTL around them; each takes its released name.
    def base(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    released_names = {base(name): name for name in released.cells if released.is_leaf_cell(name)}
    renames = {name: released_names[base(name)] for name in patched.cells
               if patched.is_leaf_cell(name) and base(name) in released_names and released_names[base(name)] != name}
    if renames:
        patched.rename(renames)
        print("cones: %d registers of the patched netlist take their released names" % len(renames))

    # Compare every endpoint's cone
    released_signatures = Signatures(released)
    patched_signatures = Signatures(patched)
    released_points = released.endpoints()
    patched_points = patched.endpoints()
    new_cells = sorted(n for n in patched.cells if n not in released.cells and patched.is_leaf_cell(n))
    removed_cells = sorted(n for n in released.cells if n not in patched.cells and released.is_leaf_cell(n))
    patterns = []
    for line in open(arguments.registers):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    matched = {pattern: 0 for pattern in patterns}
    changed = []
    unchanged = []
    elsewhere = 0
    for point, bit in sorted(patched_points.items()):
        if point[0] in new_cells:
            changed.append(point)
            continue
        differs = point not in released_points or patched_signatures.of(bit) != released_signatures.of(released_points[point])
        listed = [pattern for pattern in patterns if matches(pattern, point[0])]
        for pattern in listed:
            matched[pattern] += 1
        if listed and differs:
            changed.append(point)
        elif listed:
            unchanged.append(point)
        elif differs:
            elsewhere += 1
    print("cones: %d new registers or macros, %d removed, %d changed endpoints of listed registers" % (len(new_cells), len(removed_cells), len(changed) - len(new_cells)))
    print("cones: %d endpoints of listed registers are unchanged in structure and keep their cones" % len(unchanged))
    print("cones: %d endpoints of other registers differ in structure alone and keep their cones" % elsewhere)
    if removed_cells:
        print("cones: removed registers are not handled: %s" % " ".join(removed_cells[:10]))
        return 1
    for pattern, count in matched.items():
        if count == 0:
            print("cones: listed register pattern %s matches nothing" % pattern)
            return 1

    # Find the nets of the changed cones that the released layout already has
    # Each net of the patched cones and of the routed netlist is simulated under the same
    # random words at the registers, ports and macros, which carry the same names in both.
    # A cone net whose words equal those of a routed net is taken from that net, and the
    # copy stops there. Nets that are near constant under the words are never matched.
    # A match also needs the same leaves in both cones, so that no net that reads a new
    # register, or a leaf that the routed net doesn't read, is ever taken.
    # Sign-off's equivalence check proves the edited netlist against the patched RTL.
    reuse = {}
    alias = {}
    if arguments.layout:
        functions = cell_functions(arguments.cell_lib)
        layout = Netlist(arguments.layout, macros)
        layout_signatures = Signatures(layout)
        layout_simulation = Simulation(layout, layout_signatures, functions)
        patched_simulation = Simulation(patched, patched_signatures, functions)
        floor_count = 64
        rank = {}
        for bit, (kind, name, pin) in layout.driver.items():
            if kind == "port":
                continue
            master = layout.cells[name][0]
            if layout.is_leaf_cell(name):
                continue
            function = function_of(master)
            if function in ("sg13g2_buf", "sg13g2_dlygate4sd3", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2"):
                preference = 1
            elif function.startswith("sg13g2_antenna"):
                continue
            else:
                preference = 0
            value = layout_simulation.of(bit)
            ones = bin(value).count("1")
            if ones < floor_count or ones > Simulation.WIDTH - floor_count:
                continue
            key = (preference, name, pin, bit)
            if value not in rank or key < rank[value]:
                rank[value] = key
        print("cones: %d routed nets simulated, %d distinct words" % (len(layout_simulation.memo), len(rank)))

        def find_reuse(bit):
            stack, seen = [patched.resolve(bit)], set()
            while stack:
                current = stack.pop()
                if current in seen or current in reuse:
                    continue
                seen.add(current)
                if patched_signatures.leaf(current) is not None:
                    continue
                value = patched_simulation.of(current)
                if value in rank and support(patched, patched_signatures, current) == support(layout, layout_signatures, rank[value][3]):
                    reuse[current] = rank[value]
                    continue
                _, name, _ = patched.driver[current]
                master, pins = patched.cells[name]
                for pin, bits in pins.items():
                    if not patched.is_output(master, pin) and bits:
                        stack.append(patched.resolve(bits[0]))
        for point in changed:
            if point[0] in new_cells and point[1] != "D":
                continue
            find_reuse(patched_points[point])
        print("cones: %d nets of the changed cones are taken from the routed netlist" % len(reuse))

        # Copy each function once
        # Synthesis gives some signals twice, such as a net and its double inversion as a
        # buffer. In the order of the cones, from their leaves on, a net whose words and
        # leaves equal those of an earlier one takes that one's place. An earlier net can't
        # read a later one, so this makes no loop.
        order, seen = [], set()
        for point in changed:
            if point[0] in new_cells and point[1] != "D":
                continue
            stack = [(patched.resolve(patched_points[point]), False)]
            while stack:
                current, done = stack.pop()
                if done:
                    order.append(current)
                    continue
                if current in seen or current in reuse or patched_signatures.leaf(current) is not None:
                    continue
                seen.add(current)
                stack.append((current, True))
                _, name, _ = patched.driver[current]
                master, pins = patched.cells[name]
                for pin, bits in sorted(pins.items()):
                    if not patched.is_output(master, pin) and bits:
                        stack.append((patched.resolve(bits[0]), False))
        first = {}
        for current in order:
            key = (patched_simulation.of(current), support(patched, patched_signatures, current))
            if key in first:
                alias[current] = first[key]
            else:
                first[key] = current
        print("cones: %d nets of the changed cones repeat an earlier one and are not copied" % len(alias))

    # Collect the cells of the changed cones
    copied = set()
    # A new register takes its clock, reset and enable from a released neighbour, so only its data cone is copied.
    for point in changed:
        if point[0] in new_cells and point[1] != "D":
            continue
        copied |= cone_cells(patched, patched_signatures, patched_points[point], reuse, alias)

    # Count the released cells that only the changed cones use
    kept = set()
    for point, bit in released_points.items():
        if point not in changed:
            kept |= cone_cells(released, released_signatures, bit)
    dying = set()
    for point in changed:
        if point in released_points:
            dying |= cone_cells(released, released_signatures, released_points[point])
    dying -= kept

    # Name the copied cells and their nets
    cell_names = {name: "eco_cell_%d" % index for index, name in enumerate(sorted(copied))}
    net_names = {}

    def reference(bit):
        bit = patched.resolve(bit)
        bit = alias.get(bit, bit)
        if bit in reuse:
            _, name, pin, _ = reuse[bit]
            return "pin {%s} %s" % (name, pin)
        leaf = patched_signatures.leaf(bit)
        if leaf is None:
            if bit not in net_names:
                net_names[bit] = "eco_net_%d" % len(net_names)
            return "new %s" % net_names[bit]
        kind, _, rest = leaf.partition(":")
        if kind == "cell":
            name, _, pin = rest.rpartition(":")
            return "pin {%s} %s" % (name, pin)
        if kind == "port":
            return "port {%s}" % rest
        if kind == "const":
            return "const %s" % ("1" if rest in ("1'b1", "sg13g2_tiehi") else "0")
        return "undriven"

    lines = []
    for name in sorted(copied):
        master, pins = patched.cells[name]
        connections = []
        for pin, bits in sorted(pins.items()):
            if not bits:
                continue
            if patched.is_output(master, pin):
                connections.append("{%s {%s}}" % (pin, reference(bits[0])))
            else:
                connections.append("{%s {%s}}" % (pin, reference(bits[0])))
        lines.append("cell %s %s {%s}" % (cell_names[name], master, " ".join(connections)))
    for name in new_cells:
        master, pins = patched.cells[name]
        connections = []
        siblings = []
        for pin, bits in sorted(pins.items()):
            if not bits or patched.is_output(master, pin):
                continue
            bit = patched.resolve(bits[0])
            if pin == "D":
                connections.append("{%s {%s}}" % (pin, reference(bit)))
                continue
            # Clock, reset and enable pins take the net of a released register on the same net
            signature = patched_signatures.of(bit)
            mates = sorted(other for other, (other_master, other_pins) in patched.cells.items()
                           if other in released.cells and other_pins.get(pin) and patched_signatures.of(other_pins[pin][0]) == signature)
            if not mates:
                print("cones: no released register shares pin %s of %s" % (pin, name))
                return 1
            siblings.append("{%s {%s}}" % (pin, " ".join("{%s}" % m for m in mates)))
        lines.append("register {%s} %s {%s} {%s}" % (name, master, " ".join(connections), " ".join(siblings)))
    for point in changed:
        if point[0] in new_cells:
            continue
        if point[0] == "port":
            lines.append("port {%s} {%s}" % (point[1], reference(patched_points[point])))
        else:
            lines.append("endpoint {%s} %s {%s}" % (point[0], point[1], reference(patched_points[point])))
    open(arguments.patch, "w").write("\n".join(lines) + "\n")

    # Report the patch's size
    with open(arguments.report, "w") as report:
        report.write("new registers %d\n" % len(new_cells))
        report.write("changed endpoints %d\n" % len([p for p in changed if p[0] not in new_cells]))
        report.write("copied cells %d\n" % len(copied))
        report.write("copied nets %d\n" % len(net_names))
        report.write("routed nets that the cones reuse %d\n" % len(reuse))
        leaves = set()
        for name in copied:
            master, pins = patched.cells[name]
            for pin, bits in pins.items():
                if bits and not patched.is_output(master, pin) and patched_signatures.leaf(patched.resolve(bits[0])) is not None or patched.resolve(bits[0]) in reuse:
                    leaves.add(patched.resolve(bits[0]))
        report.write("released nets that the cones read %d\n" % len(leaves))
        if reuse:
            report.write("released cells left dead: not estimated where cones reuse routed nets; the stage's sweep counts them\n")
        else:
            report.write("released cells left dead %d\n" % len(dying))
        report.write("unchanged endpoints of listed registers %d\n" % len(unchanged))
        report.write("other endpoints that differ in structure alone %d\n" % elsewhere)
        by_master = {}
        for name in copied:
            by_master[patched.cells[name][0]] = by_master.get(patched.cells[name][0], 0) + 1
        for master in sorted(by_master):
            report.write("  %-20s %d\n" % (master, by_master[master]))
        report.write("new registers:\n")
        for name in new_cells:
            report.write("  %s\n" % name)
        report.write("changed endpoints:\n")
        for point in changed:
            if point[0] not in new_cells:
                report.write("  %s %s\n" % point)
    print(open(arguments.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
