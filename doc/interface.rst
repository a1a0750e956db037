Interface specification
=======================

``dnr_tile`` exchanges pixels with the GPU on three streams in the ``clk``
domain and takes its settings from an 8-bit register ring in the ``ring_clk``
domain. The two clocks are asynchronous to each other, and each domain has its
own reset. Every input port other than the ready inputs of the output streams
lands in a register before any logic uses it, and every output port is driven
straight from a register.

The block is built in two configurations with the same ports, ring, registers
and resets: ``dnr_tile`` with two filter lanes (releases 1.0 to 1.2) and its
four-lane derivative ``dnr_tile4`` (releases 2.0 and 2.1). Both are the cell
``dnr_tile``, and ID reads 0xD7E1 in both. Releases 1.2 and 2.1 add the
read-only register BUILD, from which software can tell the two apart. The lane
count changes only the depth of the egress FIFOs, the timing of a tile and the
value of BUILD, and this page gives both values wherever they differ.

Pixel ingress
-------------

===============  =====  ======  ==================================================
port             dir    width   meaning
===============  =====  ======  ==================================================
``in_valid``     in     1       a beat is offered
``in_data``      in     672     one pixel, fields below
``in_ready``     out    1       the block takes the beat in this cycle
===============  =====  ======  ==================================================

A beat transfers on a rising edge of ``clk`` where ``in_valid`` and ``in_ready`` are both high. The
source must hold ``in_data`` steady while ``in_valid`` is high and ``in_ready`` low, and may drop
``in_valid`` only after a transfer. ``in_ready`` comes from a register, and every beat that the block
takes leaves the ingress register in the next cycle, into a tile or dropped.

A tile is 1,936 beats in raster order, x fastest. The first beat of every tile has the tile-start bit
set and no other beat has it. At raster position 0 the block accepts and drops every beat without the
bit, so after a core reset in mid-tile it skips the rest of that tile and starts cleanly at the next
one. A tile-start bit at any other position is ignored.

The port decides where a tile starts and ends. A tile starts at the edge at which its start beat is
taken at raster position 0, and is processed with the settings that the core holds at that edge.
From that beat to the tile's 1,936th, ``in_ready`` stays high, and no settings capture and no
closing of the block clock gate comes between. ``in_ready`` falls at the edge at which the 1,936th
beat is taken, so no beat of the next tile is taken before the block can start it.

============  =============  ============================================================
bits          field          notes
============  =============  ============================================================
15:0          R              FP16, current colour
31:16         G
47:32         B
95:48         normal-depth   depth FP16 [15:0], nx [25:16], ny [35:26], nz [45:36]
                             (signed 10-bit, 511 is 1.0), [47:46] ignored
96 + 136 i    tap i          i = 0 .. 3 at (0, 0), (1, 0), (0, 1), (1, 1) of the
                             footprint: R, G, B (48), m1 (16), m2 (16), normal-depth
                             (48), length (8), from the low end
649:640       fx             unsigned, units of 1/1024
659:650       fy
663:660       previous       tap inside the previous frame, one bit a tap (bit 660 is tap
                             0)
664           in frame       pixel inside the frame
665           tile start     first pixel of a tile
671:666       reserved       ignored
============  =============  ============================================================

``in_ready`` is low while the core is in reset, until the first settings capture after a core reset
has completed, while the block clock gate is closed (it opens on the registered ``in_valid``, so an
idle block answers a new tile a few cycles late), between tiles while a settings capture is pending,
and from the end of one tile's ingress until that tile's third pass has read its last tap (see
Tile timing). Within a tile the block never stalls ingress.

Colour egress
-------------

=============  =====  ======  ==================================================
port           dir    width   meaning
=============  =====  ======  ==================================================
``col_valid``  out    1       a beat is offered
``col_data``   out    64      R [15:0], G [31:16], B [47:32], variance [63:48], FP16
``col_first``  out    1       first beat of a tile (pixel (14, 14))
``col_ready``  in     1       the sink takes the beat
=============  =====  ======  ==================================================

