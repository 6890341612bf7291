#!/usr/bin/env python3
# ==========================================================================
# vt_wrappers.py  LVT and SLVT cells mapped onto RVT models
# ==========================================================================

import argparse
import pathlib
import re
import sys

# The PDK ships behavioral models for the RVT flavour only. The LVT and SLVT
# cells have the same function, so each one the netlist uses becomes a thin
# module around its RVT twin, and the netlist itself is left as written.
FLAVOUR = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b")
HEADER = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
PORTLESS = re.compile(r"^module\s+(\w+)\s*;", re.M)


def model_ports(model_dir):
    ports = {}
    for path in sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*.v")):
        for name, port_list, body in HEADER.findall(path.read_text()):
            order = [port.strip() for port in port_list.split(",") if port.strip()]
            direction = {}
            for kind, names in DECLARATION.findall(body):
                for port in names.split(","):
                    direction[port.strip()] = kind
            if set(order) != set(direction):
                sys.exit(f"vt_wrappers: cannot read the ports of {name} in {path.name}")
            ports[name] = [(port, direction[port]) for port in order]
    # Tap, fill and decap cells have no ports and are modelled in empty.v.
    for name in PORTLESS.findall((pathlib.Path(model_dir) / "empty.v").read_text()):
        ports[name] = []
    return ports


parser = argparse.ArgumentParser()
parser.add_argument("--models", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

ports = model_ports(args.models)
if not ports:
    sys.exit(f"vt_wrappers: no cell models under {args.models}")

used = sorted(set(FLAVOUR.findall(pathlib.Path(args.netlist).read_text())))
lines = ["`timescale 1ns/10ps", ""]
for base, flavour in used:
    model = f"{base}_ASAP7_75t_R"
    if model not in ports:
        sys.exit(f"vt_wrappers: {base}_ASAP7_75t_{flavour} has no model {model}")
    names = [port for port, _ in ports[model]]
    lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(names)});")
    for port, kind in ports[model]:
        lines.append(f"  {kind} {port};")
    lines.append(f"  {model} rvt_model ({', '.join(names)});")
    lines.append("endmodule")
    lines.append("")

pathlib.Path(args.out).write_text("\n".join(lines))
print(f"vt_wrappers: {len(used)} cells mapped onto RVT models")
