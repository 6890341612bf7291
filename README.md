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

![Routed layout of release 1.3](runs/routed_0020.png)

The block is specified in `doc/plan.rst` (Pendant-XC Implementation Plan) and
`doc/interface.rst` (Pendant-XC Interface Specification). `doc/design_review.rst`
holds the review findings and the runs that cover them, `doc/bus_plan.rst`
(Pendant-XC Bus Plan) the station buses as routed, and `doc/integration.rst`
(Pendant-XC Integration Notes) what the chip top needs to place the block.

## Status

Release 1.3 is commit 40f63bb, tagged `v1.3`. It is a new layout of
sources that mend the `COMMIT` lateness check at a relock (commit 648c89b,
Design Review case 33): a `COMMIT` with `AT` naming the next multiframe,
checked in the cycle of a relock word at slot 56 to 63 of period 255, now
fails with `PAST` (Pendant-XC Interface Specification, section 4.3), where
release 1.2 accepted it and swapped one multiframe late. The bench run
`commit_window` fails on the RTL before the mend and passes after it. The
clock-tree stage now moves a register that lies farther than 30 um from
its leaf buffer to the nearest leaf buffer of the same tree (commit
3115b86): run 0019, the first layout of the mend, failed sign-off on one
such register's clock-pin slew (71.8 ps at TT, limit 60 ps). Run 0020
built the layout with `make final THREADS=12` (2 h 3 min), wrote the views
with `make views`, and after their commit signed it off with `make signoff
THREADS=12 SIGNOFF_FLAGS=--record` in the same build folder. It ended with
exit status 0 in 47 minutes: the sign-off command gave SIGNOFF PASS (29
passed) in both modes at SS, TT and FF, with the worst register clock-pin
slew at 32.2 ps at TT, and every own check passed with its failing case.
The release bars, `signoff run signoff/pendant_xc.toml --release`, run on
the release commit and that build, ended in SIGNOFF PASS (30 passed). A
`make signoff` of the release commit from a clean checkout was not run.
The commits after 40f63bb add the run record, this status, the release
note and the run names in the documents, and change no source, constraint,
flow script, view or configuration. Releases 1.0 (tag `v1.0`, run 0013),
1.1 (tag `v1.1`, run 0016) and 1.2 (tag `v1.2`, run 0018) stand as the
release note (`doc/release_notes.rst`) gives them. The figures below are
those of release 1.3, from the runs named beside them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +138.6 ps in `func`, extracted, the same with the test pins free | run 0020 |
| Hold at SS and FF | >= 0 | +18.6 ps at SS, +5.5 ps at FF | run 0020 |
| Port budgets | 450 ps in, 500 ps out, 4 ns register port | met; port registers within 15.2 ps of the mean clock arrival (own limit 30 ps) | run 0020 |
| Clock-pin slew | at most 60 ps | 32.2 ps at TT, 0 of 6,545 pins over | run 0020 |
| Throughput | 1,024 Gb/s | 1,024 Gb/s | run 0020, bench `workload` |
| Frame latency | 64 + at most 11 cycles, equal on all lanes | 69 cycles on each of the 16 lanes, spread 0, on the RTL and on the final netlist | run 0020, bench `workload`, `make latency-final` |
| Middle memories | 16 (up to 17) | 16 | run 0001 |
| Cells | about 48,000 | 48,057 synthesized, 52,770 routed | run 0020 |
| SLVT share | at most 25% of cells | 13 cells (0.0%) | run 0020 |
| Utilization at floorplan | 46% | 46.0% (49.5% routed) | run 0020 |
| Die area | at most 32,100 um2 | 32,097 um2 (251.856 x 127.44 um) | run 0020 |
| Aspect ratio | about 2:1 | 2.01 (247.5 x 123.1 um core) | run 0020 |
| Pins | lanes west and east in order, the rest south | as specified, the 2,171 pins of releases 1.0 to 1.2 unchanged | run 0020 |
| Layers | signals on M1 to M7, every third M7 track free | signals on M2 to M7, no shape on a reserved track, abstract included | run 0020 |
| Static IR drop | at most 2.5% per rail | 1.59% VDD, 1.41% VSS, with 179.1 mW on the workload | run 0020 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 16 of 20; 17 of 17 hand mutants of the strobe and relock logic | run 0020 |
| RTL coverage | 90% lines and branches | 99.0%, 98.4% | run 0020 |
| Scan chains | 16 (15 core, 1 management), none across a domain | 16 of 16 shift correctly in the final netlist | run 0020 |
| Control outputs after reset | never unknown | none unknown in four-state simulation, `ERROR` included | run 0020 |
| Equivalence and gate simulation | pass | equiv, rtl and gatesim pass on the final netlist | run 0020 |
| DRC and LVS | clean | clean on eight draws of 68 windows (the sign-off draw and seeds 2 to 8), which reached 196 of the die's 338 windows; metal traced to the cells' pins | run 0020 |

Memory paths and power rest on the memories' typical-only views and are
estimates. Open items and known weaknesses stand in `signoff/pending`.
Release 1.2 listed there, as a fault of the sign-off timing, that in
`shift` the command's timer passed no rising edge through the kit's
clock gate and left the 1,318 flip-flops behind the 19 gates untimed. The
sign-off command of run 0020 times them (6,545 clock sinks in `shift`, as
in `func`) and reports that nothing fails under that row, so the row is
gone.

