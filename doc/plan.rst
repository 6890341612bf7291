.. ============================================================================
.. plan.rst : implementation plan of pendant_xc
.. ============================================================================

========================================
Pendant-XC Implementation Plan
========================================

Pendant-XC switches one 64-bit half of each of 16 ports of 128 Gb/s. Each
ingress lane delivers a 64-bit word every 1 ns cycle, and the slice delivers
16 egress lanes at the same rate, reordered in space and time by a connection
map. The chip carries two slices under one map. The block is hardened flat as
``pendant_xc`` in ASAP7. Ports, registers and commands are specified in the
Pendant-XC Interface Specification, which this plan does not repeat.

1. Parameters
=============

The main parameters are listed in the table below.

============  =======  ===================================================
Parameter     Value    Meaning
============  =======  ===================================================
``LANES``     16       ingress and egress lanes
``WIDTH``     64       bits per word
``SLOTS``     64       slots per period
``PERIODS``   256      periods per multiframe
``MIDDLES``   16       middle memories (16 or 17, set after trial synthesis)
``LATENCY``   69       frame latency in cycles, 64 + d with d = 5
``LEAD``      8        cycles from the swap decision to the ingress of the
                       first switched word
============  =======  ===================================================

2. Data path
============

2.1 Stations
------------

A word of slot t of frame n is at the ingress pins in cycle c. Its stations
are listed in the table below. Each edge is named by the cycle that it ends.

=========  ======================  ==========  ===================================
Station    Place                   Edge        Content
=========  ======================  ==========  ===================================
ING        west strip              c+1         16 x 64 ingress words, strobes
XI         input crossbar          c+2         16 x 64 words, one per middle
TS write   middle memory           c+3         page n mod 2, address t
TS read    middle memory           c+67        page n mod 2, address ``rd_addr``
RD         beside each memory      c+68        16 x 64 read words
EGR        east strip              c+69        16 x 64 egress words, strobes
=========  ======================  ==========  ===================================

Each middle memory holds two 64-word pages. In every cycle one page is
written and the other is read, and the roles change at each period
boundary. The read runs exactly one period behind the write, so at the
memory pins the write slot and the read slot carry the same index t in every
cycle, and read and write never meet on one page. A word of input slot s is
written at most 63 cycles before it is read in output slot t of the same
frame, and is overwritten 64 cycles after its own write, after the read.

Each selector feeds its station directly. The input crossbar gives each middle
memory one of 16 lanes, and the output crossbar gives each egress lane one of
the 16 read words or zero.

2.2 Frame latency
-----------------

The egress word of output slot t leaves in cycle c + 69 - s + t for an
ingress word of slot s, so the frame latency is 69 cycles on every lane
(d = 5). Up to six further stations may be added where placed timing needs
them, each adding one cycle on every lane.

3. Timebase
===========

One counter of slot, period and multiframe governs the block. It is aligned
with the ING station. The connection word for slot t is read from the
connection memory ahead of the word, and every field station, the page bit,
the swap and the egress strobes are fixed delays of this counter.

The lock and relock counts are specified in the Interface Specification,
section 2. The slot and period counts free-run from the end of a core
reset, so the active page is read in every cycle whether or not the
timebase is locked. The multiframe count stays at 0 until the lock. A lock or
relock loads the counter. Each frame carries a switched flag from the ING
station to the egress, so that an egress frame is idle when its ingress frame
had no valid timing (Interface Specification, section 1.3).

4. Connection memory
====================

4.1 Word and macros
-------------------

Two ``fakeram7_64x256`` macros hold pages A and B. Word t describes slot t with
the layout of Interface Specification section 5.1. With ``MIDDLES`` = 17 the word
holds 17 ``in_sel`` fields (bits 67:0), 17 ``rd_addr`` fields (bits 169:68) and 16
``out_sel`` fields (bits 249:170), 250 bits in all. Code 31 of ``out_sel`` is the
idle code written by the block.

The fields are used at three places and times, so each is delayed by its own
stations from one read of the active macro. ``in_sel`` is needed one cycle
before XI, ``rd_addr`` one cycle before the TS write edge, and ``out_sel`` one cycle
before EGR, 66 cycles later. Because the write slot and the read slot carry
the same index, one word read serves all three fields in the same period.

4.2 Swap
--------

