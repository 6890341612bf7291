.. ============================================================================
.. interface.rst : ports, registers and commands of pendant_xc
.. ============================================================================

==========================================
Pendant-XC Interface Specification
==========================================

Pendant-XC (level ``pendant_xc``) is one 64-bit slice of a 16-lane
space-time-space cross-connect. This document gives what is seen at its
ports and registers, completely enough to build a testbench from. The
internal organization is in the Pendant-XC Implementation Plan.

1. Ports
========

1.1 Port list
-------------

The ports are listed in the table below. Budgets count from the mean clock
arrival at the port registers. In the ``shift`` mode every port is budgeted at
4 ns each way.

=======================  ===  ======  ==================  ============  ===================
Port                     Dir  Width   Edge                Clock         Budget in ``func``
=======================  ===  ======  ==================  ============  ===================
``in_data``              in   1024    west, lane 0 north  ``clk``       450 ps input delay
``in_fs``, ``in_mfs``    in   1 each  west, south end     ``clk``       450 ps input delay
``out_data``             out  1024    east, lane 0 north  ``clk``       500 ps output delay
``out_fs``, ``out_mfs``  out  1 each  east, south end     ``clk``       500 ps output delay
``reg_req``              in   1       south               ``mgmt_clk``  4 ns
``reg_we``               in   1       south               ``mgmt_clk``  4 ns
``reg_addr``             in   12      south               ``mgmt_clk``  4 ns
``reg_wdata``            in   32      south               ``mgmt_clk``  4 ns
``reg_ack``              out  1       south               ``mgmt_clk``  4 ns
``reg_rdata``            out  32      south               ``mgmt_clk``  4 ns
``clk``                  in   1       south, middle
``rst_n``                in   1       south                             asynchronous
``mgmt_clk``             in   1       south
``mgmt_rst_n``           in   1       south                             asynchronous
``scan_en``              in   1       south                             static in ``func``
``scan_mode``            in   1       south                             static in ``func``
``scan_in``              in   16      south
``scan_out``             out  16      south
=======================  ===  ======  ==================  ============  ===================

Lane i occupies bits 64i+63 down to 64i of ``in_data`` and ``out_data``.
``clk`` runs at 1.0 GHz and ``mgmt_clk`` at 100 MHz, asynchronous to each
other. In ``func``, ``scan_en`` and ``scan_mode`` are held low. ``scan_out`` is
low whenever ``scan_mode`` is low.

1.2 Ingress
-----------

Every ingress lane carries one word in every ``clk`` cycle, with no idle
cycles. A period is 64 cycles and carries slots 0 to 63 in order. A
multiframe is 256 periods (16,384 cycles).

``in_fs`` is high in the cycle in which slot 0 of a period is at the pins.
``in_mfs`` is read only in a cycle in which ``in_fs`` is high, and marks slot 0
of period 0 of a multiframe. A frame is the 64 words of one period on all
lanes.

1.3 Egress
----------

Egress lane j carries, in output slot t of the frame derived from ingress
frame n, the word that the connection map routes to (j, t). The word of
ingress slot s of frame n on lane i, routed to egress lane j and output slot
t, appears at the egress pins exactly 69 + t - s cycles after it was at the
ingress pins. The frame latency is therefore 69 cycles (64 + d, with d = 5)
on every lane, from ``in_fs`` of a frame to ``out_fs`` of the frame derived
from it.

``out_fs`` is high with output slot 0 of an egress frame, and ``out_mfs`` with
output slot 0 of an egress frame derived from ingress period 0 of a
multiframe.

An egress word is zero in a slot with no connection. A whole egress frame is
idle (every word zero, ``out_fs`` and ``out_mfs`` low) unless its ingress frame
was switched, which requires all of the following for that ingress frame:

* the timebase was locked at the first word of the frame and no relock was
  pending during any word of the frame (section 2, and a candidate that the
  frame's first word drops at its old expected place is not pending at that
  word),
* the frame is not the first one that starts at a lock or relock,
* the page initialization after a core reset had ended before the frame began
  (slot 0 of the frame at the pins at least 71 cycles after ``rst_n`` rises,
  counted from the first ``clk`` edge that samples ``rst_n`` high to the edge that
  samples slot 0).

