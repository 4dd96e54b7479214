#!/usr/bin/env python3
import re
import sys

PORT = "scan_out"


def main():
    source, target = sys.argv[1:3]
    with open(source) as netlist:
        text = netlist.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header[1].split(",")]
    if PORT not in ports:
        sys.exit(f"{source}: no port {PORT}")
    kept = ", ".join(port for port in ports if port != PORT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{PORT}\s*;", rf"\1wire\2 {PORT};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {PORT}")
    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