The swap is decided once per multiframe, ``LEAD`` = 8 cycles before slot 0 of
period 0 reaches the ingress pins. From that frame on, ``in_sel`` comes from the
new page. The output side changes one period later, because the first new
frame is read one period after it is written, so during that overlap period
both macros are read in every cycle, the new one for ``in_sel`` and the old one
for ``rd_addr`` and ``out_sel``. In the following period, each word that the data
path reads from the new active macro is also written into the old one, now the
standby. The swap stays pending until the 64th copy write. A relock during the
copy restarts the copy at the next word 0, so that the standby page is never
left partly old.

4.3 Standby arbiter
-------------------

The active macro is read by the data path in every cycle and is never
accessed for anything else. A read of an active word by a ``LOOKUP`` or a register
read captures the word from the data path's read stream as its slot comes
round. The standby macro is served by one arbiter with two clients, the engine
and the register block. They never request at once, because the register
block refuses raw accesses while the engine is busy and starts no command
during a raw access. Writes of 32-bit segments are read-modify-write cycles of
the whole word, since the macro has no write mask.

5. Rearrangement engine
=======================

The engine edits the standby page only, one command at a time. It runs on the
core clock, and its word registers sit behind a clock gate that runs only
while a command is in progress.

5.1 CONNECT
-----------

For a connection from (a, s) to (b, t):

1. Word t is read. If ``out_sel[b]`` names a middle, the command fails with
   ``OUTPUT_USED``. The middles named by no ``out_sel`` of word t are free at
   output slot t.
2. All 64 words are read. Middle m is busy at input slot s if some word w has
   ``rd_addr[m]`` = s and an ``out_sel`` naming m. If a busy middle m has
   ``in_sel[m]`` = a in word s, the command fails with ``INPUT_USED``. The
   remaining middles are free at input slot s.
3. If some middle is free at both slots, the lowest such middle m is used:
   word s gets ``in_sel[m]`` = a, and word t gets ``rd_addr[m]`` = s and
   ``out_sel[b]`` = m.
4. Otherwise x is the lowest middle free at input slot s and y the lowest
   middle free at output slot t. The new connection goes on x, and the
   connections of the x-y chain that starts at output slot t change places
   between x and y. A step at an output word u exchanges x and y in that word:
   every ``out_sel`` naming x names y and the reverse, and ``rd_addr[x]`` and
   ``rd_addr[y]`` are exchanged. A step at an input word v exchanges
   ``in_sel[x]`` and ``in_sel[y]``. The chain runs as follows, from u = t:

   * If no ``out_sel`` of word u names x, word u is exchanged and the chain ends.
   * Otherwise the connection on x in word u has input slot v = ``rd_addr[x]``.
     The page is searched for a word w in which y is busy at input slot v.
     Word u is exchanged, then word v. If such a word w was found, the chain
     goes on with u = w, and otherwise it ends.

   The new connection is then written as in step 3 on middle x.

Each word is read again before it is written, so a word that the chain meets
twice is edited from its current content. Each search is made before the exchange of word u is written, so it never
finds the connection that the step is moving. A chain visits each slot at most
once and never reaches input slot s, so it has at most 63 input steps, each
a 64-word search. The search reads one word a cycle, so a chain step takes
about 91 cycles with the hub's read latency of 3, a direct ``CONNECT`` about 92,
and a worst-case ``CONNECT`` about 5,900, well under a multiframe.

5.2 Other commands
------------------

``DISCONNECT`` reads word t and writes ``out_sel[b]`` = 31 if it named a middle.
``LOOKUP`` reads word t of the named page, then word s = ``rd_addr[m]`` of the same
page for ``in_sel[m]``. ``COMMIT`` does not use the engine: the register block
checks it and sets the pending swap.

6. Register port and clock domains
==================================

The management side registers each request and forwards it to the core as a
level, only while its synchronized copy of the core's acknowledge is low. The
core synchronizes the request, copies the held fields, executes the access,
loads a read-data holding register that has no reset, and raises its
acknowledge. On seeing it, the management side loads ``reg_rdata`` and
``reg_ack`` at one edge, drops its request, and holds ``reg_ack`` until
``reg_req`` falls. If the synchronized request falls while the core is
executing an access, the core completes the access without an acknowledge
and treats the next rising request as a new access.

Each domain's reset is asserted asynchronously and released through a
two-stage synchronizer, whose output then passes two further flip-flops
without asynchronous reset. Every functional reset and every clock-gate
enable is taken from the last of these, so that assertion reaches the logic
synchronously and is timed like any other path.

7. Clocks, modes and test
=========================

