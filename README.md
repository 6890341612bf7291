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

![Routed layout](runs/routed_0012.png)

The block is specified in `doc/plan.rst` (Pendant-XC Implementation Plan) and
`doc/interface.rst` (Pendant-XC Interface Specification). `doc/design_review.rst`
holds the review findings and the runs that cover them, `doc/bus_plan.rst`
(Pendant-XC Bus Plan) the station buses as routed, and `doc/integration.rst`
(Pendant-XC Integration Notes) what the chip top needs to place the block.

## Status

Release 1.0 is commit ce1dde9, tagged `v1.0`. Run 0013 built it from a
clean checkout with one `make signoff THREADS=12`, which ended in SIGNOFF
PASS in both modes at SS, TT and FF, with every own check passed, after
3 h 18 min. Its layout is that of run 0012, in which hold repair was fixed at
its causes: the memories are clocked ahead of the registers, the input
ports have delay cells as their port buffers, and the scan chains take
each clock gate's flops as one run. The routed, repaired and final DEF,
the final netlist and the final report of run 0013 equal run 0012's byte
for byte, and the committed views equal the ones that it built. The
commits after ce1dde9 change documents only: the run record, this status,
the release note (`doc/release_notes.rst`) and the run names in the Bus
Plan and the Integration Notes. The figures below come from the runs named
beside them.

Release 1.1, with the strobe flags and the revision field, is in progress
as an ECO on the release 1.0 layout (section "ECO for release 1.1"). Run
0014 patched the 1.0 final database with 89 cells, removed 17 and moved
none, and its sign-off configuration `signoff/pendant_xc_eco.toml` ended
in SIGNOFF PASS with `frozen` and the ECO's own targets met: setup
+112.0 ps at SS, hold +3.1 ps at FF, 179.2 mW. Run 0015, a clean-checkout
`make signoff` of commit a772c0d, rebuilt the 1.0 layout and the ECO
layout with the views of runs 0013 and 0014 byte for byte and their
recorded figures, and both configurations and every own check passed on
them; the release bars of the ECO configuration passed on that build too. Its command still ended with exit
status 2: the ECO's first detailed route, started beside the 1.0 sign-off,
ran out of memory, and make built it again afterwards. Commit d48f110
runs the two one after the other. Until a clean-checkout `make signoff`
of that commit ends with status 0, release 1.1 is not released and the
table below is that of release 1.0.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +112.6 ps, both modes, extracted | run 0013 |
| Hold at SS and FF | >= 0 | +23.3 ps at SS, +4.1 ps at FF | run 0013 |
| Port budgets | 450 ps in, 500 ps out, 4 ns register port | met; port registers within 10.5 ps of the mean clock arrival (own limit 30 ps) | run 0013 |
| Throughput | 1,024 Gb/s | 1,024 Gb/s | run 0013, bench `workload` |
| Frame latency | 64 + at most 11 cycles, equal on all lanes | 69 cycles on each of the 16 lanes, spread 0, on the RTL and on the final netlist | run 0013, bench `workload`, `make latency-final` |
| Middle memories | 16 (up to 17) | 16 | run 0001 |
| Cells | about 48,000 | 47,931 synthesized, 52,892 routed | run 0013 |
| SLVT share | at most 25% of cells | 12 cells (0.0%) | run 0013 |
| Utilization at floorplan | 46% | 46.0% (49.5% routed) | run 0013 |
| Die area | at most 32,100 um2 | 32,097 um2 (251.856 x 127.44 um) | run 0013 |
| Aspect ratio | about 2:1 | 2.01 (247.5 x 123.1 um core) | run 0013 |
| Pins | lanes west and east in order, the rest south | as specified | run 0013 |
| Layers | signals on M1 to M7, every third M7 track free | signals on M2 to M7, no shape on a reserved track, abstract included | run 0013 |
| Static IR drop | at most 2.5% per rail | 1.59% VDD, 1.41% VSS, with 179.1 mW on the workload | run 0013 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | run 0013 |
| RTL coverage | 90% lines and branches | 99.0%, 98.4% | run 0013 |
| Scan chains | 16 (15 core, 1 management), none across a domain | 16 of 16 shift correctly in the final netlist | run 0013 |
| Control outputs after reset | never unknown | none unknown in four-state simulation | run 0013 |
| Equivalence and gate simulation | pass | equiv, rtl and gatesim pass on the final netlist | run 0013 |
| DRC and LVS | clean | clean on each of 24 draws of 68 windows, 243 of the die's 338 windows in all; metal traced to the cells' pins | run 0013 and its DRC draws |

Memory paths and power rest on the memories' typical-only views and are
estimates. Open items and known weaknesses stand in `signoff/pending`.

The release bars, `signoff run signoff/pendant_xc.toml --release`, were
run whole on the layout of run 0013 from the release commit and ended in
SIGNOFF PASS (30 passed, the record check among them, in
17 minutes on 12 threads). They reported four
checks as not applicable, with these reasons:

| Check | Reason given by the sign-off command |
|---|---|
| `frozen` | the configuration freezes nothing |
| `antenna` | the kit has no antenna rules |
| `levels` | no macro is a hardened block with a gds and no netlist |
| `faults` | no [[fault]] is listed for this run |

### Closed and open