1.4 Connection map
------------------

A connection joins one ingress (lane, slot) to one egress (lane, slot).
Connections are unicast: an ingress (lane, slot) feeds at most one egress
(lane, slot), and an egress (lane, slot) has at most one source. The map is
held in two pages, the active page and the standby page. Commands and
raw accesses edit only the standby page. A swap makes the standby page
active for whole frames: every ingress frame from period 0 of the swap's
multiframe on is switched by the new map, and every earlier frame by the
old one. No word is lost or duplicated at a swap.

After a core reset both pages hold no connection.

2. Timebase
===========

The timebase numbers each ingress word with its slot (0 to 63), its period
(0 to 255) and its multiframe (16 bits, wrapping). The expected place of a
frame strobe is every word with slot 0, and of a multiframe strobe every
word with slot 0 and period 0.

2.1 Lock
--------

After a core reset the timebase is unlocked. It sees the strobes from the
word that the third ``clk`` edge after the first edge that samples ``rst_n``
high takes in, or two edges sooner with ``scan_mode`` high. It locks at the
first word with both ``in_fs`` and ``in_mfs`` high. That word is numbered slot 0, period 0,
multiframe 0. While unlocked, ``in_fs`` alone is ignored.

2.2 Relock
----------

While locked, the strobes are compared with their expected places.

* A frame strobe at its expected place, or a missing frame strobe, changes
  nothing.
* A frame strobe at any other word makes that word a candidate, and a relock
  is pending from that word on. If the next frame strobe comes exactly 64
  cycles after the candidate, the timebase relocks: that word becomes slot
  0 of the next period (the period count goes on by one, and the multiframe
  count by one when it wraps). A strobe that is late by fewer than 64 cycles
  therefore moves the period count on by one, and the multiframe strobe then
  realigns the multiframe count as below. If the next frame strobe comes at its old
  expected place, or the 64th cycle after the candidate has no frame strobe,
  the candidate is dropped and nothing moves. A frame strobe at a third place
  becomes the new candidate.
* A multiframe strobe at a slot 0 whose period is not 0 makes that period a
  multiframe candidate. If the next multiframe strobe comes exactly 256
  periods later, that word becomes period 0 of a new multiframe (the
  multiframe count goes on by one). Otherwise the candidate is dropped. A
  missing multiframe strobe changes nothing, and the multiframe count goes on.
  A multiframe candidate does not make the egress idle.
* While a multiframe candidate is pending, a multiframe strobe at period 0
  drops it, and one at any other period that is not 256 periods after the
  candidate makes that period the new candidate.
* The 256 periods are counted by the period count. A frame relock leaves a
  multiframe candidate pending, and the relock word counts as the next period
  (the period count goes on by one, as above).

Egress frames are idle while a frame relock is pending (section 1.3). A
frame relock and a multiframe realignment both set the flag ``RELOCKED`` in
``ERROR``. There is no swap decision while the timebase is unlocked.

2.3 Missing strobes
-------------------

From revision 1 on (``ID`` bits 15:8, section 3.2), a missing strobe is
flagged in ``ERROR`` and changes nothing else. The lock, the relock, the
candidates, the idle egress frames and the swap decision behave as in
revision 0.

While the timebase is locked, a word that the count numbers slot 0 and that
arrives with ``in_fs`` low sets ``FS_MISSING``. A word that the count numbers
slot 0 of period 0 and that arrives with ``in_mfs`` low sets ``MFS_MISSING``.
The two flags are judged independently, so a word at slot 0 of period 0 with
both strobes low sets both. The expected places follow the count as below.

* The word that locks is not judged, and neither flag is set while the
  timebase is unlocked. The first word judged is the one after the lock word.
* While a frame relock is pending, the expected place of the frame strobe
  stays at slot 0 of the running count. A frame strobe that moves therefore
  sets ``FS_MISSING`` at its old place, unless that word also has a frame
  strobe, and ``RELOCKED`` when the timebase relocks.
