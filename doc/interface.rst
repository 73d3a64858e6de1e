.. ===========================================================================
.. interface.rst : ports and registers of inola_cgra
.. ===========================================================================

==========================
Inola-CGRA interface
==========================

1. Top-level ports
==================

The array has two clock domains, the core (``clk``, 108 MHz) and the ring
(``ring_clk``, 27 MHz), which are asynchronous to each other. Every port is
sampled or launched on the rising edge of its clock. The table lists each
port of ``inola_cgra`` with its domain and budget.

========================  =====  ======  ========  ==================================================
Port                      Dir    Width   Clock     Function
========================  =====  ======  ========  ==================================================
``clk``                   in     1       \-        core clock, 9.259 ns
``rst_n``                 in     1       async     core reset, active low
``ring_clk``              in     1       \-        ring clock, 37.037 ns
``ring_rst_n``            in     1       async     ring reset, active low
``test_mode``             in     1       static    1 in test, bypasses reset synchronizers;
                                                   see the note below on a pulse
``scan_en``               in     1       clk       scan shift enable
``scan_in``               in     8       clk/ring  scan chain inputs (section 8)
``scan_out``              out    8       clk/ring  scan chain outputs (section 8)
``stream_in_valid``       in     1       clk       input sample valid
``stream_in_ready``       out    1       clk       input sample accepted
``stream_in_data``        in     16      clk       input sample
``stream_out_valid``      out    1       clk       output sample valid
``stream_out_ready``      in     1       clk       output sample accepted
``stream_out_data``       out    16      clk       output sample
``dma_req_valid``         in     1       clk       DMA request valid
``dma_req_ready``         out    1       clk       DMA request accepted
``dma_req_write``         in     1       clk       1 write, 0 read
``dma_req_addr``          in     13      clk       word address
``dma_req_wdata``         in     32      clk       write data
``dma_rsp_valid``         out    1       clk       read data valid
``dma_rsp_ready``         in     1       clk       read data accepted
``dma_rsp_rdata``         out    32      clk       read data
``ring_in_data``          in     8       ring_clk  ring byte in
``ring_in_frame``         in     1       ring_clk  first byte of a packet
``ring_in_valid``         in     1       ring_clk  byte valid
``ring_out_data``         out    8       ring_clk  ring byte out
``ring_out_frame``        out    1       ring_clk  first byte of a packet
``ring_out_valid``        out    1       ring_clk  byte valid
========================  =====  ======  ========  ==================================================

``test_mode`` is meant to be held for the whole of a test. A pulse of it in
functional operation, with ``scan_en`` low and both resets high, bypasses
the reset synchronizers for its cycles, and loads every context slot of
every PE with the whole word that its cluster's configuration input
register holds, bit 27 (``keep``) included (specification section 2.9); it
changes no other register. The register gates added for power take
``scan_en`` as test enable, so the own registers, active contexts,
accumulators and the DMA's held response keep their values across the
pulse.

Input and output delays at the top are 3.7 ns for ``stream_*``, 4.6 ns for
``dma_*`` and 14.8 ns for ``ring_*``, counted from the mean clock arrival at
the registers. Scan ports have 10 ns in the shift mode.

2. Valid/ready ports
====================

The stream and DMA ports use one handshake. A transfer takes place on each
rising edge of ``clk`` at which both ``valid`` and ``ready`` are high. A
sender holds ``valid`` and its data until the transfer. ``ready`` may depend
on nothing but registers of the array, so it can be high before ``valid``.
Every ready and valid output is driven from a register.

2.1 Stream ports
----------------

``stream_in`` accepts one sample per cycle and holds two entries at the pin.
Its samples enter the array on side A of ``u_cluster0``, on row 0 or row 1 as
the active configuration selects (section 6). ``stream_out`` drains side A of
``u_cluster3`` on the row that the active configuration selects, through two
entries at the pin, and can deliver one sample per cycle. Before the first
release both ports use row 0.

2.2 DMA port
------------

The DMA port reads and writes 32-bit words in a 13-bit word address space.

===================  ==================  ===========================================
Address              Target              Notes
===================  ==================  ===========================================
0x0000 to 0x0FFF     data banks 0 to 7   bank = addr[11:9], word = addr[8:0]
0x1000 to 0x13FF     context SRAMs 0, 1  SRAM = addr[9], word = addr[8:0]
0x1400 to 0x1FFF     none                writes are dropped, reads return 0
===================  ==================  ===========================================

A write is complete when it is accepted and gives no response. A read gives
one response on ``dma_rsp``, and responses return in request order. At most
four reads are outstanding. ``dma_req_ready`` is low while four reads wait
for their responses or while the response queue is full. A read that follows
a write to the same word returns the new data.

