#!/usr/bin/env python3
"""Compare every clock net of one level wire by wire between two routed DEFs.

The ECO of release 1.4.1 routes only the change's nets and splices them into
the release DEF, so every clock net must keep its wiring exactly. This script
reads the start DEF and the ECO DEF line by line, and compares each clock
net's routing as a set of elements: each wire segment (layer, endpoints with
their extensions, mask, taper and style), each via (name, orientation, mask,
place), each RECT and VIRTUAL piece, the wiring status (ROUTED, FIXED, COVER,
NOSHIELD), the net's pin connections and its attributes (USE,
NONDEFAULTRULE, ...). A DEF-defined via or non-default rule that a clock net
uses must also have the same definition in both files.

A clock net is, in either DEF:
  1. a net with "+ USE CLOCK", or
  2. a net on a clock pin: CLK of a standard cell (flip-flops and clock
     gates), GATE or GATE_N of a latch (sg13g2_dl*), or a pin named *CLK* or
     clk_* of a macro (a master that is not an sg13g2 cell: the SRAMs' A_CLK,
     B_CLK and BIST clocks, the bank's clk_core and clk_ring), or
  3. a net that reaches such a net through buffers, inverters and delay
     cells (A to X or Y) or a clock gate (CLK to GCLK), traced backwards.
A net driven by a tie cell (sg13g2_tiehi/tielo) is a constant and no clock,
unless it has USE CLOCK: the spare flops' clock pins and the SRAMs' BIST
clocks are tied off, and the spare gates on those tie nets may be used.

Exit 1 when a clock net differs, is missing in either DEF, no clock net is
found, or a line of either DEF can't be parsed. The other nets whose wiring
differs (the ECO's rerouted nets) are listed for information.
"""
import argparse
import os
import re
import sys
import time

# Wiring statuses that start a regular wiring statement
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# Net options with one value
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
               "FREQUENCY", "SHIELDNET", "XTALK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NAME = re.compile(r"^[A-Za-z_][^\s()*;+]*$")

# Sections whose statements are only split and named here
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
# Statements of one line at the top of a DEF
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID", "HISTORY", "NAMESCASESENSITIVE"}

# Clock pins, tie cells and the cells that a clock passes through
STD_CELL = re.compile(r"^sg13g2_")
LATCH = re.compile(r"^sg13g2_dl[hl]")
MACRO_CLOCK_PIN = re.compile(r"(CLK|^clk_|^clk$)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")

DEFINITION = ("a clock net has USE CLOCK, or is on a clock pin (CLK of a cell, GATE/GATE_N of a latch, "
              "*CLK*/clk_* of a macro), or reaches one backwards through buffers, inverters, delay cells "
              "or a clock gate's CLK; tie-cell nets are constants, not clocks")


class DefError(Exception):
    pass


class Net:
    __slots__ = ("conns", "attrs", "wires", "vias", "line")

    def __init__(self, conns, attrs, wires, vias, line):
        self.conns = conns
        self.attrs = attrs
        self.wires = wires
        self.vias = vias
        self.line = line


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.components = {}
        self.nets = {}
        self.vias = {}
        self.ndrs = {}
        self.special = {}
        self.errors = []


def statements(lines, first_line):
    """Join the lines of a section into statements of tokens, up to END."""
    tokens = []
    start = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            return number, words
        if start is None:
            start = number
        tokens.extend(words)
        if tokens[-1] == ";":
            yield start, tokens
            tokens = []
            start = None
    raise DefError("line %d: section starting here has no END" % first_line)


def point(tokens, i, last, number):
    """Parse ( x y [ext] ) at tokens[i], with * as the previous coordinate."""
    end = i + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[i + 1:end]
    if end >= len(tokens) or len(values) not in (2, 3):
        raise DefError("line %d: bad point %s" % (number, " ".join(tokens[i:end + 1])))
    try:
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        ext = int(values[2]) if len(values) == 3 else None
    except (TypeError, ValueError):
        raise DefError("line %d: bad point %s" % (number, " ".join(tokens[i:end + 1])))
    return (x, y, ext), end + 1


