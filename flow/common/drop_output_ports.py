#!/usr/bin/env python3
# ============================================================================
# drop_output_ports.py : removes output ports from a flat netlist
# ============================================================================
"""Copy a flat gate netlist without the named output ports.

The port's net stays as an internal wire, so the logic that drives it is
kept and the rest of the netlist is unchanged.
"""

import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header_end = text.index(";") + 1
    header, body = text[:header_end], text[header_end:]
    for port in args.ports:
        name = re.escape(port)
        header, count = re.subn(rf"(\(\s*|,\s*){name}(\s*(?=[,)]))", lambda m: m.group(1), header, count=1)
        if not count:
            raise SystemExit(f"{port} is not a port of {args.netlist}")
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{name}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.MULTILINE)
        if not count:
            raise SystemExit(f"{port} has no output declaration in {args.netlist}")
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*\)", ")", header)
    args.output.write_text(header + body)


if __name__ == "__main__":
    main()
