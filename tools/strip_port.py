#!/usr/bin/env python3
# ---------------------------------------------------------------------
# strip_port.py    Netlist copy with one top output made internal
# ---------------------------------------------------------------------

import re
import sys


def strip(text, top, port):
    header = re.compile(r"(\bmodule\s+\\?" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"strip_port: no module {top}")

    names = [name.strip() for name in found.group(2).split(",")]
    if port not in names:
        sys.exit(f"strip_port: module {top} has no port {port}")
    names.remove(port)
    text = text[:found.start(2)] + ", ".join(names) + text[found.end(2):]

    # The declaration becomes a wire, so the cells that drive it stay
    # connected and nothing outside reads it.
    body_start = found.start()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + port + ";", body)
    if count != 1:
        sys.exit(f"strip_port: {count} declarations of output {port} in {top}")
    return text[:body_start] + body + text[body_end:]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: strip_port.py TOP PORT NETLIST OUTPUT")
    top, port, source, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(strip(text, top, port))


main()
