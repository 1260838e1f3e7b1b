#!/usr/bin/env python3
import re
import sys


def drop_ports(text, ports):
    for port in ports:
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        if not match:
            raise SystemExit("drop_port: no module header")
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            raise SystemExit(f"drop_port: no port {port}")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            raise SystemExit(f"drop_port: {port} is not declared as an output")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        first = wire.search(text)
        if first:
            text = text[:first.end()] + wire.sub("", text[first.end():])
    return text


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("usage: drop_port.py NETLIST OUT PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(drop_ports(text, sys.argv[3:]))
