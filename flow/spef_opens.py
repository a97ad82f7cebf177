#!/usr/bin/env python3
"""List the nets of a SPEF whose resistor network does not join all their pins.

Usage: spef_opens.py [--check] FILE.spef
Prints one line 'open NET' for each such net and a count line, and exits 1 when the
file has no D_NET at all, or with --check when any net is open. A net that routing left open extracts as separate pieces, so
its pins fall into more than one connected part of its resistor network.
"""
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main(path, check):
    names = {}
    nets = 0
    opens = []
    section = None
    net = None
    pins = []
    parent = {}
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
                continue
            if key == "*D_NET":
                section = "net"
                net = words[1]
                pins = []
                parent = {}
                nets += 1
                continue
            if key == "*CONN":
                section = "conn"
                continue
            if key in ("*CAP", "*INDUC"):
                section = "cap"
                continue
            if key == "*RES":
                section = "res"
                continue
            if key == "*END":
                if net is not None and len(pins) > 1:
                    roots = {find(parent, pin) for pin in pins}
                    if len(roots) > 1:
                        opens.append(names.get(net, net))
                net = None
                section = None
                continue
            if section == "conn" and key in ("*I", "*P"):
                pins.append(words[1])
            elif section == "res" and len(words) >= 4:
                a = find(parent, words[1])
                b = find(parent, words[2])
                if a != b:
                    parent[a] = b
    if nets == 0:
        print(f"spef_opens: no D_NET in {path}")
        return 1
    for name in opens:
        print(f"open {name}")
    print(f"spef_opens: {len(opens)} of {nets} nets open")
    if check:
        print("spef_opens: " + ("FAIL" if opens else "PASS"))
        return 1 if opens else 0
    return 0


if __name__ == "__main__":
    args = sys.argv[1:]
    check = "--check" in args
    files = [arg for arg in args if arg != "--check"]
    if len(files) != 1:
        print("usage: spef_opens.py [--check] FILE.spef")
        sys.exit(2)
    sys.exit(main(files[0], check))
