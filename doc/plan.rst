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
section 2. The counter free-runs from the end of a core reset, so the active
page is read in every cycle whether or not the timebase is locked. A lock or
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