In release 1.0 these are closed: the specification and review table, the
reference model, the full-size RTL at 16 middles, the testbench with its
ten runs and its per-lane latency, the constraints of both modes, the flow
from synthesis to GDS with scan stitching, clock tree, routing and two
rounds of routed repair, hold repair at its causes, the hand-off views with
their stand-alone SDCs, the bus plan with its station count and the
latency on the final netlist, the checks that CI and `make signoff` run,
and a clean-checkout `make signoff` of the release commit. Open are DRC
over the windows of the die that no draw of this layout has reached, the
items in `signoff/pending`, and the open items of the Integration Notes
(section 8), which the release note repeats.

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
command's early check on the placed database. It also applies the ECO's
patches and runs the ECO configuration's `lock`, `design`, `bench`,
`mutants` and `coverage` and the four-state simulation on the patched
sources. Each own check also runs once on a bad input and must fail there.
It takes about 18 minutes on 8 threads.

`make place` rebuilds synthesis, floorplan, power grid, scan and placement
from a clean checkout into `build/flow/`. `make final` continues through
the clock tree, global and detailed route, two rounds of routed repair
(`eco`, then `eco2` on the first round's extracted wires), fill and GDS. A
repair round whose detailed route finds no access to a pin (DRT-1231)
lists the pin, and make runs the round again with that pin's net routed
anew. `make handoff` writes the hand-off views into `build/handoff/`: GDS,
LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and one stand-alone
SDC for each mode (`pendant_xc_func.sdc`, `pendant_xc_shift.sdc`).

The text views (abstract, Liberty and both SDCs) are also committed under
`views/`, each with a banner that names `make handoff`. After a new layout,
`make views` rebuilds the hand-off views and copies them there, and the
sign-off check `rebuilt` holds the committed copies equal to the built
ones. GDS, netlist and SPEF are never committed.

`make handoff-sdc-check` reads each hand-off SDC with the hand-off
netlist, SPEF and Liberty, and no database of the layout (OpenROAD links
the netlist against the kit's LEF). The slack of the whole block, of each
port family and of each port at SS, TT and FF must match the final layout
under the working SDC within 0.5 ps, and in `func` also the final
report's. On the final layout of run 0013 both modes match to the reported
0.1 ps, in `func` with +112.6 ps setup at SS and +4.1 ps hold at FF. Its
failing case, `make handoff-sdc-check-bad`, removes the hold budget of
`in_data` and must fail on that family and those ports alone.

`make signoff` builds all of that and runs the sign-off command whole
(`signoff run signoff/pendant_xc.toml`) beside the project's own checks of
the targets that the command does not measure: the floorplan, pin, layer
and M7 reservation check on the routed wires and the abstract
(`check-final`), the SLVT share (`check-vt`), clock arrival at the port
registers (`check-clocks`), the four-state reset simulation, the scan shift
simulation of the final netlist, the bus plan with its station count, the
hand-off SDC comparison (`handoff-sdc-check`) and the frame latency of
every lane on the final netlist (`latency-final`), each with its failing
case. `make hold-classes` counts the hold cells of a layout by the class
of endpoint that they serve. From a clean
checkout it took 3 h 18 min on 12 threads (run 0013), most of it in detailed
routing and the routed repair, and its largest process reached 30.4 GB.
A failing own check must stand in `signoff/pending`.

## ECO for release 1.1

Release 1.1 adds the strobe flags `FS_MISSING` and `MFS_MISSING` (`ERROR`
bits 9 and 10) and the revision field of `ID` (Pendant-XC Interface
Specification, sections 2.3 and 3.2). It is made as an ECO on the
release 1.0 layout, so the 1.0 RTL, scripts and stages stay as they are
and `make final` still rebuilds the 1.0 database. The RTL change and the
testbench change are patches under `eco/`, which `make eco-source`
applies to a copy of the sources in `build/eco/src/`, with a design
description `build/eco/design.json` that names the copy.

The ECO stages run into `build/eco/flow/`, each skipped while the content
of its inputs is unchanged:

| Target | Stage |
|---|---|
| `make eco-synth` | the patched RTL through the 1.0 synthesis script |
| `make eco-patch` | both netlists simulated endpoint by endpoint on 8,192 random patterns, and the cones of the new netlist behind every endpoint that differs (`scripts/eco/cones.py`) |
| `make eco-netlist` | the cones copied into the 1.0 final database, the gates that drive nothing removed, the added registers made scan flip-flops, stitched into the chain beside the nearest register of their clock and joined to its clock net, the new cells placed with every start cell locked, and the touched nets globally routed (`flow/eco_netlist.tcl`) |
| `make eco-route` | detailed route of the touched nets, fill and extraction (`flow/eco_route.tcl`) |
| `make eco-final` | the two routed repair rounds and the final stage of 1.0 on the ECO layout |
| `make eco-handoff`, `make eco-views` | the hand-off views into `build/eco/handoff/`, and the text views copied to `eco/views/` |

`make eco-signoff` runs `signoff run signoff/pendant_xc_eco.toml`, which
includes the same locked limits, reads the patched design and bench and
the ECO layout, and freezes the ports, pins, pin order, outline,
placement and clock tree of the 1.0 final database (`[frozen]`). Beside it
run the own checks of 1.0 on the ECO layout and the patched sources, each
with its failing case (`eco-check-final`, `eco-check-vt`, `eco-check-clocks`,
`eco-bus-plan`, `eco-four-state`, `eco-scan-shift`, `eco-handoff-sdc-check`,
`eco-latency`). `make eco-hold-classes` counts the ECO layout's hold
cells by class. `make signoff` signs off release 1.0, then builds the ECO
layout and signs it off. The two do not overlap, since the ECO's detailed
route beside the 1.0 sign-off ran out of memory in run 0015, which took
3 h 51 min on 12 threads with the ECO layout built twice; the target in
its present form has not been timed from a clean checkout. The committed
ECO views carry the banner of the view scripts, which names `make handoff`
because the same scripts write the 1.0 views.

## Tools

The project needs these installed tools: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7
platform files are used where OpenROAD-flow-scripts installs them
(`$FLOW_HOME/platforms/asap7`).