3. Reset
========

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and each takes
effect at the third rising edge of its own clock after it falls. They are
released through two-stage synchronizers, so the logic leaves reset at the
third rising edge after the pin rises. The pin is sampled at each rising
edge, so the logic stays in reset for as many cycles as the edges at which
the pin was low, one cycle at the least for a pulse that spans one edge. A
pulse that spans no rising edge has no effect. The clock must run while a
reset is held. Under ``test_mode`` both resets bypass their synchronizers
and act at once.

The table gives the state of each port while the logic behind it is in reset.

============================  ==============  ==============================
Port                          Core in reset   Ring in reset
============================  ==============  ==============================
``stream_in_ready``           0               unaffected
``stream_out_valid``          0               unaffected
``dma_req_ready``             0               unaffected
``dma_rsp_valid``             0               unaffected
``ring_out_valid``            unaffected      0
============================  ==============  ==============================

A core reset alone clears the core logic and leaves every SRAM's contents,
every context slot and the ring nodes as they are. The accumulators have
no reset, and the first release after a core reset clears them whatever
``keep`` says. The DMA port stays ready until the reset takes effect, so up
to two writes accepted in the cycles after ``rst_n`` falls can be lost with
the requests in flight. No other word
changes. The chip select and write
enable of each SRAM are forced inactive one cycle before the rest of the core
logic is reset, so that no SRAM writes during the assertion. Ring packets
keep passing. A ring write to a core register during a core reset is refused
(section 5.3).

A ring reset alone clears every ring node and the core side of each ring
handshake. The core keeps running, and core registers keep their values. A
handshake in flight when the ring reset falls is dropped, and its held data
has no reset, so a core register never loads a value that nobody wrote.

Each domain sees the other's reset through a synchronizer on its own clock,
so the copy changes only at its own rising edges. The core side of the
handshakes enters reset at the second rising edge of ``clk`` after the ring
reset takes effect and leaves it at the fourth after the ring reset ends.
The ring nodes see a core reset the same way on ``ring_clk``: from the
second rising edge after it takes effect to the fourth after it ends. Each
of these is one edge later when the change meets the setup window of that
edge. A core register therefore takes either the whole written value or
nothing.

4. Ring
=======

4.1 Packets
-----------

The ring is a byte-wide daisy chain of seven nodes clocked by ``ring_clk``.
Every node registers each byte once, so a byte takes one ``ring_clk`` cycle
per node. A packet is four valid bytes in consecutive cycles, the first with
``frame`` high.

=====  ===========  ===============================================================
Byte   Bits         Content
=====  ===========  ===============================================================
0      7            1 write, 0 read
0      6:4          node number
0      3            acknowledge, set by the addressed node
0      2            refused, set by the addressed node
0      1:0          0
1      7:0          register address
2      7:0          data bits 15:8 (the node puts read data here)
3      7:0          data bits 7:0
=====  ===========  ===============================================================

The node whose number matches and that sees the acknowledge bit clear acts on
the packet and sets the bit. Other nodes pass it unchanged. A read of an
address that the node lacks returns 0, and a write to it is acknowledged and
dropped. A write to an address of 0x20 to 0x2F that the node lacks runs the
handshake of section 5.3 and is dropped in the core. A packet that comes back with the acknowledge bit clear named no
node. Bytes with ``valid`` low are ignored, and may stand between packets but
never inside one.

The nodes are visited in this order: ``u_cluster0`` (node 0), ``u_cluster1``
(node 1), the top's manager node (4), memory node (5) and system node (6),
then ``u_cluster3`` (node 3) and ``u_cluster2`` (node 2). The latency from
``ring_in`` to ``ring_out`` is 9 ``ring_clk`` cycles: one for each node and
one for each pin register. The lanes that carry the ring through clusters
hold no register.

4.2 Register kinds
------------------

Ring registers are 16 bits wide. Each node holds three kinds.

* Ring registers live in the ring domain and respond at once.
* Core control registers (0x20 to 0x2F) live in the core domain. A write is
  carried by a request/acknowledge handshake with held data, and takes about
  eight ``ring_clk`` cycles. Reads of these addresses return 0; their values
  appear in the snapshot.
* Snapshot registers (0x10 to 0x1F) hold core values captured by a write to
  ``SNAP``. They have no reset, so they are undefined until the first
  snapshot. Neither reset changes them. They are stable until the next snapshot, which must wait until
  ``STATUS.busy`` is clear.

5. Ring registers
=================

5.1 Registers of every node
---------------------------

==========  ======  ==========  ====================  ===========================================
Address     Name    Access      Reset                 Function
==========  ======  ==========  ====================  ===========================================
0x00        ID      RO          0x0C00 + node         node number
0x01        STATUS  RO, W1C     0x0000                bit 0 core in reset, bit 1 refused (sticky,
                                                      write 1 to clear), bit 2 busy
