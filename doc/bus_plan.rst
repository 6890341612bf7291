.. ============================================================================
.. bus_plan.rst : station buses of pendant_xc in the routed layout
.. ============================================================================

==============================
Pendant-XC Bus Plan
==============================

Pendant-XC moves 16 lanes of 64-bit words through an input crossbar, 16
middle memories and an output crossbar in every 1 ns cycle, steered by a
256-bit connection word that is read from one of two connection macros in
every cycle. This plan gives every bus wider than 64 bits between two
stations its endpoints, pipeline edges, layers and repeaters. The figures of
sections 3 to 5 and 7 are from run 0012, which traced its final routed
layout (``build/flow/final.odb``) with ``scripts/bus_plan.py``. Run 0013
built the same layout from a clean checkout as release 1.0, and its trace
and its lane latencies equal those of run 0012 line for line. The figures
of section 6 are from run 0010. Releases 1.2 and 1.3 are new layouts,
traced by ``make signoff`` in runs 0018 and 0020 with the same 21 buses
and the four station paths at d = 5, and 69 cycles of latency on every
lane of the final netlist. Their distances and lengths were not copied
into this plan, which keeps those of release 1.0.

1. Buses
========

The buses are listed in the table below. Widths count the launch and capture
pins that the trace must find. A connection-word field bus is launched from
both pages of the word station, of which only the field's own bits reach its
capture (2 x 64, 2 x 96 and 2 x 80 of the 512).

================  ===========  ==========================  ==========================
Bus               Width        Launch                      Capture
================  ===========  ==========================  ==========================
``pin_ing``       1024         ``in_data`` pins            ING registers
``ing_xi``        1024, 16:1   ING registers               XI registers
``xi_ts``         1024         XI registers                memory ``wdata_in``
``ts_rd``         1024         memory ``rdata_out``        RD registers
``rd_egr``        1024, 16:1   RD registers                EGR registers
``egr_pin``       1024         EGR registers               ``out_data`` pins
``cm_station``    512          macro ``rd_out``            word station
``cm_in_sel``     512 to 64    word station                ``in_sel`` station
``cm_rd_addr``    512 to 96    word station                first ``rd_addr`` station
``cm_out_sel``    512 to 80    word station                first ``out_sel`` station
``in_sel_xi``     64 to 1024   ``in_sel`` station          XI registers
``rd_addr_2``     96           first ``rd_addr`` station   second ``rd_addr`` station
``rd_addr_ts``    96           second ``rd_addr`` station  memory ``raddr_in[5:0]``
``out_sel_2``     80           first ``out_sel`` station   second ``out_sel`` station
``out_sel_3``     80           second ``out_sel`` station  third ``out_sel`` station
``out_sel_4``     80           third ``out_sel`` station   ``xo_select`` station
``out_sel_egr``   80 to 1024   ``xo_select`` station       EGR registers
``engine_read``   512 to 256   word station                engine word register
``engine_write``  256          engine word register        shared write word
``cm_copy``       512 to 256   word station                shared write word
``cm_write``      256 to 512   shared write word           macro ``wd_in``, both
================  ===========  ==========================  ==========================

Synthesis names each station register after the net that it drives, so the
XI registers carry the memory's write data name and the second ``rd_addr``
station its read address name. The names that the trace matches are listed
in the table below.

==========================  ======================================================
Station                     Instance name
==========================  ======================================================
ING                         ``ing_data[i]$_DFF_P_``
XI                          ``g_middle[m].u_middle.write_data[i]$_DFF_P_``
RD                          ``g_middle[m].u_middle.read_data[i]$_DFF_P_``
EGR                         ``out_data[i]$_DFF_P_``
Word station                ``u_connection_hub.station[i]$_DFFE_PP_``
``in_sel`` station          ``u_connection_hub.xi_select[i]$_DFF_P_``
``rd_addr`` stations        ``u_connection_hub.read_field[i]$_DFF_P_``,
                            ``g_middle[m].u_middle.read_address[i]$_DFF_P_``
``out_sel`` stations        ``u_connection_hub.out_field[k][i]$_DFF_P_``,
                            ``u_connection_hub.xo_select[i]$_DFF_P_``
Engine word register        ``mem_write_data[i]$_DFFE_PP_``
Shared write word           ``u_connection_hub.u_cm_a.write_data[i]$_SDFFE_PN0P_``
==========================  ======================================================

