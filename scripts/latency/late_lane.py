#!/usr/bin/env python3
# ==========================================================================
# late_lane.py  Netlist copy with one egress lane a cycle late
# ==========================================================================

import argparse
import pathlib
import re
import sys

WIDTH = 64
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
EGR = re.compile(r"\\out_data\[(\d+)\]\$_DFF_P_ $")

parser = argparse.ArgumentParser()
parser.add_argument("--lane", type=int, required=True)
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = pathlib.Path(args.netlist).read_text()
lane_bits = range(WIDTH * args.lane, WIDTH * (args.lane + 1))

# Each EGR register of the lane gets a register of its own master in
# front of its D pin. An inverter follows, because the scan flops have QN
# outputs only.
edits = []
added = []
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    bit = EGR.match(name)
    if not bit or int(bit.group(1)) not in lane_bits:
        continue
    pins = dict(PIN.findall(body))
    if "D" not in pins or "CLK" not in pins:
        sys.exit(f"late_lane: {name.strip()} has no D or CLK pin")
    index = int(bit.group(1))
    late = f"late_{index}"
    new_body = body.replace(f".D({pins['D']})", f".D({late})")
    edits.append((match.start(3), match.end(3), new_body))
    added.append(f" wire {late}_n;\n wire {late};\n"
                 f" {master} {late}_reg (.CLK({pins['CLK']}),\n    .QN({late}_n),\n"
                 f"    .D({pins['D']}),\n    .SE(1'b0),\n    .SI(1'b0));\n"
                 f" INVx1_ASAP7_75t_R {late}_inv (.A({late}_n),\n    .Y({late}));\n")
if len(edits) != WIDTH:
    sys.exit(f"late_lane: {len(edits)} EGR registers found for lane {args.lane}, {WIDTH} expected")

for start, end, body in reversed(edits):
    text = text[:start] + body + text[end:]
end = text.rindex("endmodule")
text = text[:end] + "".join(added) + text[end:]
pathlib.Path(args.out).write_text(text)
print(f"late_lane: {len(edits)} EGR registers of lane {args.lane} behind one more register")
