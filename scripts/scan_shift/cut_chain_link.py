#!/usr/bin/env python3
# ==========================================================================
# cut_chain_link.py  Netlist copy with one scan flop bypassed
# ==========================================================================

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def verilog_name(report_name):
    name = report_name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chain report of the flow")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

last = None
for line in pathlib.Path(args.chains).read_text().splitlines()[1:]:
    fields = line.split()
    if len(fields) == 5 and fields[0] == str(args.chain):
        last = verilog_name(fields[4])
if last is None:
    sys.exit(f"cut_chain_link: chain {args.chain} is not in {args.chains}")

text = pathlib.Path(args.netlist).read_text()
instances = {}
driver = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    pins = dict(PIN.findall(body))
    instances[name] = (master, pins, match)
    for pin in ("QN", "Y"):
        if pin in pins:
            driver[pins[pin].strip()] = name

# Flop ahead of the last, through any hold buffers
if last not in instances:
    sys.exit(f"cut_chain_link: no instance {last.strip()} in {args.netlist}")
_, pins, match = instances[last]
net = pins["SI"]
previous = driver.get(net.strip())
while previous is not None and instances[previous][0].startswith(("BUF", "HB")):
    previous = driver.get(instances[previous][1]["A"].strip())
if previous is None or not instances[previous][0].startswith("SDFH"):
    sys.exit(f"cut_chain_link: SI of {last.strip()} is not driven from a scan flop")

# The last flop takes the shift input of the one ahead, which drops out
bypass = instances[previous][1]["SI"]
start, end = match.span()
statement = text[start:end].replace(f".SI({net})", f".SI({bypass})")
pathlib.Path(args.out).write_text(text[:start] + statement + text[end:])
print(f"cut_chain_link: chain {args.chain} bypasses {previous.strip()}, "
      f"SI of {last.strip()} moved from {net.strip()} to {bypass.strip()}")