256 beats a tile, over x and y in 14 .. 29 in raster order, from a FIFO whose output is a register.
The FIFO holds 8 entries in ``dnr_tile`` and 16 in ``dnr_tile4`` (four per lane), so with the output
register 9 or 17 beats can wait for the sink. Data and ``col_first`` hold while ``col_valid`` is
high and ``col_ready`` low. ``col_ready`` may stay low for any time. A group of the third pass gives
one beat per lane and starts only while the FIFO has room for its beats and for those of the groups
still in flight, so the third pass stops, and ingress of the next tile waits too. The beats are the exact
values of the specification, so the sink can check a tile against the reference model.

A tile counts as done, for TILE_COUNT and the busy bit of STATUS, when its last colour result has
entered the FIFO. That can be up to 8 beats (``dnr_tile``) or 16 beats (``dnr_tile4``) before the
last beat leaves the port.

History egress
--------------

==============  =====  ======  ==================================================
port            dir    width   meaning
==============  =====  ======  ==================================================
``hist_valid``  out    1       a beat is offered
``hist_data``   out    96      R [15:0], G [31:16], B [47:32] after pass 1, m1
                               [63:48], m2 [79:64] after the blend, length [87:80],
                               [95:88] zero
``hist_first``  out    1       first beat of a tile (pixel (14, 14))
``hist_ready``  in     1       the sink takes the beat
==============  =====  ======  ==================================================

The same 256 pixels in the same order, from its own FIFO of the same depth as the colour FIFO,
during the first pass. Back pressure on the history stream stops the first pass, so the colour
stream of the same tile follows later; the two streams are independent otherwise, and the order
between a history beat and a colour beat of different tiles is free.

Tile timing
-----------

The filter passes work in groups of one centre per lane, one group every 28 cycles, and each group
gives its results six cycles apart. With both sinks always ready, a colour beat therefore follows
the previous one after 6 cycles within a group and after 22 cycles (``dnr_tile``) or 10 cycles
(``dnr_tile4``) at the next group. The history beats of one row come in the same pattern, and the
16 rows follow each other one pass-1 row apart. Tiles offered back to back then run at a fixed
period, in which ``in_ready`` is high for 1,936 cycles and low for the rest. The figures below, in
``clk`` cycles, are from run 037, in which ``make interface-timing`` ran the testbench's ``workload``
test (seed 1) on the RTL of releases 1.2 and 2.1. From the first history beat on they count from the
edge at which the tile's last ingress beat (pixel (43, 43)) is taken. The last row is the first edge
at which a beat of the next tile can be taken, that is, the first edge that samples ``in_ready``
high again.

============================================  ==================  ==================
figure                                        ``dnr_tile``        ``dnr_tile4``
============================================  ==================  ==================
lanes                                         2                   4
tile period                                   42,497              22,361
``in_ready`` low in a period                  40,561              20,425
first history beat                            7,055               3,611
last history beat                             15,657              7,913
history rows (16 beats each) apart            560                 280
first colour beat                             37,033              18,689
last colour beat                              40,595              20,471
``in_ready`` high again for the next tile     40,562              20,426
============================================  ==================  ==================

The last colour beats of a tile leave after ``in_ready`` has risen for the next tile, since a new
tile's ingress starts once the third pass has read its last tap.

Handshakes
----------

Every stream is a valid/ready handshake. A beat (a pixel, or a byte on the
ring) is transferred at a rising clock edge at which valid and ready are both
high. Nothing else is a transfer, and a sender that drops valid before a
transfer has sent nothing.

The output streams (``col``, ``hist`` and ``ring_tx``) keep to the usual rule.
Once valid is high, it stays high with data and markers unchanged until the
beat is taken. The next beat can follow in the cycle after a transfer, so a
stream carries one beat every cycle while its ready is high and the block has
beats to send. Valid falls only at a transfer after which nothing is left to
send, or in reset. Outside reset, data and markers change only at an edge at
which a new beat is loaded, so they also keep their values while valid is low.

Each output stream leaves from an output register with storage behind it, and
its ready input drives only the load enable of that register and the pop of
the storage, a path of a few gates.

An example on ``ring_tx``, where byte B1 is refused twice:

