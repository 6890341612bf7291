#!/usr/bin/env python3
# ==========================================================================
# cones.py  Changed register cones between two synthesized netlists
# ==========================================================================

import argparse
import gzip
import hashlib
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
GENERATED = re.compile(r"^_\d+_$")
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


# ==========================================================================
# Cell functions
# ==========================================================================

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return functions


def compile_function(text):
    # Liberty uses !, * and + only in this kit.
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"MASK", "ZERO"})
    code = compile(expression, text, "eval")

    def evaluate(pins):
        scope = {name: pins[name] for name in names}
        scope["MASK"] = MASK
        scope["ZERO"] = 0
        return eval(code, {}, scope) & MASK

    return evaluate


# ==========================================================================
# Netlists
# ==========================================================================

class Netlist:
    def __init__(self, path, functions):
        with open(path) as handle:
            module = json.load(handle)["modules"]["pendant_xc"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.functions = functions
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin, index)
        self.identity = self.sequential_identities()
        self.values = {}

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["type"]))

    # Registers keep their names through synthesis. Clock gates and a few
    # flops get generated names, which shift between runs, so a clock gate
    # is known by the registers it clocks and a generated flop by its rank.
    def sequential_identities(self):
        identity = {}
        gated = {}
        for name, cell in self.cells.items():
            if not self.is_sequential(name) or GENERATED.match(name):
                continue
            clock = cell["connections"].get("CLK", [None])[0]
            source = self.driver.get(clock)
            if source and source[0] == "cell" and self.cells[source[1]]["type"].startswith("ICG"):
                gated.setdefault(source[1], []).append(name)
        ranked = {}
        for name in sorted(self.cells, key=lambda item: int(item.strip("_")) if GENERATED.match(item) else -1):
            cell = self.cells[name]
            if not self.is_sequential(name):
                continue
            if not GENERATED.match(name):
                identity[name] = name
            elif cell["type"].startswith("ICG") and name in gated:
                members = "|".join(sorted(gated[name]))
                identity[name] = "gate:" + hashlib.sha1(members.encode()).hexdigest()[:16]
            else:
                rank = ranked.setdefault(cell["type"], 0)
                ranked[cell["type"]] = rank + 1
                identity[name] = f"generated:{cell['type']}:{rank}"
        return identity

    def leaf(self, bit):
        if isinstance(bit, str):
            return ("const", int(bit == "1"))
        source = self.driver.get(bit)
        if source is None:
            return ("undriven", bit)
        if source[0] == "port":
            return ("port", source[1], source[2])
        if self.is_sequential(source[1]):
            return ("register", self.identity[source[1]], source[2], source[3])
        return None

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            _, name, pin, _ = self.driver[current]
            cell = self.cells[name]
            inputs = {p: bits[0] for p, bits in cell["connections"].items()
                      if cell["port_directions"][p] == "input"}
            missing = [b for b in inputs.values() if b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((cell["type"], pin))
            if function is None:
                raise SystemExit(f"cones: no function for {cell['type']}/{pin}")
            self.values[current] = function({p: self.values[b] for p, b in inputs.items()})
            stack.pop()
        return self.values[bit]

    def endpoints(self):
        points = {}
        for name, cell in self.cells.items():
            if not self.is_sequential(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for index, bit in enumerate(bits):
                        points[(self.identity[name], pin, index)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("port", name, index)] = bit
        return points

    def cone(self, bit, cells):
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None:
                continue
            seen.add(current)
            name = self.driver[current][1]
            cells.add(name)
            cell = self.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.append(bits[0])


def leaf_value(leaf):
    if leaf[0] == "const":
        return MASK if leaf[1] else 0
    seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERNS)


# ==========================================================================
# Patch
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.lib)
    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
    old_names = {identity: name for name, identity in old.identity.items()}

    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for key, bit in sorted(new_points.items(), key=lambda item: repr(item[0])):
        if key not in old_points or new.value(bit) != old.value(old_points[key]):
            changed.append(key)
    removed = sorted({key[0] for key in old_points if key[0] != "port"} -
                     {key[0] for key in new_points if key[0] != "port"})

    added = sorted({key[0] for key in changed if key[0] != "port" and key[0] not in old_names})
    for identity in added:
        if identity.startswith(("gate:", "generated:")):
            raise SystemExit(f"cones: new sequential cell without a name ({identity})")

    # Cells of the new netlist behind every changed endpoint, down to
    # registers, ports and constants
    cone_cells = set()
    for key in changed:
        cone_cells_of_key = set()
        new.cone(new_points[key], cone_cells_of_key)
        cone_cells |= cone_cells_of_key

    def reference(bit):
        leaf = new.leaf(bit)
        if leaf is None:
            return {"net": f"eco_net_{bit}"}
        if leaf[0] == "const":
            return {"const": leaf[1]}
        if leaf[0] == "port":
            return {"port": leaf[1], "bit": leaf[2]}
        if leaf[0] == "undriven":
            raise SystemExit(f"cones: undriven bit {bit} in a changed cone")
        identity = leaf[1]
        name = old_names.get(identity, identity)
        return {"register": name, "pin": leaf[2], "bit": leaf[3], "added": identity not in old_names}

    cells = []
    for name in sorted(cone_cells):
        cell = new.cells[name]
        pins = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                pins[pin] = reference(bits[0])
            else:
                pins[pin] = {"net": f"eco_net_{bits[0]}"}
        cells.append({"name": "eco_" + name.strip("_\\$").replace("$", "_"), "master": cell["type"], "pins": pins})

    registers = []
    new_names = {identity: name for name, identity in new.identity.items()}
    for identity in added:
        cell = new.cells[new_names[identity]]
        pins = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                pins[pin] = reference(bits[0])
        registers.append({"name": identity, "master": cell["type"], "pins": pins})

    endpoints = []
    for key in changed:
        if key[0] == "port":
            endpoints.append({"port": key[1], "bit": key[2], "source": reference(new_points[key])})
        elif key[0] in old_names:
            endpoints.append({"register": old_names[key[0]], "pin": key[1], "bit": key[2],
                              "source": reference(new_points[key])})

    patch = {"registers_added": registers, "registers_removed": removed,
             "endpoints": endpoints, "cells": cells}
    with open(args.patch, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")

    with open(args.report, "w") as handle:
        handle.write(f"{'endpoints compared':<28} {len(new_points):>8}\n")
        handle.write(f"{'random patterns':<28} {PATTERNS:>8}\n")
        handle.write(f"{'endpoints changed':<28} {len(changed):>8}\n")
        handle.write(f"{'registers added':<28} {len(added):>8}\n")
        handle.write(f"{'registers removed':<28} {len(removed):>8}\n")
        handle.write(f"{'cells copied':<28} {len(cells):>8}\n\n")
        for key in changed:
            state = "added" if key[0] != "port" and key[0] not in old_names else "changed"
            handle.write(f"{state:<8} {key[0]}/{key[1]}[{key[2]}]\n")
        for name in removed:
            handle.write(f"removed  {name}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