2. Pipeline Stations
====================

2.1 Data path
-------------

A word of slot t is at the ingress pins in cycle c, and each edge is named
as in the Pendant-XC Implementation Plan, section 2.1. The edges that launch
and capture each data bus are listed in the table below.

================  ==========  ==========  =====================================
Bus               Launch      Capture     Path
================  ==========  ==========  =====================================
``pin_ing``       pins, c     c+1         port buffer to ING
``ing_xi``        c+1         c+2         16:1 AND-OR selector
``xi_ts``         c+2         c+3         TS write at the memory pins
``ts_rd``         c+67        c+68        TS read to the read register
``rd_egr``        c+68        c+69        16:1 AND-OR selector with zero
``egr_pin``       c+69        pins        output buffer
================  ==========  ==========  =====================================

2.2 Connection word
-------------------

The word of slot t is addressed five slots ahead of the counter, so that its
``in_sel`` field reaches the ``in_sel`` station one edge before XI. Its address
is registered at the macro pins at edge c-2, the macro reads at c-1 and the
word station loads at c. The read side uses the same word for output slot t
of the frame written one period earlier, so its edges c+3 to c+5 below are
that frame's TS read, RD and EGR edges (c+67 to c+69 in section 2.1). The
edges of the word buses are listed in the table below.

================  ==========  ==========  =====================================
Bus               Launch      Capture     Used by
================  ==========  ==========  =====================================
``cm_station``    c-1         c           all fields
``cm_in_sel``     c           c+1         XI at c+2
``in_sel_xi``     c+1         c+2         XI
``cm_rd_addr``    c           c+1         TS read at c+3
``rd_addr_2``     c+1         c+2         TS read at c+3
``rd_addr_ts``    c+2         c+3         TS read
``cm_out_sel``    c           c+1         EGR at c+5
``out_sel_2``     c+1         c+2         EGR at c+5
``out_sel_3``     c+2         c+3         EGR at c+5
``out_sel_4``     c+3         c+4         EGR at c+5
``out_sel_egr``   c+4         c+5         EGR
================  ==========  ==========  =====================================

Accesses to the standby macro and the copy that follows a swap use
``engine_read``, ``engine_write``, ``cm_copy`` and ``cm_write``. These buses are
not tied to a slot, but each is a single-cycle path at 1 ns like the others.

Every bus of this plan spans one cycle. Up to six further stations may be
added where timing needs them, each adding one cycle of frame latency on
every lane (Pendant-XC Implementation Plan, section 2.2). None has been
added.

3. Endpoints and Distances
==========================

Regions are taken from the macro rows of the layout. The west strip lies
west of the westmost macro (x below 47.1 um) and the east strip east of the
eastmost one (x above 207.9 um). Between them, a cell at y of at least
91.7 um lies in the north row, one at y of at most 35.8 um in the south
row, and the rest in the middle band. A macro pin counts in its macro's row.

Distance is the Manhattan distance from the launching cell or pin to the
capturing cell or pin, over every launch and capture pair that a path joins.
The distances of run 0012 are listed in the table below, with the lengths of
the Pendant-XC Implementation Plan, section 11.

================  ============================  ============================  =====  =====  =====  ========
Bus               Launch region                 Capture region                Min    Mean   Max    Plan
================  ============================  ============================  =====  =====  =====  ========
``pin_ing``       west 1024                     west 1024                     4      8      35     under 20
``ing_xi``        west 1024                     west 453, north 16, band 555  4      96     244    120
``xi_ts``         west 453, north 16, band 555  north 512, south 512          12     78     204    220
``ts_rd``         north 512, south 512          band 512, east 512            4      85     187    local
``rd_egr``        band 512, east 512            east 1024                     2      80     163    290
``egr_pin``       east 1024                     east 1024                     4      16     83     local
``cm_station``    north 256, south 256          band 512                      5      35     78
``cm_in_sel``     band 512                      band 64                       33     56     91     150
``cm_rd_addr``    band 512                      band 96                       16     49     85     150
``cm_out_sel``    band 512                      band 80                       11     44     75     150
``in_sel_xi``     band 64                       west 453, north 16, band 555  0      54     122
``rd_addr_2``     band 96                       band 96                       0      4      16
``rd_addr_ts``    band 96                       north 48, south 48            17     39     68
``out_sel_2``     band 80                       band 80                       2      3      10
``out_sel_3``     band 80                       band 80                       2      3      10
``out_sel_4``     band 80                       band 80                       2      3      7
``out_sel_egr``   band 80                       east 1024                     43     85     112
``engine_read``   band 512                      band 256                      4      28     69
``engine_write``  band 256                      band 256                      1      8      21
``cm_copy``       band 512                      band 256                      2      26     62
``cm_write``      band 256                      north 256, south 256          27     59     102
================  ============================  ============================  =====  =====  =====  ========