0x02        SNAP    WO, core    \-                    any write captures the node's snapshot
==========  ======  ==========  ====================  ===========================================

A read of SNAP returns 0.

5.2 Node registers
------------------

Cluster nodes (0 to 3).

==========  ===============  ==========  =======  =============================================
Address     Name             Access      Reset    Function
==========  ===============  ==========  =======  =============================================
0x10        RELEASES         snapshot    \-       releases received since core reset
0x11        RELEASE_STAMP    snapshot    \-       cycle counter at the last release received
0x12        CLUSTER_STATE    snapshot    \-       bit 0 release parity, bits 3:1 active slot,
                                                  bit 4 a slot is active, bits 11:8 PE_ENABLE
0x20        PE_ENABLE        WO, core    0x0F     bit i enables PE i. A disabled PE has its
                                                  clock gated and neither fires nor routes.
                                                  It still takes configuration words,
                                                  releases and bank responses
==========  ===============  ==========  =======  =============================================

The PE_ENABLE field has one bit for each PE of the cluster, so its width is
``PES_PER_CLUSTER`` (4). Bits 15:4 of a PE_ENABLE write are ignored, and bits
15:12 and 7:5 of CLUSTER_STATE read 0.

The manager node (4).

==========  ===============  ==========  =======  =============================================
Address     Name             Access      Reset    Function
==========  ===============  ==========  =======  =============================================
0x10        MGR_STATE        snapshot    \-       bit 0 loading, bit 1 program ended, bits 4:2
                                                  slots loaded and not released, bit 5 own
                                                  values pending, bits 10:6 the configuration
                                                  being loaded, or after the last one its
                                                  next field
0x11        RELEASES         snapshot    \-       releases issued since core reset
0x12        RELEASE_STAMP    snapshot    \-       cycle counter when the last release was issued
0x13        EVENTS           snapshot    \-       events counted toward the next release; it
                                                  stops at the active configuration's event
                                                  count
0x20        START            WO, core    \-       bits 4:0 first configuration. Starts loading
                                                  if the manager is idle, else ignored
==========  ===============  ==========  =======  =============================================

The memory node (5).