* The relock word is slot 0 of the next period and carries a frame strobe.
  When that period is period 0, the relock word is an expected place of the
  multiframe strobe. From the relock word on, the expected places follow the
  new count.
* While a multiframe candidate is pending, the expected place of the
  multiframe strobe stays at period 0 of the running count. A multiframe
  strobe that moves therefore sets ``MFS_MISSING`` at its old place, and
  ``RELOCKED`` when the multiframe count realigns. From the realigned word on,
  the expected place follows the new count.
* ``in_mfs`` without ``in_fs`` at an expected place of both sets
  ``FS_MISSING`` only. ``in_mfs`` at a word other than slot 0 is ignored, as
  in revision 0.

3. Register port
================

3.1 Handshake
-------------

The register port is a four-phase handshake on ``mgmt_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid, and holds
all four stable until ``reg_ack`` is high. It then lowers ``reg_req``. The block
lowers ``reg_ack`` after ``reg_req`` is low. ``reg_rdata`` is valid from the first
``mgmt_clk`` edge at which ``reg_ack`` is high until ``reg_ack`` falls, and is zero
for a write. The requester must not raise ``reg_req`` again while ``reg_ack`` is
high.

An access takes at most eight ``mgmt_clk`` cycles from ``reg_req`` to ``reg_ack``,
and four to six as a rule (two synchronizer stages each way and a few core
cycles), plus up to 70 core cycles for a read of an active page word
(section 5.2). There is no
fixed upper bound while the core is in reset or initializing.

3.2 Register map
----------------

Addresses are word addresses on ``reg_addr``. Registers are 32 bits. Every
reserved bit reads zero, and an unlisted address reads zero and ignores
writes. The registers are listed in the table below.

=======  ================  ======  =====================================================
Address  Name              Access  Content
=======  ================  ======  =====================================================
0x000    ``ID``            RO      bits 31:16 0x5058, bits 15:8 revision, bits 7:0 the
                                   number of middle memories; 0x5058_0110 with 16
                                   middles, 0x5058_0111 with 17
0x001    ``STATUS``        RO      bit 0 ``LOCKED``, bit 1 ``BUSY``, bit 2 ``PENDING``,
                                   bit 3 ``ACTIVE`` (0: page A active, 1: page B),
                                   bit 4 ``RELOCKING``
0x002    ``ERROR``         RW1C    sticky flags, section 3.3
0x003    ``MULTIFRAME``    RO      bits 15:0 current multiframe, bits 31:16 multiframe of
                                   the last swap
0x004    ``ARGUMENT``      RW      bits 3:0 in lane, 9:4 in slot, 19:16 out lane,
                                   25:20 out slot, 28 page (0 active, 1 standby)
0x005    ``COMMAND``       WO      bits 2:0 opcode, bit 8 ``AT``, bits 31:16 multiframe;
                                   reads zero
0x006    ``RESULT``        RO      bits 3:0 in lane, 9:4 in slot, 20:16 middle,
                                   30:24 moves, bit 31 ``VALID``
0x008    ``WORD_SELECT``   RW      bits 5:0 word, bit 8 page (0 active, 1 standby)
0x010    ``WORD_DATA0``    RW      bits 31:0 of the selected word
...      ...               ...     ...
0x017    ``WORD_DATA7``    RW      bits 255:224 of the selected word
=======  ================  ======  =====================================================

``STATUS.LOCKED`` is high while the timebase is locked, ``BUSY`` while a command
runs in the engine, ``PENDING`` from the acceptance of a ``COMMIT`` until the
last copy write after the swap (section 4.3), and ``RELOCKING`` while a frame
relock is pending. ``ACTIVE`` changes at the swap decision, and is 0 after a core reset.

A read takes the value of the register in one core cycle between the rise of
``reg_req`` and the rise of ``reg_ack``. ``LOCKED``, ``RELOCKING`` and ``MULTIFRAME``
bits 15:0 then describe the word that was at the ingress pins two cycles
before.

``MULTIFRAME`` bits 15:0 give the multiframe count of the word one station
after the ingress register. It is zero while unlocked. Bits 31:16 give the multiframe
at which the last swap took effect, and are zero after a core reset.