Distances are in um. Three buses exceed the plan's length. The farthest ING
register lies 35 um from its pin, against under 20 um in the plan.
``ing_xi`` and ``ts_rd`` are covered in section 6.

4. Layers
=========

4.1 Routed wires
----------------

Each bus is made of segment nets, from the launching pin through every
repeater and logic cell that lies on a path to a capture. A net shared by
several paths is counted once. The routed length and its share per layer
are listed in the table below, with the total capacitance of each net from
the extracted parasitics.

================  ======  =======  ======  ======  ====  ====  ====  ====  ====  ====  ========  =======
Bus               Nets    Total    Mean    Max     M2    M3    M4    M5    M6    M7    Cap mean  Cap max
================  ======  =======  ======  ======  ====  ====  ====  ====  ====  ====  ========  =======
``pin_ing``       2566    9378     3.7     32.4    26    35    39    0     0     0     0.55      4.52
``ing_xi``        13687   167325   12.2    163.3   12    25    24    23    14    3     2.43      34.97
``xi_ts``         3334    94625    28.4    213.6   7     14    18    15    43    1     5.30      38.13
``ts_rd``         1086    103358   95.2    227.9   10    8     19    15    45    3     18.39     47.82
``rd_egr``        13623   139952   10.3    125.6   13    33    21    21    9     2     2.01      26.18
``egr_pin``       3073    17065    5.6     62.8    32    38    27    2     1     0     0.85      11.81
``cm_station``    512     18621    36.4    87.6    6     36    21    27    7     4     7.01      19.40
``cm_in_sel``     335     6799     20.3    60.0    15    30    42    6     6     0     4.07      13.10
``cm_rd_addr``    513     9718     18.9    82.2    19    37    32    9     3     0     3.80      16.40
``cm_out_sel``    401     6793     16.9    67.7    23    39    33    5     1     0     3.30      14.04
``in_sel_xi``     12657   126197   10.0    167.1   20    29    24    11    14    1     2.05      36.18
``rd_addr_2``     193     498      2.6     16.3    38    50    12    0     0     0     0.43      3.30
``rd_addr_ts``    252     4125     16.4    63.7    13    39    18    21    9     0     2.85      13.76
``out_sel_2``     160     285      1.8     8.9     54    41    5     0     0     0     0.26      1.64
``out_sel_3``     160     308      1.9     7.8     48    46    5     0     0     0     0.28      1.37
``out_sel_4``     160     289      1.8     7.2     54    40    6     0     0     0     0.26      1.29
``out_sel_egr``   12727   104892   8.2     172.7   24    28    30    8     10    1     1.64      36.23
``engine_read``   1597    17420    10.9    67.7    20    45    24    9     2     0     2.16      14.22
``engine_write``  1168    6871     5.9     55.7    30    51    16    2     1     0     1.12      10.49
``cm_copy``       2188    18353    8.4     67.7    20    46    24    8     2     0     1.67      14.22
``cm_write``      943     32287    34.2    137.8   8     25    22    35    7     3     6.67      26.41
================  ======  =======  ======  ======  ====  ====  ====  ====  ====  ====  ========  =======

Lengths are in um per bus (total) and per segment net (mean and max), shares
in percent of the bus's routed length, capacitance in fF. No bus has wire
on M1. ``ing_xi`` and ``in_sel_xi`` share the AND-OR cells of the input
crossbar, and ``rd_egr`` and ``out_sel_egr`` those of the output crossbar, so
their nets overlap.

4.2 M7 reservation and the 1 ns period
---------------------------------------