==========  ===============  ==========  =======  =============================================
Address     Name             Access      Reset    Function
==========  ===============  ==========  =======  =============================================
0x10        STREAM_IN        snapshot    \-       samples accepted on ``stream_in``
0x11        STREAM_OUT       snapshot    \-       samples delivered on ``stream_out``
0x12        BANK_WAITS       snapshot    \-       cycles in which the head of a crossbar port
                                                  (a cluster's queue or the DMA) was not
                                                  granted
==========  ===============  ==========  =======  =============================================

The system node (6).

==========  ===============  ==========  =======  =============================================
Address     Name             Access      Reset    Function
==========  ===============  ==========  =======  =============================================
0x10        CYCLE            snapshot    \-       core cycle counter at the snapshot
==========  ===============  ==========  =======  =============================================

Every counter is 16 bits wide and wraps. The cycle counters of the clusters
and the top all leave reset on the same edge and count every ``clk`` cycle,
so stamps from different nodes can be compared.

5.3 Crossing rules
------------------

A write to a core control register or to ``SNAP`` starts a handshake and sets
``STATUS.busy``. The node must set the refused bit in byte 0 before it has
seen the address, so it refuses every write addressed to it, sets
``STATUS.refused`` and leaves the core untouched, when

* ``STATUS.busy`` is set, or
* the core is in reset (``STATUS`` bit 0).

Note that a write-1-to-clear of ``STATUS`` is refused too in these states.

If the core enters reset while a handshake is pending, the node abandons it,
clears busy and sets ``STATUS.refused``. The core side of every handshake
accepts a request only after it has seen the request low since the last reset
of either domain.

The node reads the core reset (``STATUS`` bit 0) only at rising edges of
``ring_clk``, from the second edge after the core reset takes effect to the
fourth after it ends (section 3). Every write is therefore either carried to
the core, refused with the refused bit in byte 0 and ``STATUS.refused`` both
set, or abandoned in a core reset with ``STATUS.refused`` set. A host waits
for ``STATUS`` bit 0 to clear after a core reset before it writes to the
core again.

6. Configuration memory
=======================

The two context SRAMs hold 32 configurations of 32 words. Configuration c
lies at DMA address 0x1000 + 32c. Word 0 holds the settings, words 1 to 16
the PE words for PEs 0 to 15, and words 17 to 31 are not read. The count of
PE words is four times ``PES_PER_CLUSTER``.

=======  ==========================================================================
Bits     Settings word field
=======  ==========================================================================
0        kind: 0 the PE words are contexts, 1 they are own-register values
1        last: the manager loads no configuration after this one
6:2      next: the configuration loaded after this one
7        stream_in row: the row of ``u_cluster0`` that ``stream_in`` feeds
8        stream_out row: the row of ``u_cluster3`` that ``stream_out`` drains
10:9     event cluster: the cluster whose events release the next slot
15:11    0
31:16    event count: events that release the next slot, 0 for at once
=======  ==========================================================================

PE word i is for PE (i mod 4) of cluster (i div 4). Fields 7 to 31 of a
configuration of own-register values are not used. The context format is
given in the specification (section 2.3).

Release 1.5 gives bit 27 of a context the meaning ``keep``: at a release
into a context with ``keep`` set, the PE's accumulator is not cleared, so a
``MAC`` sum can run on over several configurations, through contexts of
other operations in between. Release 1.4 reserved the bit and reads it as
0 whatever is written, and a program with bit 27 at 0 in every context
runs the same on both releases. The release rules are in the specification
(section 2.9).

7. Requests that meet
=====================

The table gives the outcome wherever two requests can meet on one address or
resource.

==============================================  ============================================
Case                                            Outcome
==============================================  ============================================
Two ports request one bank in one cycle         Round robin over ports 0 to 3 (clusters) and
                                                4 (DMA), from the port after the last one
                                                served. The other waits, and so does every
                                                later request of its port.
A PE and the DMA access one word                Served in the bank's grant order. A read
                                                granted first returns the old data.
A read and a write of one word, same port       In issue order. The read sees the write if
                                                it was issued after it.
A read and a write of one word, two ports       Order free: as granted by round robin.
Two PEs of one cluster request in one cycle     Round robin over the four PEs. The other
                                                waits in its request register.
A store, then a load of that word by another    The load sees the store if it is issued
PE                                              after the store's completion packet.
The DMA and the manager on a context SRAM       The DMA goes first, the manager waits a
                                                cycle.
A DMA write to a configuration being loaded     Order free: the manager reads either word.
A ring write to a core register while the       The core register takes the ring value at
core updates it                                 the handshake. PE_ENABLE has no core writer.
An event and a release in one cycle at the      The event carries the parity that the
cluster                                         cluster had before the release, and is not
                                                counted toward the new slot.
Two PEs of one cluster raise events in one      One event is sent.
cycle
A release and a configuration word in one       Both act; the word never targets the slot
cycle                                           being activated. Under ``test_mode`` every
                                                slot takes the word, and the new context
                                                is still the slot's word from before the
                                                edge (specification, section 2.9).
A release and a ``MAC`` completing in one       With ``keep`` at 0 in the new context the
cycle in a PE                                   release wins: the accumulator is cleared
                                                and the ``MAC`` result still leaves. With
                                                ``keep`` at 1 both act: the product adds
                                                into the kept accumulator. The first
                                                release after a core reset clears it
                                                whatever ``keep`` says.
==============================================  ============================================

8. Scan
=======

Every flop is on a scan chain of its own clock. With ``test_mode`` and
``scan_en`` high, each chain shifts one bit at every rising edge of its
clock, from ``scan_in[k]`` toward ``scan_out[k]``. ``scan_in`` is sampled at
the rising edge. ``scan_out`` of chains 0 to 5 leaves a lockup latch and is
valid from the falling edge until the next rising edge. Chains 6 and 7 end
on a flop, so their ``scan_out`` changes after the rising edge and holds
until the next one. The table gives the contents of each chain in shift order.

=====  ============  ==============================================================
Chain  Clock         Contents
=====  ============  ==============================================================
0-4    ``clk``       chain k of ``u_cluster0`` and ``u_cluster1``, one stage flop,
                     chain k of ``u_cluster3`` and ``u_cluster2``
5      ``ring_clk``  chain 5 of ``u_cluster0``, ``u_cluster1``, ``u_cluster3`` and
                     ``u_cluster2``
6      ``clk``       the top's flops on ``clk``
7      ``ring_clk``  the top's flops on ``ring_clk``
=====  ============  ==============================================================

A chain's length is the number of its flops. A lockup latch adds no bit,
and the stage flop of chains 0 to 4 adds one.

Both test controls open clock gates. ``test_mode`` opens those of the
context slots, of every PE, of the SRAM input registers and of the SRAM
clock pins. Behind them only the context slots change, since they load the
configuration bus in every cycle while ``test_mode`` is high (specification,
section 2.9). ``scan_en`` opens the gates of the top's idle register groups
(specification, section 4.8), whose registers then load in every cycle, so
``scan_en`` must be low in functional operation.
