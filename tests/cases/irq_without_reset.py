#!/usr/bin/env python3
"""Copies a lomami_rrp netlist with the irq register's D input tied to its own output.

The register then keeps its power-up value, as a register without reset would, so the four-state
simulation must report irq as unknown.
"""

import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as stream:
        text = stream.read()

    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(CONNECTION.findall(match.group(4)))
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (match, pins)

    # Back from the port through buffers and inverters to the register.
    net = "irq"
    for _ in range(8):
        if net not in drivers:
            sys.exit(f"irq_without_reset: no driver for net {net}")
        match, pins = drivers[net]
        if match.group(2).startswith("SDFH"):
            break
        if not re.match(r"(BUF|INV|HB)", match.group(2)):
            sys.exit(f"irq_without_reset: irq is driven through {match.group(2)}, not a register")
        net = pins["A"]
    else:
        sys.exit("irq_without_reset: no register within eight cells of irq")

    block = match.group(0)
    changed, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", f".D({pins['QN']})", block, count=1)
    if count != 1:
        sys.exit(f"irq_without_reset: register {match.group(3)} has no D connection")
    with open(target, "w") as stream:
        stream.write(text[:match.start()] + changed + text[match.end():])
    print(f"irq_without_reset: {match.group(3)} D tied to its own output {pins['QN']}, written to {target}")


if __name__ == "__main__":
    main()