The horizontal layers M2, M4 and M6 carry the east-west runs of the buses,
and the vertical layers M3, M5 and M7 the runs into the macro rows. Every
third M7 track is kept for the other slice (Pendant-XC Implementation Plan,
section 8.4), so 2,624 of the 3,936 M7 tracks remain for the block. The use
of each layer by the bus nets is compared with all routed signal nets in
the table below.

=====================  ========  ====  ====  ====  ====  ====  ====
Nets                   Length    M2    M3    M4    M5    M6    M7
=====================  ========  ====  ====  ====  ====  ====  ====
Bus nets (46,429)      753,175   15    26    23    17    17    2
All signal nets        823,829   16    27    23    16    17    2
=====================  ========  ====  ====  ====  ====  ====  ====

Lengths are in um and shares in percent. The buses hold 91% of the block's
signal wire, so the layer budget is the bus budget. The longest single
segments are the memory read words (``ts_rd``, 96 um on average) and the
write words (``xi_ts``), which the router puts mostly on M6, the widest
horizontal layer open to signals. M7 carries 5% or less of every bus, and
the north-south runs lie mostly on M3 and M5.

At 1 ns every bus must cross its distance in one cycle, because no station
has been added (section 2.2). The final layout of run 0012 met setup at SS
with 112.6 ps of slack in the flow's extracted timing (Run 0012: Hold Repair
at its Causes, section 4), so every bus in this plan closes in one cycle
without a further station.
Repair inserted repeaters rather than stations, as counted in section 5.

5. Repeaters
============

A repeater is any buffer or inverter on a path. It is counted by kind from
its instance name: repair buffers (``place``, ``rebuffer``, ``split``,
``wire``), hold buffers (``hold``), port buffers (``input``, ``output``), and
netlist cells (any other name). Every inverter on these buses is a netlist
cell, which restores the polarity of the scan flip-flops' ``QN`` outputs. The
other 33 netlist repeaters are buffers whose names are not among the
repair names, such as the slew repair's ``load_slew`` (38 in the block).
They lie on ``ing_xi`` (19), ``in_sel_xi`` (6), ``out_sel_egr`` (6) and
``xi_ts`` (2). The counts of run 0012 are listed in the table below. The per-path columns give the fewest and
the most over all launch and capture pairs, the kind columns count distinct
cells on the bus, and Inverter counts the inverters among them.

================  ======  =========  =======  ======  =====  =====  =======  ========  =====
Bus               Fan-in  Repeaters  Cells    Repair  Hold   Port   Netlist  Inverter  Logic
================  ======  =========  =======  ======  =====  =====  =======  ========  =====
``pin_ing``       1       1 to 2     1 to 2   0       518    1024   0        0         0
``ing_xi``        16      0 to 4     3 to 7   1380    0      0      19       0         11264
``xi_ts``         1       1 to 5     1 to 5   1023    261    0      1026     1024      0
``ts_rd``         1       0 to 1     0 to 1   62      0      0      0        0         0
``rd_egr``        16      0 to 3     2 to 6   1335    0      0      0        0         11264
``egr_pin``       1       2 to 3     2 to 3   1       0      1024   1024     1024      0
``cm_station``    1       0          0        0       0      0      0        0         0
``cm_in_sel``     2       0 to 2     2 to 3   15      0      0      64       64        128
``cm_rd_addr``    2       0 to 2     2 to 4   28      5      0      96       96        192
``cm_out_sel``    2       0 to 1     2 to 3   1       0      0      80       80        160
``in_sel_xi``     4       0 to 5     4 to 10  907     0      0      70       64        11616
``rd_addr_2``     1       1 to 2     1 to 2   0       1      0      96       96        0
``rd_addr_ts``    1       1 to 3     1 to 3   33      27     0      96       96        0
``out_sel_2``     1       1          1        0       0      0      80       80        0
``out_sel_3``     1       1          1        0       0      0      80       80        0
``out_sel_4``     1       1          1        0       0      0      80       80        0
``out_sel_egr``   5       0 to 5     3 to 10  880     0      0      128      122       11639
``engine_read``   2       0 to 2     2 to 6   44      1      0      48       48        992
``engine_write``  1       0 to 2     2 to 5   31      18     0      175      175       688
``cm_copy``       2       0 to 2     4 to 8   43      2      0      255      255       1376
``cm_write``      1       1 to 3     1 to 3   308     123    0      256      256       0
================  ======  =========  =======  ======  =====  =====  =======  ========  =====