The modes are listed in the table below.

=========  ===========  ============  ====================================
Mode       ``clk``      ``mgmt_clk``  Held
=========  ===========  ============  ====================================
``func``   1.000 ns     10.0 ns       ``scan_en`` = 0, ``scan_mode`` = 0
``shift``  10.0 ns      10.0 ns       ``scan_en`` = 1, ``scan_mode`` = 1
=========  ===========  ============  ====================================

There are 16 scan chains, 15 in the core domain and one in the management
domain. No chain crosses a domain, and none ends on a synchronizer's first
stage. ``scan_out`` is gated by ``scan_mode``. ASAP7 scan flip-flops have no
asynchronous reset, so functional registers use synchronous reset. Only the
reset synchronizers' flip-flops are reset asynchronously, and they are kept
out of the chains. ``scan_mode`` bypasses the reset synchronizers.

Clock gates (``ICGx1_ASAP7_75t_R``, test enable from ``scan_en``) stop the engine's
word registers and the register block when idle. A gate's enable includes the
synchronized reset and any pending handshake, and is computed on the
free-running clock, so a gated register is always reset.

Scan chains are stitched after global placement by location. The 15 core
chains hold about 430 flip-flops each, and the management chain holds 83.
The four reset synchronizer flip-flops are left out of the chains. Within a
chain, the free-running flip-flops come first and the flip-flops behind each
clock gate follow as one run. A gated branch of the clock tree is balanced
against the free-running tree only to within about 60 ps, and every link of
a chain that crosses between them needs hold delay, so the chains cross
once per gate instead of at many neighbours.

8. Floorplan
============

8.1 Outline
-----------

The outline is derived from the synthesized area at 46% utilization of
cells and macros over the core and an aspect ratio of about 2:1. With
6,408 um2 of standard cells and 7,606 um2 of macros (16 x 281 um2 and
2 x 1,556 um2), the core must hold 14,015 / 0.46 = 30,470 um2, which gives
246.9 by 123.4 um at 2:1. Heights step by 2.16 um (eight rows of 0.27 um) and
widths by 0.432 um, so that macros flush with the core edges keep their pins
on track, and the core is 247.5 by 123.1 um (aspect ratio 2.01, run 0002).

8.2 Regions
-----------

The regions from west to east follow the data flow, as listed in the table
below. The side regions are sized from the area of the cells that the flow
script reaches from the lane pins through logic up to the first registers,
and the memory field from the macro rows.

==================  ==========  ============================================
Region              Width um    Content
==================  ==========  ============================================
West                40.6        ING registers, input crossbar, XI registers
Memory field        167.6       two macro rows, middle band
East                39.3        output crossbar, EGR registers
==================  ==========  ============================================

The ING and EGR registers are not fenced. The placer puts them at a median
x of 5.9 um and 242.8 um, beside their pins.

8.3 Memory field
----------------

Each row holds eight middle memories in facing pairs (MY then R0, pins on
M4) with a 7.5 um pin channel, and one connection macro with a 13.5 um pin
channel. CM_A stands second from the west in the north row and CM_B second
from the east in the south row, so the middle band is narrowed from one side
only at each column. Every macro has a 2 um halo, and both rows are flush
with the core edges.

The middle band carries the point-to-point buses, the connection-word hub
and the engine. Its horizontal capacity is listed in the table below, for
M2, M4 and M6 at 36, 48 and 64 nm pitch (64 tracks per um together).

=============================  ==========  ==============
Column                         Band um     Tracks
=============================  ==========  ==============
middle memory above and below  51.9        about 3,300
connection macro on one side   38.7        about 2,500
=============================  ==========  ==============

The buses that cross a column are at most the 16 XI-to-memory buses, the
16 RD-to-EGR buses and the connection-word fields, about 1,300 wires at the
widest column, so the band uses at most about half of its tracks.

8.4 Pins and layers
-------------------

``in_data`` enters on the west edge and ``out_data`` leaves on the east edge,
each in lane order with lane 0 at the north end, on M4 and M5. The strobes
sit at the south end of their edges. The register port, clocks, resets and
scan pins are on the south edge, with ``clk`` near the middle.

Signals route on M2 to M7. Every third M7 track, counted from the core's
first M7 track, is reserved for the other slice's buses: the flow removes
those tracks from the M7 track grid, so the router never uses them, and the
block places no M7 shape on them.

9. Power grid
=============

