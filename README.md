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

![Routed layout of release 1.1](runs/routed_0014.png)

The block is specified in `doc/plan.rst` (Pendant-XC Implementation Plan) and
`doc/interface.rst` (Pendant-XC Interface Specification). `doc/design_review.rst`
holds the review findings and the runs that cover them, `doc/bus_plan.rst`
(Pendant-XC Bus Plan) the station buses as routed, and `doc/integration.rst`
(Pendant-XC Integration Notes) what the chip top needs to place the block.

## Status

Release 1.1 is commit c4ca98f, tagged `v1.1`. It is an ECO on release 1.0
(commit ce1dde9, tag `v1.0`, run 0013), which stays its base: it adds the
strobe flags `FS_MISSING` and `MFS_MISSING` and the revision field of `ID`
(section "ECO for release 1.1"). Run 0016 built it from a clean checkout
with one `make signoff THREADS=12`, which rebuilt the 1.0 layout, signed it
off, built the ECO layout on its final database and signed that off, and
ended with exit status 0 after 3 h 56 min. Both configurations ended in
SIGNOFF PASS in both modes at SS, TT and FF, and every own check passed on
both layouts. Both layouts equal those of run 0015 byte for byte (final
DEF, netlist and report), the 1.0 views equal those committed from run
0013, and the ECO views those committed from run 0014. The release bars of the ECO
configuration passed on that build with `frozen` judged. The commits after
c4ca98f add the run records, this status, the release note
(`doc/release_notes.rst`), the run names in the Integration Notes and the
hand-mutant targets (run 0017), which `make signoff` does not run. The
figures below are those of release 1.1, from the runs named beside them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +112.0 ps, both modes, extracted | run 0016 |
| Hold at SS and FF | >= 0 | +23.3 ps at SS, +3.1 ps at FF | run 0016 |
| Port budgets | 450 ps in, 500 ps out, 4 ns register port | met; port registers within 10.4 ps of the mean clock arrival (own limit 30 ps) | run 0016 |
| Throughput | 1,024 Gb/s | 1,024 Gb/s | run 0016, bench `workload` |
| Frame latency | 64 + at most 11 cycles, equal on all lanes | 69 cycles on each of the 16 lanes, spread 0, on the RTL and on the final netlist | run 0016, bench `workload`, `make eco-latency` |
| Middle memories | 16 (up to 17) | 16 | run 0001 |
| Cells | about 48,000 | 47,797 synthesized, 52,964 routed | run 0016 |
| SLVT share | at most 25% of cells | 12 cells (0.0%) | run 0016 |
| Utilization at floorplan | 46% | 46.0% (49.5% routed) | run 0016 |
| Die area | at most 32,100 um2 | 32,097 um2 (251.856 x 127.44 um) | run 0016 |
| Aspect ratio | about 2:1 | 2.01 (247.5 x 123.1 um core) | run 0016 |
| Pins | lanes west and east in order, the rest south | as specified, the 2,171 pins of release 1.0 unchanged | run 0016 |
| Layers | signals on M1 to M7, every third M7 track free | signals on M2 to M7, no shape on a reserved track, abstract included | run 0016 |
| Static IR drop | at most 2.5% per rail | 1.59% VDD, 1.41% VSS, with 179.2 mW on the workload | run 0016 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 16 of 20; 14 of 14 hand mutants of the added logic | run 0016, run 0017 |
| RTL coverage | 90% lines and branches | 99.0%, 98.4% | run 0016 |
| Scan chains | 16 (15 core, 1 management), none across a domain | 16 of 16 shift correctly in the final netlist | run 0016 |
| Control outputs after reset | never unknown | none unknown in four-state simulation, `ERROR` included | run 0016 |
| Equivalence and gate simulation | pass | equiv, rtl and gatesim pass on the final netlist against the patched RTL | run 0016 |
| ECO size | frozen start, own targets | 89 cells added, 17 removed, 0 moved, 275 nets rerouted; ports, pins, outline, placement and clock tree frozen | run 0016 |
| DRC and LVS | clean | clean on the sign-off draw of 68 windows; the draws of run 0014 reached all 12 windows that hold an added cell; metal traced to the cells' pins | run 0016, run 0014 |

Memory paths and power rest on the memories' typical-only views and are
estimates. Open items and known weaknesses stand in `signoff/pending`.

The release bars of release 1.1, `signoff run signoff/pendant_xc_eco.toml
--release`, were run whole on the build of run 0016 from the project's
root and ended in SIGNOFF PASS (31 passed, with `lock`, `rebuilt`,
`frozen`, `goals` and `record` among them, in 12 minutes on 12 threads).
Those of release 1.0 (`signoff/pendant_xc.toml`) passed on run 0013's
layout (30 passed), with `frozen` not applicable there since that
configuration freezes nothing. Both reported these checks as not
applicable, with these reasons:

| Check | Reason given by the sign-off command |
|---|---|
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
and a clean-checkout `make signoff` of the release commit. Release 1.1
closes the strobe flags and the revision field as an ECO on that layout:
the patch and its tests, the ECO stages, the ECO configuration with its
frozen table and targets, the own checks on the ECO layout, the views of
release 1.1 and a clean-checkout `make signoff` of its commit with exit
status 0. Open are DRC over the windows of the die that no draw has
reached, the items in `signoff/pending`, the open items of the
Integration Notes (section 8), and those that the release note adds for
release 1.1: hold of +3.1 ps at FF on the added register's clear path,
mutants of the added logic only by hand (14, all caught), and a clear
meeting a strobe event tried only at the bench's own write timing.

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
of endpoint that they serve. At release 1.0 (tag `v1.0`), from a clean
checkout, it took 3 h 18 min on 12 threads (run 0013), most of it in detailed
routing and the routed repair, and its largest process reached 30.4 GB.
From release 1.1 on it also builds and signs off the ECO (section "ECO for
release 1.1").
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
route beside the 1.0 sign-off ran out of memory in run 0015. From a clean
checkout it took 3 h 56 min on 12 threads (run 0016), and its largest
process reached 31.1 GB.

`make eco-hand-mutants` compiles the patched bench once with 14
hand-written mutants of the added logic, each chosen by a plusarg, and
runs every bench run against each (`scripts/eco/hand_mutants.py`, with a
behavioural clock gate for this simulation only); every mutant must be
caught. Its failing case, `make eco-hand-mutants-bad`, adds a mutant that
changes nothing, which survives and must fail the script. Neither runs
in `make signoff` or CI; they take about 20 minutes each on 3 threads
(run 0017). The committed
ECO views carry the banner of the view scripts, which names `make handoff`
because the same scripts write the 1.0 views.

## Tools

The project needs these installed tools: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7
platform files are used where OpenROAD-flow-scripts installs them
(`$FLOW_HOME/platforms/asap7`).