3.3 Error flags
---------------

Each flag of ``ERROR`` is set by its event and cleared by writing 1 to it. When
a clear and a new event meet in one cycle, the flag stays set. The flags are
listed in the table below.

===  =================  ======================================================
Bit  Flag               Set when
===  =================  ======================================================
0    ``REFUSED``        a command or raw page access is refused because the
                        engine is busy or a swap is pending
1    ``INPUT_USED``     a ``CONNECT`` names an ingress (lane, slot) already used
2    ``OUTPUT_USED``    a ``CONNECT`` names an egress (lane, slot) already used
3    ``PAST``           a ``COMMIT`` with ``AT`` names a multiframe whose decision
                        point has passed
4    ``BAD_COMMAND``    ``COMMAND`` is written with an unknown opcode
5    ``WRITE_ACTIVE``   ``WORD_DATA`` is written while ``WORD_SELECT`` names the
                        active page
8    ``RELOCKED``       the timebase relocked (section 2.2)
9    ``FS_MISSING``     a word at the expected place of a frame strobe has
                        ``in_fs`` low (section 2.3, revision 1 on)
10   ``MFS_MISSING``    a word at the expected place of a multiframe strobe
                        has ``in_mfs`` low (section 2.3, revision 1 on)
===  =================  ======================================================

``RELOCKED``, ``FS_MISSING`` and ``MFS_MISSING`` are set at most four core
cycles after their word is at the pins, so a read of ``ERROR`` that follows
the word by more than that sees them. ``INPUT_USED`` and ``OUTPUT_USED`` are set
no later than the cycle in which ``BUSY`` falls.

Bits 6, 7 and 11 to 31 are reserved. In revision 0, bits 9 and 10 are
reserved too, and ``ID`` reads 0x5058_0010.

4. Commands
===========

4.1 Issue
---------

A command is issued by writing ``ARGUMENT`` and then ``COMMAND``. The command
takes its arguments when it is accepted, so a later write of ``ARGUMENT`` does
not affect a running command. The write to
``COMMAND`` is acknowledged as soon as the command is accepted or refused, and
software polls ``STATUS.BUSY`` for the end. A command is refused, with
``REFUSED`` set and nothing changed, when it is written while ``BUSY`` is high,
or while ``PENDING`` is high (a ``LOOKUP`` of the active page aside). A refused
command is never queued. Opcodes 0, 5, 6 and 7 set ``BAD_COMMAND`` and do
nothing else, whatever the state of ``BUSY`` and ``PENDING``. A refused ``COMMIT``
sets ``REFUSED`` only, and is not checked for ``PAST``. A ``LOOKUP`` of the standby
page while ``PENDING`` is high is refused.

``RESULT`` is written only when a ``CONNECT``, ``DISCONNECT`` or ``LOOKUP`` ends, in
the cycle in which ``BUSY`` falls, and keeps its value until the next of these
ends. While ``BUSY`` is high it therefore reads the result of the previous
command. ``COMMIT``, a refused command and an unknown opcode leave it
unchanged.

The commands are listed in the table below.

======  ==============  ==================================  =======================================
Opcode  Command         Arguments                           Action
======  ==============  ==================================  =======================================
1       ``CONNECT``     in lane, in slot, out lane,          places a connection on the standby
                        out slot                             page, moving others if needed
2       ``DISCONNECT``  out lane, out slot                  removes the connection to that egress
                                                            (lane, slot) from the standby page
3       ``COMMIT``      ``AT``, multiframe                  requests a swap
4       ``LOOKUP``      out lane, out slot, page            reads the connection to that egress
                                                            (lane, slot)
======  ==============  ==================================  =======================================

4.2 CONNECT, DISCONNECT and LOOKUP
----------------------------------