======================  ====  ====  ====  ====  ====  ====  ====
ring_clk cycle          0     1     2     3     4     5     6
======================  ====  ====  ====  ====  ====  ====  ====
``ring_tx_valid``       1     1     1     1     1     1     0
``ring_tx_data``        B0    B1    B1    B1    B2    B3    B3
``ring_tx_ready``       1     0     0     1     1     1     any
transfer                B0    none  none  B1    B2    B3
======================  ====  ====  ====  ====  ====  ====  ====

The input streams may offer a beat in every cycle, and their sources keep the
same rule: valid stays high, with data unchanged, until the beat is taken. The
block's receivers do not rely on it, since they take no notice of valid while
their ready is low, so a source that withdraws a beat loses nothing but that
beat.

Register ring
-------------

The ring links the tiles of a GPU in a daisy chain. Each node receives packets
on ``ring_rx``, acts on those addressed to it, and passes every well-formed
packet on through ``ring_tx`` to the next node. The host sends at the start of
the chain and receives every packet back at its end. All ring ports are
sampled and driven on the rising edge of ``ring_clk``.

=================  ====  =====  ==============================================
Port               Dir   Width  Function
=================  ====  =====  ==============================================
``ring_rx_valid``  in    1      a byte is offered
``ring_rx_data``   in    8      the byte
``ring_rx_first``  in    1      the byte is the first of a packet
``ring_rx_last``   in    1      the byte is the last of a packet
``ring_rx_ready``  out   1      the node can take a byte
``ring_tx_valid``  out   1      a byte is offered
``ring_tx_data``   out   8      the byte
``ring_tx_first``  out   1      the byte is the first of a packet
``ring_tx_last``   out   1      the byte is the last of a packet
``ring_tx_ready``  in    1      the next node can take a byte
=================  ====  =====  ==============================================

Packet format
~~~~~~~~~~~~~

A packet is exactly four bytes. Byte 0 carries ``first`` and byte 3 carries
``last``. Bytes 1 and 2 carry neither.

====  ===========  ==================================================
Byte  Bits         Field
====  ===========  ==================================================
0     [7:0]        hop count
1     [7:6]        opcode: 0 write, 1 read, 2 response, 3 reserved
1     [5:0]        register address
2     [7:0]        data[7:0]
3     [7:0]        data[15:8]
====  ===========  ==================================================

Forwarding
~~~~~~~~~~

A node stores a whole packet before it sends any of it on. When the packet is
complete, the node handles it by its hop count:

=========  ==================  ==========  ============  =====================
Hop count  Opcode              Hop out     Opcode out    Data out
=========  ==================  ==========  ============  =====================
0          0 (write)           0xFF        2             unchanged
0          1 (read)            0xFF        2             the register's value
0          2 or 3              0           unchanged     unchanged
0xFF       any                 0xFF        unchanged     unchanged
1 to 0xFE  any                 hop - 1     unchanged     unchanged
=========  ==================  ==========  ============  =====================

A write with hop count 0 also writes the register if the address is a
writable one. Writes to read-only or unmapped addresses change nothing but are
still answered. A read of an unmapped address returns 0. Because each node
counts the hop down by one, the host addresses the n-th node downstream with
hop count n - 1, and a node that has acted sets the hop count to 0xFF so that
the rest of the chain passes the answer through.

For example, the host reads SIGMA_L of the second node by sending 0x01, 0x41,
0x00, 0x00. The first node passes on 0x00, 0x41, 0x00, 0x00. The second node
answers 0xFF, 0x81, 0x40, 0x00 (the reset value 64), and every later node
passes that on unchanged.

Malformed packets
~~~~~~~~~~~~~~~~~

A byte with ``first`` high always starts a new packet and abandons any packet
that was not yet complete. A byte without ``first`` that arrives outside a
packet is discarded. A packet is dropped, neither acted on nor passed on, when
``last`` comes on byte 0, 1 or 2, or does not come on byte 3. After a dropped
packet the node discards bytes until the next one with ``first`` high. After
a ring reset the node likewise discards bytes until one with ``first`` high.

