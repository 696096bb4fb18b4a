#!/usr/bin/env python3
import argparse
import re
import sys

SIDES = ("west", "east", "north", "south")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def unparsed(path, number, line):
    fail(f"{path}:{number}: cannot parse: {line.strip()[:120]}")


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None


def bus_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def group_bits(bits):
    """Ports from bit names, as {port: (direction, sorted indices or None for a single bit)}."""
    ports = {}
    for name, direction in bits.items():
        port, index = bus_key(name)
        old_direction, indices = ports.get(port, (direction, []))
        if index is None:
            indices = None
        elif indices is not None:
            indices.append(index)
        ports[port] = (direction if direction == old_direction else "mixed", indices)
    return {port: (direction, sorted(indices) if indices is not None else None)
            for port, (direction, indices) in ports.items()}


# PIN ORDER
# Same grammar as flow/scripts/pin_order.tcl.
def read_pin_order(path):
    lines = read_lines(path)
    if lines is None:
        return None
    pins = {}
    side = None
    layers = ()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        names = []
        keyword = words[0]
        if keyword == "edge" and len(words) == 4 and words[1] in SIDES:
            side, layers = words[1], tuple(words[2:])
            continue
        if side is None:
            unparsed(path, number, line)
            continue
        if keyword in ("spread", "west", "east", "over") and len(words) == 1:
            continue
        if keyword == "middle" and len(words) == 2 and re.fullmatch(r"\d+(\.\d+)?", words[1]):
            continue
        if keyword == "lanes" and len(words) == 5 and all(w.isdigit() for w in words[3:]):
            data, keep, first, last = words[1], words[2], int(words[3]), int(words[4])
            for lane in range(first, last + 1):
                names += [f"{data}[{8 * lane + bit}]" for bit in range(8)] + [f"{keep}[{lane}]"]
        elif len(words) == 1 and (match := re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", keyword)):
            first, last = int(match[2]), int(match[3])
            step = 1 if last >= first else -1
            names = [f"{match[1]}[{bit}]" for bit in range(first, last + step, step)]
        elif len(words) == 1 and re.fullmatch(r"\w+(\[\d+\])?", keyword):
            names = [keyword]
        else:
            unparsed(path, number, line)
            continue
        for name in names:
            if name in pins:
                fail(f"pin {name} is listed twice in {path}")
            pins[name] = (side, layers)
    return pins


# LEF
NUMBER = r"(-?\d+(?:\.\d*)?)"
LEF_STATEMENTS = re.compile(
    r"(VERSION|BUSBITCHARS|DIVIDERCHAR|NAMESCASESENSITIVE|DATABASE MICRONS|FOREIGN|CLASS|SYMMETRY|SITE|"
    r"SHAPE|ANTENNA\w*|PROPERTY|TAPERRULE|NETEXPR|MUSTJOIN)\b.*;$")


def read_lef(path):
    lines = read_lines(path)
    if lines is None:
        return None
    lef = {"macro": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        text = " ".join(words)
        if not words or LEF_STATEMENTS.fullmatch(text):
            continue
        if words[0] == "MACRO" and len(words) == 2:
            if lef["macro"] is not None:
                fail(f"{path} holds more than one macro")
            lef["macro"] = words[1]
        elif re.fullmatch(rf"SIZE {NUMBER} BY {NUMBER} ;", text):
            lef["size"] = (float(words[1]), float(words[3]))
        elif re.fullmatch(rf"ORIGIN {NUMBER} {NUMBER} ;", text):
            lef["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
        elif pin is not None and re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT)( TRISTATE)? ;", text):
            pin["direction"] = words[1].lower()
        elif pin is not None and re.fullmatch(r"USE \w+ ;", text):
            pin["use"] = words[1]
        elif text in ("PORT", "OBS", "UNITS", "END", "END UNITS", "END LIBRARY"):
            layer = None
        elif re.fullmatch(r"LAYER \S+ ;", text):
            layer = words[1]
        elif (match := re.fullmatch(rf"RECT (?:MASK \d+ )?{NUMBER} {NUMBER} {NUMBER} {NUMBER} ;", text)) and layer:
            if pin is not None:
                pin["shapes"].append((layer, *map(float, match.groups())))
        elif words[0] == "END" and len(words) == 2:
            pin = None
            layer = None
        else:
            unparsed(path, number, line)
    if lef["macro"] is None or lef["size"] is None:
        fail(f"{path} has no macro with a size")
        return None
    return lef


def lef_ports(path, lef):
    bits = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] is None:
            fail(f"pin {name} of {path} has no direction")
        bits[name] = pin["direction"]
    return group_bits(bits)


def lef_supplies(lef):
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    return {name: kinds[pin["use"]] for name, pin in lef["pins"].items() if pin["use"] in kinds}


def describe_supplies(supplies):
    return ", ".join(f"{name} ({kind})" for name, kind in sorted(supplies.items())) or "none"


def pin_edges(lef, shapes):
    x0, y0 = lef["origin"]
    width, height = lef["size"]
    edges = set()
    for _, left, bottom, right, top in shapes:
        left, right, bottom, top = left + x0, right + x0, bottom + y0, top + y0
        if abs(left) < 1e-3:
            edges.add("west")
        if abs(right - width) < 1e-3:
            edges.add("east")
        if abs(bottom) < 1e-3:
            edges.add("south")
        if abs(top - height) < 1e-3:
            edges.add("north")
    return edges


# LIBERTY
STRUCTURE = {"{", "}", "(", ";", ":"}
LIBERTY_TOKENS = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None
    # Tokens carry their line and their logical line, which a backslash continues.
    tokens = []
    position = 0
    line = 1
    logical = 1
    while position < len(text):
        match = LIBERTY_TOKENS.match(text, position)
        if not match:
            unparsed(path, line, text[position:].split("\n", 1)[0])
            return None
        token = match.group()
        if token.strip() and not token.startswith(("/*", "//", "\\")):
            tokens.append((token, line, logical))
        line += token.count("\n")
        if token != "\\\n":
            logical += token.count("\n")
        position = match.end()

    # Groups are [name, arguments, attributes, subgroups], and the file must be one library group.
    # The semicolon after a complex attribute is optional, as in the kit's SRAM views.
    def parse_group(start):
        name, line, _ = tokens[start]
        if tokens[start + 1][0] != "(":
            raise SyntaxError(line)
        arguments, index = [], start + 2
        while tokens[index][0] != ")":
            if tokens[index][0] in STRUCTURE:
                raise SyntaxError(tokens[index][1])
            if tokens[index][0] != ",":
                arguments.append(tokens[index][0].strip('"'))
            index += 1
        if tokens[index + 1][0] != "{":
            raise SyntaxError(line)
        group = [name, arguments, {}, []]
        index += 2
        while tokens[index][0] != "}":
            word, line, _ = tokens[index]
            following = tokens[index + 1][0]
            if following == ":":
                # A simple attribute ends at a semicolon or at the end of its line.
                value = []
                statement = tokens[index][2]
                index += 2
                while tokens[index][0] != ";" and tokens[index][2] == statement:
                    if tokens[index][0] in STRUCTURE:
                        raise SyntaxError(tokens[index][1])
                    value.append(tokens[index][0].strip('"'))
                    index += 1
                if not value:
                    raise SyntaxError(line)
                group[2][word] = " ".join(value)
                index += tokens[index][0] == ";"
            elif following == "(":
                close = index + 2
                while tokens[close][0] != ")":
                    if tokens[close][0] in STRUCTURE:
                        raise SyntaxError(tokens[close][1])
                    close += 1
                if tokens[close + 1][0] == "{":
                    subgroup, index = parse_group(index)
                    group[3].append(subgroup)
                else:
                    index = close + (2 if tokens[close + 1][0] == ";" else 1)
            else:
                raise SyntaxError(line)
        return group, index + 1

    try:
        library, end = parse_group(0)
        if library[0] != "library" or end != len(tokens):
            raise SyntaxError(tokens[min(end, len(tokens) - 1)][1])
    except (SyntaxError, IndexError) as error:
        number = error.args[0] if isinstance(error, SyntaxError) and error.args else line
        unparsed(path, number, text.splitlines()[min(number, len(text.splitlines())) - 1])
        return None
    return library


def liberty_ports(path, library):
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
        return None, {}, {}
    cell = cells[0]
    types = {group[1][0]: group[2] for group in library[3] + cell[3] if group[0] == "type"}
    bits = {}
    for group in cell[3]:
        if group[0] == "pin":
            bits[group[1][0]] = group[2].get("direction")
        elif group[0] == "bus":
            name = group[1][0]
            bus_type = types.get(group[2].get("bus_type"))
            if bus_type is None or not {"bit_width", "bit_from", "bit_to"} <= set(bus_type):
                fail(f"bus {name} of {path} has no complete bus_type")
                continue
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            indices = range(min(first, last), max(first, last) + 1)
            if int(bus_type["bit_width"]) != len(indices):
                fail(f"bus {name} of {path} is {bus_type['bit_width']} bits wide over [{first}:{last}]")
            for index in indices:
                bits[f"{name}[{index}]"] = group[2].get("direction")
    supplies = {group[1][0]: group[2].get("pg_type") for group in cell[3] if group[0] == "pg_pin"}
    return cell[1][0], group_bits(bits), supplies


# NETLIST
def read_netlist(path):
    lines = read_lines(path)
    if lines is None:
        return None, {}
    module = None
    header = []
    ports = {}
    in_header = False
    for number, line in enumerate(lines, 1):
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        if module is None:
            match = re.match(r"module\s+(\w+)\s*\((.*)$", text)
            if not match:
                unparsed(path, number, line)
                return None, {}
            module, rest, in_header = match[1], match[2], True
            text = rest
        if in_header:
            header += [name.strip() for name in text.split(")")[0].split(",") if name.strip()]
            in_header = not text.endswith(");")
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\s,]+);", text)
        if match:
            indices = None
            if match[2] is not None:
                indices = list(range(min(int(match[2]), int(match[3])), max(int(match[2]), int(match[3])) + 1))
            for name in match[4].split(","):
                ports[name.strip()] = (match[1], indices)
            continue
        if re.match(r"(wire|supply[01]|assign|endmodule)\b|\w+\s+[\\\w]", text):
            break
        unparsed(path, number, line)
    if module is None:
        fail(f"{path} has no module")
    for name in header:
        if name not in ports:
            fail(f"port {name} of module {module} in {path} has no direction")
    for name in ports:
        if name not in header:
            fail(f"{name} in {path} is declared but not in the port list of {module}")
    return module, ports


