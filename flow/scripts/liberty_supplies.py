#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    parser.add_argument("model")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.model) as file:
        text = file.read()

    # VOLTAGES
    voltage = re.search(r"\n(\s*)nom_voltage\s*:\s*([\d.]+)\s*;\n", text)
    if not voltage:
        sys.exit(f"{arguments.model} has no nom_voltage")
    indent, volts = voltage.groups()
    maps = f"{indent}voltage_map ({arguments.power}, {volts});\n{indent}voltage_map ({arguments.ground}, 0.0);\n"
    text = text[:voltage.end()] + maps + text[voltage.end():]

    # SUPPLY PINS
    for name, kind in ((arguments.power, "primary_power"), (arguments.ground, "primary_ground")):
        pattern = rf'\n(\s*)pin\("{name}"\) \{{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n\s*\}}\n'
        found = re.search(pattern, text)
        if not found:
            sys.exit(f"{arguments.model} has no plain pin {name}")
        pad = found.group(1)
        group = f'\n{pad}pg_pin("{name}") {{\n{pad}  voltage_name : {name};\n{pad}  pg_type : {kind};\n{pad}}}\n'
        text = text[:found.start()] + group + text[found.end():]

    with open(arguments.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