``CONNECT`` fails with ``OUTPUT_USED`` when the egress (lane, slot) already has a
connection in the standby page, and otherwise with ``INPUT_USED`` when the
ingress (lane, slot) already feeds one. A failed ``CONNECT`` changes nothing else
and writes ``RESULT`` zero. Otherwise it always succeeds: the standby page is
rearranged so that every connection it held is still present, each to the
same egress (lane, slot), and the new one is added. ``RESULT`` then gives
``VALID`` = 1, the in lane and in slot of the command, the middle memory
that carries the new connection and, as moves, the number of exchanges that
the rearrangement wrote (zero when a middle was free at both slots). An
output-side and an input-side exchange of one word count as two. A chain has
at most 63 input steps, so moves never exceeds 127 on a page that only
commands have written. The choice of middle and
of the words rewritten is deterministic, as the Implementation Plan
(section 5.1) describes. A
``CONNECT`` takes at most about 9,000 core cycles.

``DISCONNECT`` removes the connection, if any, to the egress (lane, slot). It
never fails, and leaves ``RESULT`` zero.

``LOOKUP`` reads the connection to the egress (lane, slot) from the page named
by ``ARGUMENT`` bit 28. ``RESULT`` gives ``VALID`` = 1 with the in lane, in slot and
middle memory of the connection and zero moves, or ``VALID`` = 0 and zero fields
when there is none. A ``LOOKUP`` of the active page takes up to about 140 core cycles, because
active words are read as the data path reads them. When a swap decision falls
inside it, the lookup is made again, so ``RESULT`` always comes from the page
that is active when the command ends. A ``LOOKUP`` of the active page that is
made again takes up to about 280 core cycles. ``DISCONNECT`` and a ``LOOKUP`` of
the standby page take at most about 20.

4.3 COMMIT and the swap
-----------------------

The swap decision is made once per multiframe, at a fixed point 8 core cycles
before slot 0 of period 0 of the multiframe reaches the ingress pins.

* ``COMMIT`` with ``AT`` = 0 swaps at the first decision point that comes at least
  one core cycle after the command is accepted, once the timebase is locked.
* ``COMMIT`` with ``AT`` = 1 and multiframe X swaps at the decision point of
  multiframe X. It fails with ``PAST`` if X minus the current multiframe
  count, modulo 65,536, is 0 or at least 32,768, or if the decision point of
  X has passed when it is issued. A ``COMMIT`` issued in the decision cycle
  itself is too late for that decision. While the timebase is unlocked, the
  current multiframe count is 0. A ``COMMIT`` that fails with ``PAST`` changes
  nothing else, and ``PENDING`` stays low.

The first decision point after a lock is that of multiframe 1.

``PENDING`` rises when a ``COMMIT`` is accepted. At the decision, the standby page
becomes the active page. Ingress frames from period 0 of that multiframe on
are switched by the new page. During the following period both pages are in
use by the data path, and during the period after that the new standby page
is overwritten, word by word, with the new active page. ``PENDING`` falls after
the last word of that copy is written, 137 core cycles after the decision.
A relock word that reaches the pins between the decision point and slot 58
of the copy period makes the copy again in a later period, so ``PENDING``
falls at most 193 core cycles after that word, and the standby page then
equals the active page. A later relock word changes nothing.

A relock word that the running count numbers slot 55 or earlier of period
255 skips the decision point, and one at slot 56 or later comes after it.
If a relock skips the decision point of a ``COMMIT`` with ``AT``, the swap
takes place at the next decision point, and ``MULTIFRAME`` gives that
multiframe. A ``COMMIT`` with ``AT`` naming the skipped multiframe that is
issued in the cycle in which the relock word (or the realigned word) reaches
the pins, or in one of the next two cycles, either fails with ``PAST`` or
swaps at the next decision point. While ``PENDING`` is high, the standby
page is closed to commands and raw accesses. ``MULTIFRAME`` bits 31:16 give
the multiframe of the swap as soon as it is decided.

Two slices under one map swap in the same multiframe when software reads
``MULTIFRAME`` of each, and issues ``COMMIT`` with ``AT`` to each naming the same
multiframe, corrected by any fixed difference between their counts.

5. Raw page access
==================

5.1 Word layout
---------------

Each page has 64 words of 256 bits. Word t describes slot t as shown in the
table below, for middle memories m = 0 to 15 and egress lanes j = 0 to 15.

