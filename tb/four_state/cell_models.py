#!/usr/bin/env python3
"""Writes four-state Verilog models of the standard cells that a netlist uses, from Liberty."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+\S")
ZERO = "1'b0"
BRACE = re.compile(r"[{}]")
CELL = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()|&])")


def used_cells(netlist):
    cells = set()
    with open(netlist) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match:
                cells.add(match.group(1))
    return cells


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def group_body(text, start):
    """Returns the text between the brace that follows start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for brace in BRACE.finditer(text, open_at):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[open_at + 1:brace.start()]
    raise ValueError("unbalanced braces")


def top_level(body):
    """Splits a group body into its own attributes and its subgroups, without nesting."""
    attributes = {}
    groups = []
    index = 0
    pattern = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s*(\(([^)]*)\))?\s*([:{;])")
    while True:
        match = pattern.search(body, index)
        if not match:
            break
        name, arguments, mark = match.group(1), match.group(3), match.group(4)
        if mark == "{":
            inner = group_body(body, match.end() - 1)
            groups.append((name, (arguments or "").strip(), inner))
            index = match.end() - 1 + len(inner) + 2
        elif mark == ":":
            end = body.index(";", match.end())
            attributes[name] = body[match.end():end].strip().strip('"')
            index = end + 1
        else:
            index = match.end()
    return attributes, groups


def expression(text, cell):
    """Liberty Boolean function to a Verilog expression with four-state operators."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f"cell_models: {cell}: cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    operand_end = re.compile(r"[A-Za-z0-9_)]")
    operand_start = re.compile(r"[A-Za-z0-9_(!]")
    out = []
    for index, token in enumerate(tokens):
        if index and operand_end.fullmatch(tokens[index - 1][-1]) and operand_start.fullmatch(token[0]):
            sys.exit(f"cell_models: {cell}: implicit AND in '{text}' is not handled")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return " ".join(out)


def flop(cell, arguments, attributes):
    names = [name.strip() for name in arguments.split(",")]
    true_state, false_state = names[0], names[1]
    clock = attributes["clocked_on"]
    if clock.startswith("!"):
        sys.exit(f"cell_models: {cell}: falling-edge flops are not handled")
    lines = [
        f"  reg {true_state};",
        f"  wire {false_state} = ~{true_state};",
        f"  wire next_state = {expression(attributes['next_state'], cell)};",
    ]
    clear = attributes.get("clear")
    preset = attributes.get("preset")
    events = [f"posedge {clock}"]
    # A clock edge to or from X keeps the state only where the next state equals it.
    clocked = f"({clock} === 1'b1) ? next_state : (({true_state} === next_state) ? {true_state} : 1'bx)"
    if clear or preset:
        lines.append(f"  wire clear = {expression(clear, cell) if clear else ZERO};")
        lines.append(f"  wire preset = {expression(preset, cell) if preset else ZERO};")
        both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": true_state, "T": f"~{true_state}"}[
            attributes.get("clear_preset_var1", "X")]
        events += ["posedge clear", "posedge preset"]
        lines += [
            "  wire [1:0] controls = {clear, preset};",
            "  reg asynchronous;",
            "  always @* begin",
            "    case (controls)",
            "      2'b10: asynchronous = 1'b0;",
            "      2'b01: asynchronous = 1'b1;",
            f"      2'b11: asynchronous = {both};",
            f"      2'bx0, 2'bz0: asynchronous = ({true_state} === 1'b0) ? 1'b0 : 1'bx;",
            f"      2'b0x, 2'b0z: asynchronous = ({true_state} === 1'b1) ? 1'b1 : 1'bx;",
            "      default: asynchronous = 1'bx;",
            "    endcase",
            "  end",
            f"  always @({' or '.join(events)})",
            "    if (controls !== 2'b00)",
            f"      {true_state} <= asynchronous;",
            "    else",
            f"      {true_state} <= {clocked};",
        ]
    else:
        lines.append(f"  always @({events[0]}) {true_state} <= {clocked};")
    return lines


def clock_gate(cell, kind, pins):
    def pin_with(flag):
        found = [name for name, attributes in pins.items() if attributes.get(flag) == "true"]
        return found[0] if found else None

    clock = pin_with("clock_gate_clock_pin")
    enable = pin_with("clock_gate_enable_pin")
    test = pin_with("clock_gate_test_pin")
    output = pin_with("clock_gate_out_pin")
    if kind not in ("latch_posedge", "latch_posedge_precontrol") or not (clock and enable and output):
        sys.exit(f"cell_models: {cell}: clock gate of kind {kind} is not handled")
    enable_term = f"{enable} | {test}" if test else enable
    # The latch is open while the clock is low, and goes to X on an unknown clock unless it agrees.
    return [
        "  reg latched;",
        f"  always @* if ({clock} === 1'b0) latched = {enable_term};",
        f"    else if ({clock} !== 1'b1 && latched !== ({enable_term})) latched = 1'bx;",
        f"  assign {output} = {clock} & latched;",
    ]


def model(cell, body):
    attributes, groups = top_level(body)
    pins = {}
    order = []
    states = []
    for kind, arguments, inner in groups:
        if kind == "pin":
            pin_attributes, _ = top_level(inner)
            pins[arguments] = pin_attributes
            if pin_attributes.get("direction") in ("input", "output", "inout"):
                order.append(arguments)
        elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
            states.append((kind, arguments, top_level(inner)[0]))
    lines = [f"module {cell} ({', '.join(order)});"]
    for name in order:
        lines.append(f"  {pins[name]['direction']} {name};")
    if "clock_gating_integrated_cell" in attributes:
        lines += clock_gate(cell, attributes["clock_gating_integrated_cell"], pins)
    else:
        for kind, arguments, state in states:
            if kind != "ff":
                sys.exit(f"cell_models: {cell}: {kind} groups are not handled")
            lines += flop(cell, arguments, state)
        for name in order:
            if pins[name]["direction"] == "output":
                if "function" not in pins[name]:
                    sys.exit(f"cell_models: {cell}: output {name} has no function")
                lines.append(f"  assign {name} = {expression(pins[name]['function'], cell)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    wanted = used_cells(options.netlist)
    if not wanted:
        sys.exit(f"cell_models: no standard cells found in {options.netlist}")

    models = {}
    for path in options.liberty:
        text = read_liberty(path)
        for match in CELL.finditer(text):
            cell = match.group(1)
            if cell in wanted and cell not in models:
                models[cell] = model(cell, group_body(text, match.end()))

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {', '.join(missing)}")

    with open(options.output, "w") as stream:
        stream.write(f"// Generated by tb/four_state/cell_models.py from {len(options.liberty)} Liberty files\n")
        stream.write(f"// for the {len(models)} cells used in {options.netlist}.\n")
        stream.write("`timescale 1ps/1ps\n")
        for cell in sorted(models):
            stream.write(models[cell] + "\n\n")
    print(f"cell_models: {len(models)} cells written to {options.output}")


if __name__ == "__main__":
    main()