def describe(indices):
    return "a single bit" if indices is None else f"[{indices[-1]}:{indices[0]}]"


def compare(reference_path, reference, path, ports):
    for name, (direction, indices) in sorted(reference.items()):
        if name not in ports:
            fail(f"port {name} is missing from {path}")
            continue
        other_direction, other_indices = ports[name]
        if other_direction is None:
            fail(f"port {name} has no direction in {path}")
        elif other_direction != direction:
            fail(f"port {name} is {other_direction} in {path}, {direction} in {reference_path}")
        if other_indices != indices:
            fail(f"port {name} is {describe(other_indices)} in {path}, {describe(indices)} in {reference_path}")
    for name in sorted(set(ports) - set(reference)):
        fail(f"port {name} of {path} is not in {reference_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # READ
    order = read_pin_order(arguments.pins)
    lef = read_lef(arguments.lef)
    module, netlist = read_netlist(arguments.netlist)
    views = [(path, read_liberty(path)) for path in arguments.liberty]

    # PORTS AND DIRECTIONS
    if module is not None:
        if lef is not None:
            if lef["macro"] != module:
                fail(f"macro {lef['macro']} of {arguments.lef} is not module {module} of {arguments.netlist}")
            compare(arguments.netlist, netlist, arguments.lef, lef_ports(arguments.lef, lef))
        for path, library in views:
            if library is None:
                continue
            cell, ports, supplies = liberty_ports(path, library)
            if cell is None:
                continue
            if cell != module:
                fail(f"cell {cell} of {path} is not module {module} of {arguments.netlist}")
            compare(arguments.netlist, netlist, path, ports)
            if lef is not None and supplies != lef_supplies(lef):
                fail(f"supply pins {describe_supplies(supplies)} of {path} are not "
                     f"{describe_supplies(lef_supplies(lef))} of {arguments.lef}")

    # EDGES
    if lef is not None and order is not None:
        for name, pin in sorted(lef["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if name not in order:
                fail(f"pin {name} of {arguments.lef} is not in {arguments.pins}")
                continue
            side, layers = order[name]
            edges = pin_edges(lef, pin["shapes"])
            if not pin["shapes"]:
                fail(f"pin {name} has no shape")
            elif edges != {side}:
                found = " and ".join(sorted(edges)) + (" edge" if len(edges) == 1 else " edges")
                fail(f"pin {name} is on the {found if edges else 'inside of the die'}, not {side}")
            for layer in sorted({shape[0] for shape in pin["shapes"]} - set(layers)):
                fail(f"pin {name} is on {layer}, not {' or '.join(layers)} of the {side} edge")
        for name in sorted(set(order) - set(lef["pins"])):
            fail(f"pin {name} of {arguments.pins} is not in {arguments.lef}")

    # VERDICT
    if failures:
        print(f"HANDOFF FAIL: {len(failures)} problem{'s' if len(failures) > 1 else ''}")
        return 1
    bits = sum(1 if indices is None else len(indices) for _, indices in netlist.values())
    print(f"HANDOFF PASS: {len(netlist)} ports ({bits} bits) agree in the LEF, {len(views)} Liberty views and "
          f"the netlist, and every pin is on its edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