Throughput and ``ring_rx_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A node holds up to two complete packets, and the output register of
``ring_tx`` holds one byte besides. A packet's bytes can enter the output
register from the cycle after the one in which its last byte was taken on
``ring_rx``. The register loads the next byte at every edge at which it is
empty or its byte is taken, as long as a complete packet has a byte left. A
packet that arrives at a node with nothing left to send is therefore offered
on ``ring_tx`` from the second cycle after the cycle in which its last byte was
taken, and the
bytes of one packet and of the packets behind it leave without gaps while
``ring_tx_ready`` is high.

With ``ring_tx_ready`` high, a node takes packets back to back at one byte a
cycle and sends them on at the same rate, and ``ring_rx_ready`` stays high. A
chain whose end is always ready therefore runs at one byte a cycle. When ``ring_tx``
is held off, the buffer fills and ``ring_rx_ready`` holds the sender off in
turn.

A packet counts as held from the second ``ring_clk`` cycle after the cycle in
which its last byte is taken on ``ring_rx``, up to and including the cycle in
which its byte 2 is taken on ``ring_tx``. Its byte 3 then waits in the output
register and no longer counts. Dropped packets are never held.
``ring_rx_ready`` is low in exactly the cycles that follow a cycle in which two
packets are held, and while the ring side is in reset (see Resets). It is high
in every other cycle.

An example with packets P0, P1 and P2 sent back to back and ``ring_tx_ready``
always high, where Pn.k is byte k of packet n:

=================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
ring_clk cycle     0     1     2     3     4     5     6     7     8     9
=================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
taken on rx        P0.0  P0.1  P0.2  P0.3  P1.0  P1.1  P1.2  P1.3  P2.0  P2.1
taken on tx                                      P0.0  P0.1  P0.2  P0.3  P1.0
packets held       0     0     0     0     0     1     1     1     0     1
=================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Registers
---------

Each node holds sixteen-bit registers. Bits that a register does not use read
as 0 and ignore writes.

=======  ==========  ======  =========  ===============================================
Address  Name        Access  Reset      Bits
=======  ==========  ======  =========  ===============================================
0x00     ID          RO      0xD7E1     [15:0] block identifier
0x01     SIGMA_L     RW      64         [7:0] luminance edge-stop scale, U4.4
0x02     SIGMA_Z     RW      16         [7:0] depth edge-stop scale
0x03     SIGMA_N     RW      128        [7:0] normal edge-stop scale
0x04     DEPTH_TOL   RW      102        [9:0] temporal depth tolerance, in 1/1024
0x05     NORMAL_THR  RW      922        [9:0] temporal normal threshold, in 1/1024
0x06     BUILD       RO      per build  [3:0] lanes, [11:4] 0, [15:12] metal revision
                                        (releases 1.2 and 2.1)
0x08     STATUS      RO      0b1x       [0] core busy, [1] change pending
0x09     TILE_COUNT  RO      0          [15:0] tiles completed, wraps at 0xFFFF
=======  ==========  ======  =========  ===============================================

Addresses 0x07 and 0x0A to 0x3F are unmapped. In releases 1.0, 1.1 and 2.0
0x06 is unmapped as well, so BUILD reads 0 there. Packets are handled one at
a time in the order of their arrival, so a read that follows a write to the
same register on the same node returns the written value.

Settings capture
~~~~~~~~~~~~~~~~

The ring registers 0x01 to 0x05 are not used by the core directly. The core
keeps its own copy, which it updates only between tiles, with the lane
pipeline drained, so that one tile is always processed with one set of
settings. We call the update a capture. The core takes one after each core
reset, and between tiles as soon as it sees a change pending, without waiting
for the next tile. With the nominal clocks the change flag (STATUS bit 1) of
an idle block is therefore cleared three ``ring_clk`` cycles after the edge
that handles the write, so a read that follows the write on the same node
returns bit 1 as 0.

