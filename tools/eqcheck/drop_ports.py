"""Copy a netlist with output ports of its top turned into inner wires."""

import re
import sys


def main():
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]
    text = open(source).read()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"drop_ports: {source} lacks one of {' '.join(ports)}")
    head = f"module {top}({', '.join(kept)});"
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s[^;]*?\b" + re.escape(port) + r"\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {source}")
    open(target, "w").write(text[:header.start()] + head + body)
    print(f"drop_ports: {target} without {' '.join(ports)}")


main()
