#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the registers whose next state differs between two netlists."""

import argparse
import re
import sys
import threading

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module "):text.index("endmodule")]
    header, body = body.split(";", 1)
    ports = {}
    for kind, bus, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = map(int, re.findall(r"\d+", bus))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "inout", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                connections[pin] = net
        instances[name] = (master, connections)
    return ports, instances


class Netlist:
    def __init__(self, path):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_cell(master) and pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (master, pins) in self.instances.items():
            if not self.is_cell(master):
                for pin, net in pins.items():
                    if net not in self.driver and self.ports.get(net) != "input":
                        self.driver.setdefault(net, (name, pin))
        self.memo = {}
        self.named = set()

    @staticmethod
    def is_cell(master):
        return bool(CELL.search(master))

    def is_register(self, name):
        master = self.instances[name][0]
        return self.is_cell(master) and bool(SEQUENTIAL.match(master))

    def is_logic(self, name):
        master = self.instances[name][0]
        return self.is_cell(master) and not SEQUENTIAL.match(master)

    def registers(self):
        return sorted(name for name in self.instances if self.is_register(name))

    def boundary(self, net):
        if self.ports.get(net) == "input":
            return ("port", net, "")
        if net not in self.driver:
            return ("undriven", net, "")
        name, pin = self.driver[net]
        if name in self.named:
            return ("cell", name, pin)
        if self.is_logic(name):
            return None
        kind = "register" if self.is_register(name) else "macro"
        return (kind, name, pin)

    def cone(self, nets):
        cells, edges, stack = set(), {}, list(nets)
        while stack:
            net = stack.pop()
            edge = self.boundary(net)
            if edge is not None:
                edges[net] = edge
                continue
            name = self.driver[net][0]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(n for p, n in self.instances[name][1].items() if p not in OUTPUT_PINS)
        return cells, edges


def tcl(value, depth=1):
    # names hold brackets and dollar signs but no braces, so every word goes in braces
    indent = " " * depth
    if isinstance(value, dict):
        return "\n".join(f"{indent}{{{key}}} {{\n{tcl(item, depth + 1)}\n{indent}}}" if isinstance(item, (dict, list))
                         else f"{indent}{{{key}}} {{{item}}}" for key, item in value.items())
    if isinstance(value, list):
        return "\n".join(f"{indent}{{\n{tcl(item, depth + 1)}\n{indent}}}" for item in value)
    return f"{indent}{{{value}}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the registers whose inputs change")
    parser.add_argument("--out", required=True, help="patch to write, as a Tcl script that sets the dict patch")
    parser.add_argument("--prefix", default="eco_", help="start of the new cells' and nets' names")
    arguments = parser.parse_args()

    old, new = Netlist(arguments.old), Netlist(arguments.new)
    old_registers, new_registers = set(old.registers()), set(new.registers())
    if old_registers != new_registers:
        added = sorted(new_registers - old_registers)[:10]
        removed = sorted(old_registers - new_registers)[:10]
        sys.exit(f"FAIL: the registers differ (added {added}, removed {removed}); a layout patch keeps them")

    changed = [name for name in sorted(new_registers) if any(re.fullmatch(p, name) for p in arguments.registers)]
    if not changed:
        sys.exit(f"FAIL: no register matches {arguments.registers}")

    # Synthesis maps the whole design anew, so the gates of unchanged logic differ too and only the named registers
    # are patched. Named cells (wrappers kept by the synthesis script) stand in the layout under the same name, so a
    # cone ends at them.
    for net in list(new.driver):
        name, pin = new.driver[net]
        if new.is_logic(name) and not re.fullmatch(r"_\d+_", name) and name in old.instances:
            new.driver[net] = (name, pin)
            new.named.add(name)

    cells, edges = new.cone([new.instances[name][1]["D"] for name in changed])
    net_names = {}
    for net in sorted({n for c in cells for n in new.instances[c][1].values()} - set(edges)):
        net_names[net] = f"{arguments.prefix}net_{len(net_names)}"
    patch = {
        "changed": [{"register": name, "pin": "D", "net": net_names.get(new.instances[name][1]["D"],
                                                                       new.instances[name][1]["D"])}
                    for name in changed],
        "cells": [],
        "boundary": {net: {"kind": kind, "name": name, "pin": pin} for net, (kind, name, pin) in sorted(edges.items())},
    }
    for index, name in enumerate(sorted(cells, key=lambda c: int(c.strip("_")))):
        master, pins = new.instances[name]
        patch["cells"].append({"name": f"{arguments.prefix}{index}", "master": master, "from": name,
                               "pins": {p: net_names.get(n, n) for p, n in sorted(pins.items())}})
    undriven = [net for net, edge in patch["boundary"].items() if edge["kind"] == "undriven"]
    if undriven:
        sys.exit(f"FAIL: the cones read undriven nets {undriven[:10]}")
    with open(arguments.out, "w") as out:
        out.write(f"# generated by flow/functional_eco.py from {arguments.new} and {arguments.old}\n")
        out.write(f"set patch {{\n{tcl(patch)}\n}}\n")
    print(f"{len(changed)} registers changed, {len(cells)} cells in their cones, {len(edges)} nets at the cones' edge")
    for edge in sorted(set(edges.values())):
        print("  edge " + " ".join(edge))


def run():
    # the cones are walked by recursion, which wants a deep stack
    outcome = {}

    def target():
        try:
            main()
            outcome["code"] = 0
        except SystemExit as stop:
            outcome["code"] = stop.code

    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    thread = threading.Thread(target=target)
    thread.start()
    thread.join()
    sys.exit(outcome.get("code", 1))


if __name__ == "__main__":
    run()