The grid has M1 and M2 rails, M5 straps (0.12 um at 5.4 um) and M6 straps
(0.288 um at 5.4 um), M7 straps (0.032 um at 2.688 um) on free M7 tracks
only, and an M8 and M9 mesh (1.2 um and 1.6 um straps at 5.4 and 10.8 um)
with the block's supply pins on M9. The macros, whose supply stripes are on
M4, get M5 straps at 1.08 um. Vias between M6 and M7 use a cut pitch of
0.34 um by 0.08 um, and between M8 and M9 0.114 um, to keep the cut spacing
rules.

The grid is sized for the stated macro power added to the clock-pin energy of
the views, about 8.4 mA per middle memory and 7.7 mA per connection macro at
0.7 V. The flow's own estimate of static drop on the placed design, with 0.2
input activity at SS, is 1.71% on VDD and 1.47% on VSS, against the limit of
2.5% (estimate only; sign-off's figure comes from the routed design with the
workload's activity).

10. Clock tree
==============

``clk`` enters near the middle of the south edge and is balanced over the
core registers. The port registers at the west and east edges must lie
within 30 ps of the mean arrival, which the port budgets count from.
``mgmt_clk`` has a small tree of its own beside the register block.

10.1 Memory clocks
------------------

The 34 memory clock pins (two on each middle memory, one on each
connection macro) are left out of the balanced tree and scheduled ahead of
the registers. Each memory has a buffer of its own beside its clock
pins, fed from the nearest net of the register tree's third level. The
memories' typical-only views require
50 ps of hold at every input, and their inputs carry the 10% derate. Clocked
with the registers that write them, the memory inputs needed about 1,300
hold buffers in the layout of run 0011.

Clocking a memory t earlier takes t from the setup slack of the paths into
it and gives t to the paths out of it. At SS those paths had at least 390 ps
and 499 ps of setup slack in run 0011, so an offset of a few tens of
picoseconds costs nothing that is needed. The offset t is bounded by the
hold of the read paths, which is checked at SS and FF. A read path holds
while 0.9 x 218 ps of clock-to-output (the views' figure under the early
derate) and its wire exceed t, the 8 ps uncertainty, the register's hold
time and the spread of the register's own clock branch, up to 60 ps behind
a clock gate. With t at most 45 ps at SS this leaves more than 80 ps. Feeds on the second level, which has only
four nets, or spread evenly over the third level, slowed nets that also
clock port registers and took those registers up to 28 ps from the mean.
The nearest third-level net keeps them within about 10 ps, but it hangs
seven memories on one net, and those land near the mean.

10.2 Hold at the ports
----------------------

The lane data, the frame strobes (``in_fs``, ``in_mfs``) and the register
inputs have a minimum input delay of 0 from the mean arrival. Their hold
check launches at the mean, derated early, and captures at the port
register, derated late. The 5% derates on about 210 ps of insertion at FF,
the 8 ps hold uncertainty and the register's hold time together exceed a
plain port buffer's delay by about 31 ps for a register at the mean, and by
up to 1.05 x 30 ps more for one at the edge of the 30 ps window. These
inputs are therefore buffered by a delay cell (``HB4xp67``), which gives
about 28 ps more than a plain buffer at FF. Hold repair closes what remains
on each input with a further cell, and may use the delay cells anywhere, so
that one cell stands where several buffers would.

Scan links are hold-repaired like any other path. A link from the
free-running run of a chain into a gated run, or between two gated runs,
can see the full spread between those branches and takes a delay cell.

11. Budgets
===========

The timing budget of each station at SS with 30 ps uncertainty and 5%
derate (10% on the macros' typical-only views) is listed in the table below.

==================  ==========================  ==========  ============
Path                Length                      Estimate    Budget
==================  ==========================  ==========  ============
pin to ING          under 20 um                 100 ps      450 ps in
ING to XI           120 um and 16:1 selector    350 ps      970 ps
XI to TS write      up to 220 um                300 ps      970 ps
TS read to RD       local                       240 ps      970 ps
RD to EGR           up to 290 um and selector   550 ps      970 ps
EGR to pin          local                       100 ps      500 ps out
CM to field         up to 150 um, one station   450 ps      970 ps
==================  ==========================  ==========  ============

Placed slack at SS with ideal clocks is in the run records. The static drop
is measured from the block's M9 supply pins. The drop of the chip top's grid
down to those pins adds to it, so the 2.5% is shared between the two levels,
and the block aims to stay well under it.