Fan-in is the number of launch pins per capture pin. Cells counts every
cell on a path, repeaters included, and Logic counts the distinct cells that
are not repeaters. Hold buffers are ``HB4xp67`` delay cells. Most of them
sit between the ingress pins and ING (518) and on the data and address
inputs of the macros (411 on ``xi_ts``, ``rd_addr_ts`` and ``cm_write``),
whose typical-only views need 50 ps of hold. In run 0011 these were 3,783
and 1,715. The port buffers of ``pin_ing`` are delay cells as well (Run
0012: Hold Repair at its Causes, section 2).

6. Stations of Finding R15
==========================

Finding 15 of the Pendant-XC Design Review raised RD to EGR to about 290 um
and XI to TS to about 220 um. The routed layout keeps both within those
lengths, but the placer did not keep the XI and RD registers where the plan
puts them (Pendant-XC Implementation Plan, section 8.2). It left 555 XI
registers in the middle band and 16 in the north row, near their memories,
and placed half of the RD registers in the east strip, near EGR. The length
therefore moved onto the neighbouring stations, as listed in the table
below.

================  ==========  ==========  ==========  =========  ======  ======
Path              Plan um     Max um      Estimate    Repeaters  Repair  Hold
================  ==========  ==========  ==========  =========  ======  ======
ING to XI         120         244         350 ps      0 to 5     1379    0
XI to TS write    220         204         300 ps      1 to 6     1008    1137
TS read to RD     local       187         240 ps      0 to 1     62      0
RD to EGR         290         163         550 ps      0 to 3     1330    0
================  ==========  ==========  ==========  =========  ======  ======

Plan lengths and estimates are those of the Pendant-XC Implementation Plan,
section 11, each against a budget of 970 ps. XI to TS and RD to EGR are
within their corrected lengths. ING to XI runs twice its planned length
through the 16:1 selector, and TS read to RD is no longer local, with one
repair buffer at most between the memory pin and its register. Both
estimates were made for the planned lengths and do not cover these paths.
Their timing is carried by the setup slack of run 0010 at SS (section 4.2),
which the bus plan does not measure per bus. Placed and routed timing per
station at SS remains the check of finding 15.

7. Station Count and Frame Latency
==================================

7.1 Stations per path
---------------------

The frame latency is 64 + d cycles with d = 5 (Pendant-XC Implementation
Plan, section 2.2), and d is the number of register stations that a word
crosses from the ingress pins to the egress pins. The middle memory counts
as one station (TS), because its write edge and its read edge are exactly
one period apart. The trace walks every path of the final database from
``in_data`` to ``out_data`` through the D pin of each flip-flop and through
each middle memory from ``wdata_in`` to ``rdata_out``, and counts the
registers on the way. Only the D pins of flip-flops are followed, so scan
paths and clock gates are left out.

A connection word is in its word station at the edge at which the ingress
word of its slot is at the pins (section 2.2). A field that is used at a
data station must therefore cross as many registers from the ``rd_out``
pins of the connection macros as the data path crosses up to and including
that station, and the data stations after the use make up the rest of d.
A field path stops at data stations, so that ``in_sel`` is not counted
again on its way through XI to EGR. The counts of the final layout of run
0012 are listed in the table below.

=========  ======  =======  ============================================  =====  =====  =====
Path       Launch  Capture  Stations                                      Count  After  Total
=========  ======  =======  ============================================  =====  =====  =====
data       1024    1024     ING, XI, TS, RD, EGR                          5      0      5
in_sel     128     1024     word, ``in_sel``                              2      3      5
rd_addr    192     96       word, two ``rd_addr`` stations                3      2      5
out_sel    160     1024     word, three ``out_sel`` stations, xo_select   5      0      5
=========  ======  =======  ============================================  =====  =====  =====

Launch counts the pins that reach a capture, which for the fields are
their bits in both pages of the word station. After counts the data
stations that follow the use (TS, RD and EGR after XI, RD and EGR after
the TS read). Every launch and capture pair that a path joins crosses the
same stations, and no path was found with another count.

7.2 Frame latency per lane
--------------------------

