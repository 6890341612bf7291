# Pendant-XC

Pendant-XC is one 64-bit slice of a 16-lane OTN space-time-space
cross-connect, built as the hardened block `pendant_xc` in ASAP7 at 1.0 GHz.
Each of 16 ingress lanes delivers a 64-bit word every cycle in a 64-slot
calendar. An input crossbar, 16 middle time-switch memories
(`fakeregfile_128x64`, two 64-word pages each) and an output crossbar switch
every word to any egress lane and slot under a connection map held in two
`fakeram7_64x256` pages. A rearrangement engine edits the standby page, and
the pages swap at a multiframe boundary with no word lost or duplicated. A
request/acknowledge register port on a 100 MHz management clock controls it.

![Placed layout](runs/placed_0004.png)

The block is specified in `doc/plan.rst` (Pendant-XC Implementation Plan) and
`doc/interface.rst` (Pendant-XC Interface Specification). `doc/design_review.rst`
holds the review findings and the runs that cover them.

## Status

The design is not signed off. It has been taken through clock tree, global
route and a detailed route that ended with no violations (run 0007); no
final views, GDS or whole sign-off run exist yet. The figures below
come from the runs named beside them, on the commit that each run record
gives.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +172 ps placed with ideal clocks (run 0004), +128 ps after clock tree and global route (run 0007) | runs 0004, 0007 |
| Hold at SS and FF | >= 0 | +7.5 ps and +5.0 ps after global route, flow's own analysis | run 0007 |
| Throughput | 1,024 Gb/s | 1,024 Gb/s | bench `workload` |
| Frame latency | 64 + at most 11 cycles, equal on all lanes | 69 cycles, spread 0 | bench `workload` |
| Middle memories | 16 (up to 17) | 16 | run 0001 |
| Cells | about 48,000 | 47,949 synthesized, 50,574 placed | runs 0001, 0004 |
| SLVT share | at most 25% of cells | 0% placed | run 0004 |
| Utilization at floorplan | 46% | 46.0% (48.3% placed) | run 0004 |
| Aspect ratio | about 2:1 | 2.01 (247.5 x 123.1 um core) | run 0004 |
| Static IR drop | at most 2.5% per rail | estimate 1.71% VDD, 1.47% VSS (flow estimate, not sign-off) | run 0004 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | run 0005 |
| RTL coverage | 90% lines and branches | 99.0%, 98.4% | run 0005 |
| Scan chains | 16 (15 core, 1 management), none across a domain | 16 of 16 shift correctly | run 0006 |
| Control outputs after reset | never unknown | none unknown in four-state simulation | `make four-state` |
| Equivalence and gate simulation | pass | equiv, rtl and gatesim pass on the placed netlist | run 0008 |

### Closed and open

As of commit 32d20db these are closed: the specification and review table,
the reference model, the full-size RTL at 16 middles, the testbench with its
ten runs, the constraints of both modes, the flow through placement with scan
stitching, and the checks that CI runs. The clock tree and global route have
run with no overflow and positive setup and hold at both corners, and
detailed routing ended with no violations (run 0007), but routed timing,
the final views, GDS and a whole sign-off run are open. Open items stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit f4b9aa3, the last commit that changed `rtl/` or
`macros/`. The first whole sign-off run on a routed layout (run 0009) failed
only on hold, slew and port buffers, all of them in the layout, and called
for no RTL change. From the freeze on, CI runs the sign-off coverage check
as well. A later RTL change needs a reason from a report, a review finding
or a failing test, given in its commit and its run record.

## Test

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's tests, the four-state reset simulation, the
flow through global placement and scan stitching with its own checks
(unconstrained endpoints, unmatched constraints, macro legality, supply
connections, floorplan and scan targets), the scan shift simulation, the
sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage`, and the sign-off
command's early check on the placed database. Each own check also runs once
on a bad input and must fail there. It takes about 20 minutes on 8 threads.

`make place` rebuilds synthesis, floorplan, power grid, scan and placement
from a clean checkout into `build/flow/`.

## Tools

The project needs these installed tools: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7
platform files are used where OpenROAD-flow-scripts installs them
(`$FLOW_HOME/platforms/asap7`).