That figure holds while a ``ring_clk`` period is longer than six ``clk``
periods. The core sees the flag within three ``clk`` edges of the write's edge
(see Minimum lengths). At the fourth the sequencer turns to the capture, at
the fifth it starts it, and at the sixth the request rises, so it is in place
before the first ``ring_clk`` edge after the write's. The ring side's
synchronizer takes the request at that edge and shows it at the second, and at
the third the ring side takes the snapshot and clears the flag. With a longer
``clk`` period the clear can come one or more ``ring_clk`` cycles later, and
bit 1 reads 1 until it does (see STATUS).

A change is pending from any write to 0x01 to 0x05, whether or not it changes
a value, and from the release of a ring reset. A capture runs as a four-phase
handshake. The core raises a request, the ring side copies its registers into
a snapshot, clears the change flag and raises an acknowledge, and the core
copies the snapshot into its settings registers and drops the request. The
snapshot is held steady until the next capture. A write in the same
``ring_clk`` cycle as the snapshot is not in the snapshot but leaves the
change flag set, so the core captures again before its next tile.

A ring write therefore takes effect from the next tile that the core starts
after the capture that follows the write. A write during a tile never changes
that tile. A write that completes close to the end of a tile may fall before
or after the capture at that tile boundary, so a testbench that needs a known
result writes while the core is idle, or leaves at least a tile between the
write and the tile that must see it.

BUILD
~~~~~

BUILD gives the number of filter lanes in bits [3:0] and the metal revision in
bits [15:12]. Bits [11:4] read 0. The value is wired into the layout and held
in no flop, so no reset changes it.

=======  =================  =====  ==============  ============
Release  Configuration      Lanes  Metal revision  BUILD
=======  =================  =====  ==============  ============
1.0      ``dnr_tile``       2      none            0 (unmapped)
1.1      ``dnr_tile``       2      none            0 (unmapped)
1.2      ``dnr_tile``       2      0               0x0002
2.0      ``dnr_tile4``      4      none            0 (unmapped)
2.1      ``dnr_tile4``      4      0               0x0004
=======  =================  =====  ==============  ============

A node that answers 0 is therefore a build from before BUILD, and software
cannot tell its lane count from the ring. The metal revision is 0 in both
releases. A later change made in metal alone raises it without touching the
lanes field, so revision 1 of the four-lane build would read 0x1004.

For example, the host reads BUILD of the first node of a chain of release 2.1
blocks by sending 0x00, 0x46, 0x00, 0x00, and the node answers 0xFF, 0x86,
0x04, 0x00.

A write to 0x06 is answered like any other write (hop count 0xFF, opcode 2,
data unchanged) and changes nothing. It sets no change flag, so STATUS bit 1
keeps its value and the core takes no settings capture for it.

STATUS
~~~~~~

Bit 0 follows the core's busy level through a two-flop synchronizer in the
ring domain. It shows a change at most three ``ring_clk`` cycles plus one
``clk`` cycle after the core makes it. The busy level rises at the edge at
which ``in_ready`` rises for a tile's first beat, before that beat arrives,
and stays high until the tile counts as done (see Colour egress). If ingress
closes again before a first beat is taken, the level falls one ``clk`` cycle
after ``in_ready``.

Bit 1 is the change flag itself. It is set by a write to 0x01 to 0x05 and by
a ring reset, and cleared when the core takes the snapshot. A read that
follows such a write on the same node returns bit 1 set unless a capture has
come in between.

TILE_COUNT
~~~~~~~~~~

Every tile that the core finishes is sent to the ring side as an event by a
second four-phase handshake, and TILE_COUNT increases by one at the
``ring_clk`` edge where the ring side acknowledges the event. The datapath
sections give the port event that ends a tile. An event reaches TILE_COUNT at
most four ``ring_clk`` cycles plus two ``clk`` cycles after its tile ends,
unless an earlier event is still being handed over. The core side holds one
event in flight and one pending. Tiles take far longer than a handover, so
events only queue while the ring side is in reset. A tile that ends while both
places are taken is not counted.

The count is kept across resets as follows.

* A ring reset clears TILE_COUNT. An event that the ring side had already
  acknowledged is not counted again. An event that was in flight or pending
  when the ring side entered reset, or that arose while it was in reset, is
  counted once after the release.