The workload run of the testbench times every egress word from the tag that
it carried at the ingress pins. A word of ingress slot s of the frame that
starts at cycle f, seen on egress lane j in cycle e in the output slot t
that the connection map of its frame gives it, has the frame latency
e - t - f (Pendant-XC Interface Specification, section 1.3). The 32 frames
around the swap of the workload are timed, 16 switched by the old page and
16 by the new one. On the new page egress (2, 31) and (13, 38) have
exchanged their sources, and the first of the two ``CONNECT`` commands
moved other connections between middles with a rearrangement chain of 32
moves.

The run was simulated on the final netlist of the final layout of run 0012
(``build/flow/final.v``) with ``make latency-final``, and again on that of
run 0013, the layout of release 1.0, with the same lines. The cells were taken
from their Liberty functions at TT, without delays, and the memories from
their own models. The results are listed in the table below.

====  ==============  ======
Lane  Latency cycles  Frames
====  ==============  ======
0     69              32
1     69              32
2     69              32
3     69              32
4     69              32
5     69              32
6     69              32
7     69              32
8     69              32
9     69              32
10    69              32
11    69              32
12    69              32
13    69              32
14    69              32
15    69              32
====  ==============  ======

Every word of the 32 frames on every lane gave 69 cycles, so the latency
is equal on all lanes and is that of the plan. The figures of the run
were unchanged at 1,024 Gb/s, a latency of at most 69 cycles with a spread
of 0, and 74,184 cycles. The sign-off gate simulation (``signoff run
--only gatesim``) passed all of its 20 items and gave the same 16 lines in
each of its eight workload runs, on the final and the synthesized netlist,
from three random starts and from all ones.

The figures ``frame_latency_max_cycles`` and ``frame_latency_spread_cycles``
are the largest lane latency and the difference between the largest and
the smallest, over the same words as the lane lines.

The simulation has no delays, so it shows the stations of the netlist and
not its timing. That the routed paths close in one cycle at 1 ns rests on
the extracted timing of the same layout (section 4.2).

8. Reproduction
===============

The trace is run with ``make bus-plan``, on the final database of the flow
unless ``BUS_DB`` and ``BUS_SPEF`` name others. It writes its tables to
``build/bus_plan/bus_plan.txt`` and takes about 20 s. A bus fails, and the
command with it, when any of the following holds:

* its launch or capture pins differ in number from the widths of section 1,
* a launch pin reaches no capture, apart from the unused bits of the word
  station in the field buses,
* a capture pin is reached by no launch,
* one of its segment nets has no routed wire.

``make bus-plan-bad`` renames the 64 RD registers of middle 3 in memory and
must see exactly ``ts_rd`` and ``rd_egr`` fail.

A station path fails, and the command with it, when any pair that it joins
crosses a number of stations other than that of section 7.1, when a capture
is reached by no launch, or when the number of launch pins that reach a
capture differs from that table. ``make bus-plan-station-bad`` puts one
more register in front of each XI register of middle 3 in memory. It must
see exactly ``ing_xi``, ``in_sel_xi`` and the data and ``in_sel`` station
paths fail, with six data stations and three ``in_sel`` stations on the
paths through middle 3:

.. code-block:: text

   data          1024    1024  ING register XI TS RD EGR                     16384     6     0     6
   in_sel     128/512    1024  word in_sel register                            512     3     3     6
   FAIL  stations_data    5 or 6 stations, 5 expected
   FAIL  stations_in_sel  2 or 3 stations, 2 expected
   bus_plan: 4 failed: ing_xi in_sel_xi stations_data stations_in_sel

The lane latencies are measured with ``make latency-final``, on the final
netlist of the flow unless ``LATENCY_NETLIST`` names another. It writes
the figures and the 16 lane lines to ``build/latency/final/latency.txt``
and fails unless the testbench passes, every lane shows 69 cycles over a
whole window of frames and the figures read 69 and 0. It takes 6 to 10 minutes on 4 threads, most of it
in the compile. ``make latency-final-bad`` puts one more
register in front of the 64 EGR registers of lane 3 and must see that lane
alone at 70 cycles, with the figures at 70 and 1:

.. code-block:: text

   lane  3 latency 70 cycles, frames 32
   BENCH FAIL cycle 105713 (workload): egress lane 3: frame latency 70 to 70 cycles, specified 69
   latency failed lane 3 at 70 cycles, as it must