=================  ==========  =============================================
Field              Bits        Meaning
=================  ==========  =============================================
``in_sel[m]``      4m+3:4m     lane written into middle m at input slot t
``rd_addr[m]``     64+6m+5:    input slot read from middle m at output slot t
                   64+6m
``out_sel[j]``     160+5j+4:   middle read by egress lane j at output slot t;
                   160+5j      16 to 31 mean idle
(reserved)         255:240     read as written, no effect
=================  ==========  =============================================

With 17 middle memories the word holds ``in_sel[0]`` to ``in_sel[16]`` (bits
67:0), ``rd_addr[0]`` to ``rd_addr[16]`` (bits 169:68) and ``out_sel[0]`` to
``out_sel[15]`` (bits 249:170). ``out_sel`` codes 17 to 31 mean idle, and bits
255:250 are reserved.

A connection (lane a, slot s) to (lane b, slot t) on middle m is held as
``in_sel[m]`` = a in word s, and ``rd_addr[m]`` = s and ``out_sel[b]`` = m in word t. A
middle that no ``out_sel`` of word t names may hold any ``rd_addr`` there, and an
``in_sel`` of a middle that is read by no connection at input slot s has no
effect. After a core reset every word of both pages is zero except that
every ``out_sel`` holds 31.

5.2 Access rules
----------------

``WORD_SELECT`` names a word and a page. A read of ``WORD_DATAk`` returns bits
32k+31 to 32k of that word. A write of ``WORD_DATAk`` replaces those bits of the
standby word and leaves the rest. Raw writes are not checked: a page written
so that a middle carries two connections in one slot, or an input feeds two
egresses, switches as its fields say. A ``CONNECT`` on such a page still ends,
within about 6,000 core cycles, because the engine cuts a chain after 64
input steps and takes middle 0 where no middle is free. ``RESULT`` then gives
``VALID`` = 1, the in lane and in slot of the command and moves saturated at
127. Its middle and the page are undefined.

* A write while ``WORD_SELECT`` names the active page is refused with
  ``WRITE_ACTIVE`` (never ``REFUSED``).
* Any access to the standby page while ``BUSY`` or ``PENDING`` is high is refused
  with ``REFUSED``.
* A refused read returns zero. A refused write changes nothing.
* A read of the active page is always served, and waits for its word to
  come round in the data path's read stream (section 4.2).

6. Resets
=========

Each clock domain has its own reset input, asserted asynchronously and
released synchronously inside the block. A reset held low across one edge
of its clock resets its domain.

6.1 Core reset
--------------

``rst_n`` low resets the core domain alone. The egress is idle from the
sixth ``clk`` edge after ``rst_n`` falls. The timebase unlocks, a running
command stops, a pending swap is dropped, every egress frame is idle, and
``ERROR``, ``ARGUMENT``, ``WORD_SELECT`` and ``RESULT`` clear. After ``rst_n`` rises the
core writes both pages with no connection (64 cycles) before it accepts a
register access. A request that the management side has forwarded and not
yet seen acknowledged waits and is then executed exactly once. A request
already acknowledged is never executed again. ``reg_ack`` and ``reg_rdata`` are
not disturbed by a core reset while ``reg_ack`` is high.

6.2 Scan mode
-------------

``scan_mode`` high bypasses both reset synchronizers, so that each domain's
reset follows its pin two cycles sooner. With ``scan_mode`` high and ``scan_en``
low the block otherwise works as in ``func``, and the first frame that can be
switched after ``rst_n`` rises starts two cycles earlier than in section 1.3.

6.3 Management reset
--------------------

``mgmt_rst_n`` low resets the management side alone. The requester should
lower ``reg_req`` while ``mgmt_rst_n`` is low. ``reg_ack`` is low from the third
``mgmt_clk`` edge after ``mgmt_rst_n`` falls, and ``reg_req`` is ignored until the
reset has been released and synchronized.
Traffic, the pages, the registers and a running command are untouched. An
access that the core had already started is completed in the core, with no
acknowledge, and the first access after the reset is executed as a new
access with its own fields and its own acknowledge.