* A core reset drops the pending event and withdraws the request of an event
  in flight. An event that the ring side has acknowledged stays counted. An
  event whose request was raised less than four ``ring_clk`` cycles before the
  core reset acted may or may not be counted.
* No tile is ever counted twice.

Resets
------

``rst_n`` resets the core (``clk`` domain) and ``ring_rst_n`` the ring side
(``ring_clk`` domain). Both are active low and asynchronous at the pins. Each
passes through a two-flop synchronizer in its own domain, and the logic behind
it is then reset synchronously. Either reset can be applied alone, at any
time, also in mid-transfer.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Count the rising edges of a domain's clock from the first one that samples
its reset pin low as edge 0. Where the pin changes close to an edge, edge 0
may be that edge or the next. The synchronizer passes the reset on at edge 1,
and at edge 2 every flop of the domain takes its reset value. From edge 2 on,
every ready output and every valid output of the domain is low. A beat that an
input port takes at edge 1 or 2 is dropped with the rest of the domain's
contents. An output beat offered in the cycle before edge 2 may still be
taken, and is then the last beat of the stream before the reset.

The release is counted the same way, from the first edge that samples the pin
high as edge 0. The domain leaves reset at edge 1, its ready outputs can rise
at edge 2, and the first beat can be taken at edge 3. A beat offered in the
first cycle in which ready is high is taken and handled normally.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset stops every core port. ``in_ready``, ``col_valid`` and
``hist_valid`` go low. The ingress buffers, the lane pipeline and both egress
FIFOs are emptied, and a tile in progress is abandoned. The settings registers
of the core return to the reset values of the ring registers. ``in_ready``
stays low after the release until the first settings capture has completed,
so ingress also waits while the ring side is held in reset. The ring side goes
on forwarding packets and keeps its registers, and the core then captures the
ring's current values before its first tile.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset makes the ring ports idle (``ring_rx_ready`` and
``ring_tx_valid`` low) and drops every packet held in the node, also one that
is partly sent. The next node sees that packet cut short and discards it. The
registers return to their reset values, TILE_COUNT is cleared, and the change
flag is set from edge 2 of the ring reset on. The core therefore finishes the
tile in flight on its current settings and starts no new tile until it has
captured the reset values after the release. A capture that the core starts
while the ring side is in reset waits until the release. After the release the
node discards bytes until one with ``first`` high.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must last long enough for the handshakes between the domains to
return to idle. Every crossing goes through a two-flop synchronizer, so a
level reaches the other domain within three of its clock edges (one edge of
uncertainty in sampling, then two stages). With the nominal periods (0.943 ns
and 10 ns) a ``ring_clk`` period is longer than four ``clk`` periods, which
the derivations below use.

========================  ==========================================  =================
Reset                     Minimum time low                            At nominal clocks
========================  ==========================================  =================
``rst_n``                 4 ``ring_clk`` periods + 8 ``clk`` periods  48 ns
``ring_rst_n``            5 ``ring_clk`` periods                      50 ns
========================  ==========================================  =================

When both resets are applied together, each pin keeps its own minimum.

For ``rst_n``, the core drops both requests at edge 2. The ring side sees a
request low within three ``ring_clk`` edges and drops its acknowledge at the
next one, four ``ring_clk`` periods in all. The core sees that acknowledge low
within three ``clk`` edges. Two ``clk`` periods up to edge 2, three to see the
acknowledge, one to leave reset and two for sampling the pin at its fall and
at its rise make the eight ``clk`` periods.

For ``ring_rst_n``, the ring side may still raise an acknowledge at edge 1
before it drops it at edge 2. The core sees that acknowledge and drops its
request within four ``clk`` periods, which is before edge 2, and the ring
side's synchronizer shows the request low by edge 4. The ring side first reads
that synchronizer at the edge after it leaves reset, so the pin must be
sampled low at edges 0 to 2. Two more periods for sampling the pin at its fall
and at its rise make five ``ring_clk`` periods. The request that the ring side
then reads is the core's current one, so an event or a snapshot that was
already acknowledged is not taken a second time.