def wiring(tokens, i, status, number, elements, vias):
    """Parse regular wiring from the layer after status up to the next + or ;."""
    n = len(tokens)
    while True:
        if i >= n or not NAME.match(tokens[i]):
            raise DefError("line %d: wiring without a layer after %s" % (number, " ".join(tokens[max(0, i - 3):i + 1])))
        layer = tokens[i]
        i += 1
        taper = None
        style = None
        while i < n and tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[i] == "TAPER":
                taper = "TAPER"
                i += 1
            elif tokens[i] == "TAPERRULE":
                taper = "TAPERRULE " + tokens[i + 1]
                i += 2
            else:
                style = tokens[i + 1]
                i += 2
        if i >= n or tokens[i] != "(":
            raise DefError("line %d: wiring on %s has no first point" % (number, layer))
        prev, i = point(tokens, i, (None, None), number)
        mask = None
        via_before = None
        pieces = 0
        while i < n and tokens[i] not in ("NEW", "+", ";"):
            word = tokens[i]
            if word == "(":
                here, i = point(tokens, i, prev, number)
                ends = (prev, here) if (prev[0], prev[1]) <= (here[0], here[1]) else (here, prev)
                elements.add(("wire", status, layer, via_before, taper, style, mask) + ends)
                prev = here
                mask = None
            elif word == "MASK":
                mask = tokens[i + 1]
                i += 2
                continue
            elif word == "RECT":
                if i + 6 >= n or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    raise DefError("line %d: bad RECT" % number)
                try:
                    box = tuple(int(v) for v in tokens[i + 2:i + 6])
                except ValueError:
                    raise DefError("line %d: bad RECT" % number)
                elements.add(("rect", status, layer, via_before, mask, prev, box))
                i += 7
                mask = None
            elif word == "VIRTUAL":
                here, i = point(tokens, i + 1, prev, number)
                elements.add(("virtual", status, layer, via_before, prev, here))
                prev = here
            elif NAME.match(word):
                orient = None
                i += 1
                if i < n and tokens[i] in ORIENTS:
                    orient = tokens[i]
                    i += 1
                elements.add(("via", status, layer, via_before, word, orient, mask, prev))
                vias.add(word)
                via_before = word
                mask = None
            else:
                raise DefError("line %d: unknown wiring word %r" % (number, word))
            pieces += 1
        if pieces == 0:
            elements.add(("point", status, layer, taper, style, prev))
        if i < n and tokens[i] == "NEW":
            i += 1
            continue
        return i