The release bars, `signoff run signoff/pendant_xc.toml --release`, were
run whole on the build of run 0020 from the project's root at the release
commit and ended in SIGNOFF PASS (30 passed, with `lock`, `rebuilt`,
`goals` and `record` among them, in 26 minutes on 6 threads beside DRC
draws). The command reported these checks as not applicable,
with these reasons:

| Check | Reason given by the sign-off command |
|---|---|
| `frozen` | the configuration freezes nothing |
| `antenna` | the kit has no antenna rules |
| `levels` | no macro is a hardened block with a gds and no netlist |
| `faults` | no [[fault]] is listed for this run |

### Closed and open

Closed in release 1.3: the `COMMIT` lateness check at a relock word at
slot 56 to 63 of period 255, with its bench trials that fail on the RTL
before the mend and three hand mutants of the relock logic; the clock
tree's far registers, which failed run 0019; and the new layout with its
sign-off in both modes at SS, TT and FF and every own check. The `shift`
timing of the flip-flops behind the clock gates, open in release 1.2 as
a fault of the sign-off timing, is now made by the sign-off command.
Releases 1.0 to 1.2 closed the rest of the specification, as the release
note gives. Open are DRC over the windows of the die that no draw has
reached on this layout, the items in `signoff/pending`, the open items
of the Integration Notes (section 8) and of the release note (section
1.5), among them an `ID` that reads the same in releases 1.1 to 1.3.
A clean-checkout `make signoff` of the release commit was not run.

## RTL freeze

The RTL was frozen for release 1.0 at commit f4b9aa3. The first whole
sign-off run on a routed layout (run 0009) failed only on hold, slew and
port buffers, all of them in the layout, and called for no RTL change.
From the freeze on, CI runs the sign-off coverage check as well. A later
RTL change needs a reason from a report, a review finding or a failing
test, given in its commit and its run record. Release 1.2 changed the RTL
twice: the release 1.1 patches were merged into `rtl/` (commit 787b1ac),
and the swap decision was mended (commit fd2dcb6, Design Review case 32,
run 0018). Release 1.3 changed it once: the `COMMIT` lateness flag at a
relock was mended (commit 648c89b, Design Review case 33, runs 0019 and
0020).

## Test

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's tests, the four-state reset simulation, the
flow through global placement and scan stitching with its own checks
(unconstrained endpoints, unmatched constraints, macro legality, supply
connections, floorplan and scan targets), the scan shift simulation, the
sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage`, and the sign-off
command's early check on the placed database. Each own check also runs
once on a bad input and must fail there. The four-state compile also runs
on a source with a syntax error and must fail and leave no binary behind
(`make four-state-compile-bad`). On a clean clone of commit 77ff4f2,
`.ci/run` took 12 minutes on 8 threads.

`make place` rebuilds synthesis, floorplan, power grid, scan and placement
from a clean checkout into `build/flow/`. `make final` continues through
the clock tree, global and detailed route, two rounds of routed repair
(`eco`, then `eco2` on the first round's extracted wires), fill and GDS. A
repair round whose detailed route finds no access to a pin (DRT-1231)
lists the pin, and make runs the round again with that pin's net routed
anew. `make handoff` writes the hand-off views into `build/handoff/`: GDS,
LEF abstract, Liberty at SS, TT and FF in each mode (`pendant_xc_ss.lib`
in `func`, `pendant_xc_shift_ss.lib` in `shift`, and so on), netlist, SPEF
and one stand-alone SDC for each mode (`pendant_xc_func.sdc`,
`pendant_xc_shift.sdc`).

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
In run 0018 the layout of release 1.2 took 1 h 49 min on 12 threads and
the views, own checks and sign-off command 43 minutes more (the second
`make signoff`, with the views already built). In run 0020 the layout of
release 1.3 took 2 h 3 min on 12 threads, with both routed repair rounds
at about 24 minutes, and `make signoff` 47 minutes more after `make
views`.
A failing own check must stand in `signoff/pending`.

## Release 1.1 ECO

Release 1.1 (tag `v1.1`, commit c4ca98f) was made as an ECO on the
release 1.0 layout: its RTL and testbench changes were patches under
`eco/`, applied to a copy of the 1.0 sources and patched into the 1.0
final database, with the sign-off configuration
`signoff/pendant_xc_eco.toml` and its `[frozen]` table. Release 1.2 is a
new layout of sources that already hold those changes, so the ECO is no
longer part of the build or of CI. Its patches, its scripts
(`scripts/eco/`, `flow/eco_netlist.tcl`, `flow/eco_route.tcl`,
`flow/eco_picture.tcl`), its configuration and its views (`eco/views/`)
stay in the tree as the record of release 1.1. They run at commit 9e61284,
the last commit whose Makefile holds the ECO targets (`make eco-signoff`,
`make eco-hand-mutants` and the stages that they need), since the patches
apply to the release 1.0 sources only.

## Tools

The project needs these installed tools: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7
platform files are used where OpenROAD-flow-scripts installs them
(`$FLOW_HOME/platforms/asap7`).
