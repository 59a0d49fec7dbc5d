#!/usr/bin/env python3
"""Counts, layer by layer, the signal nets whose routed wiring differs between two DEF files."""
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^- (\S+)")
ELEMENT = re.compile(r"^(?:\+ ROUTED|NEW) (M\d+)\b(.*)$")
VIA = re.compile(r"\b(VIA\d\d\S*|M\d+_M\d+\S*)\s*$")


def read_nets(path):
    nets = {}
    inside = False
    name = None
    elements = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.strip()
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line == "END NETS":
                break
            match = STATEMENT.match(line)
            if match:
                name = match.group(1)
                elements = nets.setdefault(name, set())
                continue
            if line.startswith(("+ FIXED", "+ COVER", "+ SHIELD", "+ NOSHIELD")):
                raise SystemExit(f"{path}:{number}: wiring of a kind not compared: {line}")
            if line.startswith(("+ ROUTED", "NEW")):
                element = ELEMENT.match(line.rstrip(" ;"))
                if element is None or name is None:
                    raise SystemExit(f"{path}:{number}: unread wiring: {line}")
                elements.add((element.group(1), " ".join(element.group(2).split())))
    if not inside or not nets:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def layers_of(element):
    layer, rest = element
    found = {layer}
    via = VIA.search(rest)
    if via:
        found.add("via " + via.group(1))
    return found


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: wire_diff.py BASE.def REVISION.def [NET_LIST ...]")
    base = read_nets(sys.argv[1])
    revision = read_nets(sys.argv[2])
    touched = set()
    for path in sys.argv[3:]:
        touched.update(line.strip() for line in open(path) if line.strip() and not line.startswith("#"))
    missing = touched - set(revision)
    if missing:
        raise SystemExit(f"listed nets not in the revision: {sorted(missing)[:5]}")

    by_layer = defaultdict(lambda: [set(), set()])
    changed = [set(), set()]
    for name in set(base) | set(revision):
        before = base.get(name, set())
        after = revision.get(name, set())
        if before == after:
            continue
        kind = 0 if name in touched else 1
        changed[kind].add(name)
        for element in before ^ after:
            for layer in layers_of(element):
                by_layer[layer][kind].add(name)

    print(f"nets: {len(base)} in the base, {len(revision)} in the revision, {len(touched)} listed as touched")
    print(f"nets whose wiring differs: {len(changed[0]) + len(changed[1])} ({len(changed[0])} touched, {len(changed[1])} others)")
    for layer in sorted(by_layer, key=lambda text: (text.startswith("via"), text)):
        own, others = by_layer[layer]
        print(f"{layer}: {len(own) + len(others)} nets ({len(own)} touched, {len(others)} others)")


main()