def parse_net(tokens, number):
    """One statement of NETS: name, pin connections, options and wiring."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError("line %d: net statement does not start with -" % number)
    name = tokens[1]
    n = len(tokens)
    i = 2
    conns = set()
    attrs = set()
    elements = set()
    vias = set()
    while i < n and tokens[i] == "(":
        end = i + 1
        while end < n and tokens[end] != ")":
            end += 1
        inner = tokens[i + 1:end]
        if end >= n or len(inner) < 2 or (len(inner) > 2 and inner[2:] != ["+", "SYNTHESIZED"]):
            raise DefError("line %d: net %s: bad connection %s" % (number, name, " ".join(tokens[i:end + 1])))
        conns.add((inner[0], inner[1]))
        i = end + 1
    if i < n and tokens[i] == "MUSTJOIN":
        raise DefError("line %d: net %s: MUSTJOIN is not handled" % (number, name))
    while i < n and tokens[i] == "+":
        key = tokens[i + 1] if i + 1 < n else ";"
        if key in WIRING:
            i = wiring(tokens, i + 2, key, number, elements, vias)
        elif key in NET_OPTIONS:
            attrs.add((key, tokens[i + 2]))
            i += 3
        elif key == "FIXEDBUMP":
            attrs.add((key, None))
            i += 2
        elif key == "PROPERTY":
            end = i + 2
            while end < n and tokens[end] not in ("+", ";"):
                end += 1
            attrs.add((key, " ".join(tokens[i + 2:end])))
            i = end
        else:
            raise DefError("line %d: net %s: unknown option + %s" % (number, name, key))
    if i != n - 1 or tokens[i] != ";":
        raise DefError("line %d: net %s: can't parse from %r" % (number, name, " ".join(tokens[i:i + 6])))
    return name, Net(frozenset(conns), frozenset(attrs), frozenset(elements), frozenset(vias), number)


def read_def(path):
    design = Design(path)
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise DefError("can't read %s: %s" % (path, error))
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "END" and words[1:2] == ["DESIGN"]:
                break
            if key in HEADER:
                if key == "DESIGN":
                    design.name = words[1]
                if words[-1] != ";" and key not in ("HISTORY",):
                    raise DefError("%s line %d: unparsed line: %s" % (path, number, line.strip()[:120]))
                continue
            if key not in SECTIONS:
                raise DefError("%s line %d: unparsed line: %s" % (path, number, line.strip()[:120]))
            if key == "BEGINEXT":
                for number, line in lines:
                    if line.split()[:1] == ["ENDEXT"]:
                        break
                continue
            declared = int(words[1]) if len(words) == 3 and words[1].isdigit() and words[2] == ";" else None
            count = 0
            try:
                for start, tokens in statements(lines, number):
                    count += 1
                    if key == "NETS":
                        name, net = parse_net(tokens, start)
                        if name in design.nets:
                            raise DefError("line %d: net %s defined twice" % (start, name))
                        design.nets[name] = net
                    elif key == "COMPONENTS":
                        if tokens[0] != "-" or len(tokens) < 4:
                            raise DefError("line %d: bad component" % start)
                        design.components[tokens[1]] = tokens[2]
                    elif key == "VIAS":
                        design.vias[tokens[1]] = " ".join(tokens[2:])
                    elif key == "NONDEFAULTRULES":
                        design.ndrs[tokens[1]] = " ".join(tokens[2:])
                    elif key == "SPECIALNETS":
                        if tokens[0] != "-":
                            raise DefError("line %d: bad special net" % start)
                        design.special[tokens[1]] = " ".join(tokens[2:])
                    elif tokens[0] != "-" and key not in ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES"):
                        raise DefError("line %d: statement in %s does not start with -" % (start, key))
            except DefError as error:
                raise DefError("%s %s" % (path, error))
            if declared is not None and declared != count:
                raise DefError("%s line %d: %s declares %d statements, %d read" % (path, number, key, declared, count))
        else:
            raise DefError("%s: no END DESIGN" % path)
    if design.name is None:
        raise DefError("%s: no DESIGN line" % path)
    return design


def clock_pin(master, pin):
    if master is None:
        return False
    if STD_CELL.match(master):
        return pin == "CLK" or (pin in ("GATE", "GATE_N") and LATCH.match(master) is not None)
    return MACRO_CLOCK_PIN.search(pin) is not None


def clock_nets(design):
    """Clock nets of one DEF, by the definition above, and how each was found."""
    comps = design.components
    pins = {}
    ties = set()
    for name, net in design.nets.items():
        for comp, pin in net.conns:
            if comp != "PIN":
                pins.setdefault(comp, {})[pin] = name
                if TIE.match(comps.get(comp, "")):
                    ties.add(name)
    use = {name for name, net in design.nets.items() if ("USE", "CLOCK") in net.attrs}
    on_pin = set()
    tied = set()
    for name, net in design.nets.items():
        if any(clock_pin(comps.get(comp), pin) for comp, pin in net.conns if comp != "PIN"):
            if name in ties and name not in use:
                tied.add(name)
            else:
                on_pin.add(name)
    found = set(use) | on_pin
    queue = list(found)
    traced = set()
    while queue:
        name = queue.pop()
        for comp, pin in design.nets[name].conns:
            master = comps.get(comp, "")
            source = None
            if pin in ("X", "Y") and BUFFER.match(master):
                source = pins[comp].get("A")
            elif pin == "GCLK" and CLOCK_GATE.match(master):
                source = pins[comp].get("CLK")
            if source and source not in found and source not in ties:
                found.add(source)
                traced.add(source)
                queue.append(source)
    return found, {"use": use, "pin": on_pin - use, "traced": traced, "tied": tied}


def show(element):
    kind = element[0]
    if kind == "wire":
        a, b = element[7], element[8]
        return "%s %s (%d %d)-(%d %d)%s" % (element[1], element[2], a[0], a[1], b[0], b[1],
                                             "" if element[6] is None else " MASK " + element[6])
    if kind == "via":
        p = element[7]
        return "%s %s via %s at (%d %d)" % (element[1], element[2], element[4], p[0], p[1])
    if kind == "rect":
        p = element[5]
        return "%s %s RECT (%d %d) %s" % (element[1], element[2], p[0], p[1], element[6])
    return " ".join(str(e) for e in element)


def compare_net(name, a, b, start, eco):
    """Reasons why one net differs between the two DEFs, empty when equal."""
    reasons = []
    if a.conns != b.conns:
        gone = sorted("%s/%s" % c for c in a.conns - b.conns)
        new = sorted("%s/%s" % c for c in b.conns - a.conns)
        reasons.append("pins removed %s added %s" % (gone or "-", new or "-"))
    if a.attrs != b.attrs:
        reasons.append("attributes %s -> %s" % (sorted(a.attrs - b.attrs), sorted(b.attrs - a.attrs)))
    if a.wires != b.wires:
        only_a = a.wires - b.wires
        only_b = b.wires - a.wires
        text = "wires only in start %d, only in ECO %d" % (len(only_a), len(only_b))
        if only_a:
            text += "; start has %s" % show(min(only_a))
        if only_b:
            text += "; ECO has %s" % show(min(only_b))
        reasons.append(text)
    for via in sorted(a.vias | b.vias):
        if start.vias.get(via) != eco.vias.get(via):
            reasons.append("via %s defined differently" % via)
    for key, value in a.attrs & b.attrs:
        if key == "NONDEFAULTRULE" and start.ndrs.get(value) != eco.ndrs.get(value):
            reasons.append("rule %s defined differently" % value)
    if name in start.special or name in eco.special:
        if start.special.get(name) != eco.special.get(name):
            reasons.append("special wiring differs")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start", help="routed DEF before the ECO")
    parser.add_argument("eco", help="routed DEF after the ECO")
    parser.add_argument("--level", help="name in the output (default: the DEF's DESIGN)")
    parser.add_argument("--rerouted", help="write the names of the non-clock nets whose wiring differs here")
    args = parser.parse_args()

    tag = "clock-wires"
    designs = []
    for role, path in (("start", args.start), ("ECO", args.eco)):
        began = time.time()
        try:
            designs.append(read_def(path))
        except DefError as error:
            print("%s: %s: %s" % (tag, role, error))
            print("CHECK clock-wires FAIL %s: %s DEF %s can't be read or parsed" % (args.level or "level", role, path))
            return 1
        d = designs[-1]
        print("%s: %s %s: design %s, %d components, %d nets, %d special nets, read in %.1f s"
              % (tag, role, path, d.name, len(d.components), len(d.nets), len(d.special), time.time() - began))
    start, eco = designs
    level = args.level or start.name
    if start.name != eco.name:
        print("CHECK clock-wires FAIL %s: the DEFs are of %s and %s" % (level, start.name, eco.name))
        return 1

    print("%s: %s: definition: %s" % (tag, level, DEFINITION))
    clocks = set()
    for role, d in (("start", start), ("ECO", eco)):
        found, how = clock_nets(d)
        print("%s: %s: %s: %d clock nets: %d with USE CLOCK, %d more on a clock pin, %d more traced back; "
              "%d tie nets on clock pins left out" % (tag, level, role, len(found), len(how["use"]),
                                                     len(how["pin"]), len(how["traced"]), len(how["tied"])))
        extra = sorted(how["pin"] | how["traced"])
        if extra:
            print("%s: %s: %s: clock nets without USE CLOCK: %s%s" % (tag, level, role, " ".join(extra[:20]),
                                                                      " and %d more" % (len(extra) - 20)
                                                                      if len(extra) > 20 else ""))
        clocks |= found
    if not clocks:
        print("CHECK clock-wires FAIL %s: no clock net found" % level)
        return 1

    missing = 0
    differing = 0
    for name in sorted(clocks):
        a = start.nets.get(name)
        b = eco.nets.get(name)
        if a is None or b is None:
            missing += 1
            print("%s: %s: clock net %s missing in the %s DEF" % (tag, level, name, "start" if a is None else "ECO"))
            continue
        reasons = compare_net(name, a, b, start, eco)
        if reasons:
            differing += 1
            print("%s: %s: clock net %s differs (start line %d, ECO line %d): %s"
                  % (tag, level, name, a.line, b.line, "; ".join(reasons)))

    # The other nets, for the ECO record
    rerouted = []
    reconnected = []
    for name in sorted(set(start.nets) & set(eco.nets) - clocks):
        a, b = start.nets[name], eco.nets[name]
        if a.wires != b.wires:
            rerouted.append(name)
        if a.conns != b.conns:
            reconnected.append(name)
    added = sorted(set(eco.nets) - set(start.nets) - clocks)
    removed = sorted(set(start.nets) - set(eco.nets) - clocks)
    print("%s: %s: INFO %d non-clock nets differ in wiring: %s"
          % (tag, level, len(rerouted), " ".join(rerouted) if rerouted else "none"))
    print("%s: %s: INFO %d non-clock nets differ in pin connections: %s"
          % (tag, level, len(reconnected), " ".join(reconnected) if reconnected else "none"))
    print("%s: %s: INFO %d non-clock nets only in the ECO DEF: %s"
          % (tag, level, len(added), " ".join(added) if added else "none"))
    print("%s: %s: INFO %d non-clock nets only in the start DEF: %s"
          % (tag, level, len(removed), " ".join(removed) if removed else "none"))
    if args.rerouted:
        os.makedirs(os.path.dirname(os.path.abspath(args.rerouted)), exist_ok=True)
        with open(args.rerouted, "w") as out:
            for name in rerouted:
                out.write("rerouted %s\n" % name)
            for name in reconnected:
                out.write("reconnected %s\n" % name)
            for name in added:
                out.write("added %s\n" % name)
            for name in removed:
                out.write("removed %s\n" % name)

    if missing or differing:
        print("CHECK clock-wires FAIL %s: %d clock nets, %d differ, %d missing in a DEF"
              % (level, len(clocks), differing, missing))
        return 1
    print("CHECK clock-wires PASS %s: %d clock nets, all wires equal" % (level, len(clocks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
