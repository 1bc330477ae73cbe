#!/usr/bin/env python3
# ============================================================================
# drop_output.py : turn output ports of a flat netlist into wires
# ============================================================================
"""Copy a flat gate netlist with the named output ports made internal wires.

The equivalence check compares the functional outputs only, so the scan
outputs are taken off the reference and off this copy of the netlist.
"""

import argparse
import re
import sys


def drop_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise ValueError(f"module {top} not found")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"ports not in the header of {top}: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
        duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        first = duplicate.search(text)
        if first is not None:
            text = text[:first.end()] + duplicate.sub("", text[first.end():])
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()
    try:
        text = drop_outputs(text, arguments.top, arguments.port)
    except ValueError as error:
        sys.exit(f"drop_output.py: {arguments.source}: {error}")
    with open(arguments.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
