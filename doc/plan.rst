.. ===========================================================================
.. plan.rst : Inola-CGRA specification, floorplan and clocking
.. ===========================================================================

===============================
Inola-CGRA specification
===============================

1. Overview
===========

Inola-CGRA is a 2 x 8 mesh of 16 dataflow processing elements (PEs) in the
sky130hd library, clocked at 108 MHz at the ss_100C_1v60 corner. Four copies
of one hardened partition, ``cgra_cluster`` (instances ``u_cluster0`` to
``u_cluster3``, west to east), hold four PEs each. The top level,
``inola_cgra``, holds eight 512 x 32 data banks behind a 5 x 8 crossbar, a
configuration manager with two 512 x 32 context SRAMs, the DMA controller,
the stream ports, three ring nodes, and the reset synchronizers. The ports
and ring registers are given in the interface document.

PEs exchange 16-bit data packets and 1-bit event packets over valid/ready
links. Every link starts at a registered output segment of a PE, so a packet
moves from one PE to the next in one cycle. A PE fires when its operands are
present and every output that it will use can accept. Each PE can complete
one multiply-accumulate per cycle, so the array does 16 per cycle, enough
for a 16-tap FIR filter at one sample per cycle.

The RTL was frozen at commit cabf4f6, at four PEs a cluster with the
hierarchical scan chains, and the outline of section 5.1 is fixed with it.
Release 1.4 moved the freeze to commit c577740, the last RTL change of the
revision for power, whose reason is the power report of release 1.3 (run
record of the power breakdown): the clock gates of the SRAMs and of the
idle register groups (sections 4.8 and 6). The bench and its cases stay as
released and judge the revised RTL. The mutant and coverage runs and both
levels' layouts are made on the frozen RTL. After the freeze an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

Release 1.5 gave context bit 27, reserved until then, a meaning:
``keep``, which holds the accumulator across a release (sections 2.3 and
2.9), as a functional ECO on the frozen design. Release 1.6 takes ``keep``
into the RTL and mends three faults: the configuration manager's rule for
own-register values (section 4.3) and the two cross-domain reset copies
(section 4.7). Its RTL is that of commit a41eeec, from which both levels
are laid out again.

The table gives the clocks.

==============  ==========  =========  =========================================
Clock           Period      Domain     Registers
==============  ==========  =========  =========================================
``clk``         9.259 ns    core       PEs, crossbar, banks, manager, DMA, streams
``ring_clk``    37.037 ns   ring       ring nodes, core-to-ring handshakes
==============  ==========  =========  =========================================

2. Processing element
=====================

2.1 Structure
-------------

A PE contains the following parts.

=====================  =====================================================
Part                   Content
=====================  =====================================================
Operand buffer A       six entries of 16 bits, first in first out
Operand buffer B       two entries of 16 bits
Event buffer           two entries of 1 bit
Contexts               eight slots of 32 bits, one of them active
Own register C         16 bits, with a 16-bit shadow register
Stage 1                ALU result or 32-bit product, with the operation's
                       output set, B operand and event
Stage 2                shift, add and accumulate, writing the outputs
Accumulator            40 bits
Output segments        N, S, A-ward, B-ward, two entries each, for data
                       and for events
Request register       one bank request
Response buffer        two entries of 16 bits
=====================  =====================================================

Directions are north (N), south (S), A-ward and B-ward. A-ward points to
side A of the cluster, which is the side away from the memory region.

2.2 Firing
----------

An active context whose operation is not ``NOP`` fires in a cycle when all
of the following hold.

* Each operand that the operation uses is present: the head of its buffer
  when the select names a link, always when it names C or zero.
* The event buffer holds a packet, if the context selects an event input.
* Stage 1 is empty, or it moves to stage 2 in this cycle.
* Every segment of the forward set can accept, if forwarding is on fire.
* No operation that writes C is in stage 1, and no ``LOAD`` or ``STORE``
  whose result writes C is in flight, if an operand selects C or the
  operation is ``MADD``.
* For ``LOAD`` and ``STORE``, the request register is empty or is taken by
  the cluster's arbiter in this cycle, and a response entry is free
  (section 2.8).

Firing takes the operands from their buffers and loads stage 1 at the end of
the cycle. Stage 1 moves to stage 2 when every segment of the output set can
accept, and holds otherwise. Stage 2 writes the output segments, C and the
accumulator at the end of that cycle. A segment can accept when it holds
fewer than two packets.

2.3 Context format
------------------

A context is one 32-bit word.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
4:0      op           operation (section 2.4)
7:5      asel         source of A (section 2.5)
10:8     bsel         source of B
15:11    outset       bit 11 N, 12 S, 13 A-ward, 14 B-ward, 15 C
19:16    fwdset       bit 16 N, 17 S, 18 A-ward, 19 B-ward
20       fwdfire      0 forward on arrival, 1 forward on fire
23:21    evsel        event input: 0 none, 1 N, 2 S, 3 A-ward, 4 B-ward
24       evemit       send an event packet with each result
25       preload      put one zero packet into buffer B at the release
26       raise        raise the cluster event at each firing
27       keep         keep the accumulator at the release into this
                      context (section 2.9)
31:28    shift        shift amount s
=======  ===========  =====================================================

Release 1.4 reserved bit 27 and reads it as 0 whatever is written. In
release 1.5 it is ``keep``, and a program whose contexts all have it at 0
behaves exactly as in release 1.4.

Values of ``asel``, ``bsel`` and ``evsel`` not listed, and unused operation
codes, make the context act as ``NOP``.

2.4 Operations
--------------

Arithmetic is two's complement and wraps at 16 bits unless stated. The
product P = A x B or A x C is the signed 32-bit product.

======  ========  =================================================  ========
Code    Name      Result                                             Operands
======  ========  =================================================  ========
0       NOP       none; the PE only routes (section 2.6)             \-
1       PASS      A                                                  A
2       ADD       A + B                                              A, B
3       SUB       A - B                                              A, B
4       AND       A and B                                            A, B
5       OR        A or B                                             A, B
6       XOR       A xor B                                            A, B
7       NOT       not A                                              A
8       SHL       A shifted left by B[3:0]                           A, B
9       SHR       A shifted right by B[3:0], zero fill               A, B
10      SRA       A shifted right by B[3:0], sign fill               A, B
11      EQ        1 if A = B, else 0                                 A, B
12      NE        1 if A /= B                                        A, B
13      LT        1 if A < B, signed                                 A, B
14      LE        1 if A <= B, signed                                A, B
15      GT        1 if A > B, signed                                 A, B
16      GE        1 if A >= B, signed                                A, B
17      MUL       bits 15:0 of (A x B) >> s, arithmetic shift        A, B
18      MADD      B + bits 15:0 of ((A x C) >> s)                    A, B
19      MAC       acc = acc + A x B; result bits 15:0 of acc >> s    A, B
20      LOAD      the half-word at address A (section 2.8)           A
21      STORE     writes B at address A; result is B                 A, B
======  ========  =================================================  ========

Compare results are 0 or 1, and the event packet of a compare carries the
same bit.

2.5 Operand sources
-------------------

===========  =========================================================
Select       Source
===========  =========================================================
0            N link
1            S link
2            A-ward link
3            B-ward link
4            own register C, always present
5            zero, always present
===========  =========================================================

Each input link feeds at most one consumer of the active context: buffer A,
buffer B or the event buffer. A link that no consumer selects is not
accepted, and its packets wait in the neighbor's segment. An operation that
does not use B does not accept the link of ``bsel``. ``asel`` and ``bsel``
must name different links, and a context where they name the same link
never fires.

2.6 Outputs and forwarding
--------------------------

A result goes to every direction of ``outset`` in one cycle, and to C if bit
15 is set. An empty ``outset`` discards the result.

``fwdset`` sends a copy of each A packet to other neighbors.

* With ``fwdfire`` = 0 the copy is made when the packet leaves its link and
  enters buffer A. The link is accepted only when buffer A and every segment
  of ``fwdset`` can accept.
* With ``fwdfire`` = 1 the copy is made when the PE fires, from the operand
  that it takes. The copy reaches the segment one cycle before the result
  would.
* With ``asel`` naming C or zero, ``fwdfire`` = 1 copies that value at each
  firing, and ``fwdfire`` = 0 makes no copy.
* Under ``NOP`` the packet does not enter buffer A. It passes from the link
  named by ``asel`` straight into the segments of ``fwdset``, and an event on
  the link named by ``evsel`` passes into the event segments of ``fwdset``.

Under ``NOP`` with an empty ``fwdset`` the link is not accepted.
``outset`` and ``fwdset`` must not share a direction. Where they do, the
result is written first and the copy waits.

2.7 Events
----------

Events are 1-bit packets on a second set of links with the same segments and
handshake as data. With ``evsel`` set, the PE fires only with an event
present and takes it. An event of value 0 cancels the firing's effect: no
result, no copy on fire, no write of C or the accumulator and no raised
event. An event of value 1 lets the firing act normally.

With ``evemit`` set, each firing also sends an event packet to the event
segments of the directions in ``outset``. It carries the compare result for
compare operations, else the value of the event taken, or 1 when there is
none. A cancelled firing still sends its event packet (value 0).

With ``raise`` set, each firing that is not cancelled raises the cluster
event (section 3.4).

2.8 Bank access
---------------

A PE addresses half-words. Address A[12:0] selects bank A[12:10], word
A[9:1] and half A[0] (0 for bits 15:0 of the word). ``LOAD`` and ``STORE``
fire into the request register. Each request has one response, which the
crossbar returns in issue order: the read data for a load, the written value
for a store. The response enters the response buffer, and its head goes to
the outputs of ``outset`` when every segment can accept. So the result of a
store is its completion: it leaves the PE only after the bank has written
the value.

A PE may fire a request only while its requests in flight and its responses
held number fewer than two. A response therefore always finds a free entry,
and a PE alone has at most two requests in flight. ``evsel`` is ignored for
``LOAD`` and ``STORE``. Their result goes to every part of ``outset``, C
included, with an event of value 1 when ``evemit`` is set, and
``fwdfire`` copies the address operand when the request fires. A response
leaves under the ``outset`` of the firing that issued it, even after a
release.

2.9 Release
-----------

A release makes the next slot active (slot 0 after reset, then slot + 1
modulo 8). At the same edge the PE

* copies the shadow register into C if own-register values are pending,
* clears the accumulator, unless the new context has ``keep`` set,
* appends one zero packet to buffer B if the new context has ``preload`` set.

A release does not flush buffers or segments. A program issues it once the
previous configuration's packets have drained. Before the first release no
context is active and the PE neither fires nor routes.

Where a release meets other updates at one edge, the release wins: with
``keep`` at 0 the accumulator is cleared even if a ``MAC`` completes at
that edge (its result still leaves), and the shadow copy wins over a write
of C by a result. A shadow write in the cycle of a release stays pending
for the next release. A preload that finds buffer B full waits, and B takes
no packet from its link until the zero is in.

The accumulator has no reset, and no context is active before the first
release after a core reset, so that release clears it whatever ``keep``
says. The table gives the accumulator after a release edge.

=============================  ======  ===============================================
Release                        keep    Accumulator after the edge
=============================  ======  ===============================================
first after a core reset       0 or 1  0
any later release              0       0, even if a ``MAC`` completes at the edge
any later release              1       unchanged, plus the product of a ``MAC`` that
                                       completes at the edge
=============================  ======  ===============================================

``keep`` acts whatever the new context's operation. Only ``MAC`` reads or
writes the accumulator, so a context of another operation with ``keep``
set carries the sum unchanged to the next ``MAC`` context, which adds to
it if it has ``keep`` set too. A ``MAC`` that is in stage 1 at the release
completes after it, under the output set it fired with, and adds its
product to the accumulator that the release left.

The new context, ``keep`` and ``preload`` included, is the word that its
slot holds before the release edge, or a configuration word addressed to
that slot in the release cycle (the write bypass of the active context
register).

Context slots are written through their clock gates, which ``test_mode``
holds open, so configuration writes are made with ``test_mode`` low: in
every cycle in which ``test_mode`` is high, every slot of every PE takes
the whole word that its cluster's configuration input register holds,
bit 27 included, whether or not a word is written. A pulse of
``test_mode`` changes no other state of a PE: the own register, the active
context and the accumulator load only under their own enables (section
6), and a pulse between own register writes and their release leaves the
taps as written. A release at an edge at which ``test_mode`` loads the
slots does not see that load. Unless the word is addressed to the slot
being activated, the new context is the slot's word from before the
edge, as in release 1.4.

2.10 Timing
-----------

The table gives the edges of one firing that sends its result to a
neighbor. Edge 0 ends the cycle in which the PE fires.

=====  =================================================================
Edge   Register loaded
=====  =================================================================
0      stage 1; the copy of a forward on fire; the request register
1      stage 2 writes the output segment, C and the accumulator
2      the neighbor's operand buffer
=====  =================================================================

The neighbor can fire in the cycle after edge 2. A packet forwarded on
arrival, or routed under ``NOP``, enters the segment at the same edge at
which it leaves its link, and reaches the next PE's buffer one edge later.
A ``LOAD`` result enters the output segment one edge after its response
enters the response buffer.

3. Cluster
==========

3.1 Mesh
--------

A cluster holds ``PES_PER_CLUSTER`` PEs (4) in two rows of two columns.
PE i sits in row i div 2 and column i mod 2, counted from side A. Row 0 is
north. Side B faces the memory region. The west clusters are placed as
drawn, with side A to the west, and the east clusters are mirrored, with side
A to the east. A configuration therefore names directions by side, and the
array's column of a PE is 2c + j in clusters 0 and 1 and 2c + 1 - j in
clusters 2 and 3, for cluster c and column j. The array has 8 columns.

Links between PEs of one cluster are internal. The links of the PEs at
column 0 leave on side A and those at column 1 on side B, one data and one
event link each way for each row.

3.2 Ports
---------

The cluster's ports are listed by group. ``S`` is ``a`` or ``b`` for the
side and ``R`` is 0 or 1 for the row.

=================================  ======  ======  ====  ==============================================
Port                               Dir     Width   Side  Function
=================================  ======  ======  ====  ==============================================
``clk``, ``ring_clk``              in      1       B     clocks
``rst_n``                          in      1       B     core reset, synchronized by the top
``ring_rst_n``                     in      1       B     ring reset, synchronized by the top
``core_rst_ring_n``                in      1       B     core reset synchronized to ``ring_clk``
``ring_rst_core_n``                in      1       B     ring reset synchronized to ``clk``
``scan_en``, ``test_mode``         in      1       B     test controls
``cluster_id``                     in      2       B     cluster number, tied in the top
``SR_in_valid/_data/_ready``       mixed   1/16/1  S     data link into row R
``SR_out_valid/_data/_ready``      mixed   1/16/1  S     data link out of row R
``SR_ev_in_valid/_data/_ready``    mixed   1/1/1   S     event link into row R
``SR_ev_out_valid/_data/_ready``   mixed   1/1/1   S     event link out of row R
``bank_req_valid``                 out     1       B     request valid
``bank_req_write``                 out     1       B     1 store, 0 load
``bank_req_tag``                   out     2       B     PE number
``bank_req_addr``                  out     13      B     half-word address
``bank_req_data``                  out     16      B     store data
``bank_req_credit``                in      1       B     one request slot freed at the crossbar
``bank_rsp_valid``                 in      1       B     response valid
``bank_rsp_write``                 in      1       B     response to a store
``bank_rsp_tag``                   in      2       B     PE number
``bank_rsp_data``                  in      16      B     read data or stored value
``cfg_valid``                      in      1       B     configuration word valid
``cfg_cluster``                    in      2       B     target cluster
``cfg_pe``                         in      2       B     target PE
``cfg_kind``                       in      1       B     0 context slot, 1 shadow register
``cfg_slot``                       in      3       B     target slot
``cfg_data``                       in      32      B     word
``cfg_release``                    in      1       B     release
``event_valid``                    out     1       B     cluster event
``event_parity``                   out     1       B     release parity of the event
``ring_node_in_*``                 in      10      A     ring bytes into the node (data 8, frame, valid)
``ring_node_out_*``                out     10      B     ring bytes out of the node
``scan_in``                        in      6       A     scan chains into the cluster (section 6)
``scan_out``                       out     6       B     scan chains out of the cluster
=================================  ======  ======  ====  ==============================================

A PE number is as wide as a PE index of the cluster, 2 bits for four PEs
and 3 for five or six.

Each cluster also carries one lane of every long bus, which passes through it
without logic. The A-side end of a lane lies level with the cluster's own
port of that bus on side B, so that two abutting clusters connect straight
across their channel.

====================================  =====  =======  ===================================
Lane ports                            In     Out      Bus carried
====================================  =====  =======  ===================================
``lane_req_*`` (33 bits)              A      B        bank request of the A-side neighbor
``lane_credit``                       B      A        its credit
``lane_rsp_*`` (20 bits)              B      A        its response
``lane_cfg_*`` (42 bits)              B      A        configuration bus
``lane_event_*`` (2 bits)             A      B        cluster event of the neighbor
``lane_ring_*`` (10 bits)             B      A        ring return
``lane_scan`` (6 bits)                B      A        scan return
====================================  =====  =======  ===================================

The ports are named ``lane_X_in_*`` and ``lane_X_out_*`` after the bus X.
In the end clusters the lane inputs are tied off in the top and the lane
outputs are left open.

3.3 Bank port
-------------

Each PE has a request register. The cluster's arbiter takes one of them per
cycle in round robin over the PEs, from the PE after the last one taken,
while it holds a crossbar credit. It loads the request, tagged with the PE
number, into the port register at the next edge and frees the PE's request
register at that edge. The cluster holds four credits after reset, spends
one for each request sent and regains one for each ``bank_req_credit``
pulse. Responses are registered at the port and written into the response
buffer of the PE that the tag names one edge later.

3.4 Configuration, release and events
-------------------------------------

The configuration bus is registered at the cluster input. A word whose
``cfg_cluster`` equals ``cluster_id`` is written at the next edge into slot
``cfg_slot`` of PE ``cfg_pe`` (``cfg_kind`` = 0) or into its shadow register
(``cfg_kind`` = 1), which marks own-register values pending. A release
reaches every PE of the cluster at the next edge and toggles the cluster's
release parity there.

The cluster event is the OR of the ``raise`` pulses of its PEs in one cycle,
registered with the release parity in force in that cycle.

3.5 Ring node and counters
--------------------------

The cluster's ring node is the node of the interface document, with the node
number equal to ``cluster_id``. The cluster holds a 16-bit cycle counter and
records the release count and stamp when a release enters the input
register.

4. Top level
============

4.1 Crossbar and banks
----------------------

The crossbar has five ports: the four clusters and the DMA. Each cluster
port ends in a four-entry queue at the band end nearest to its cluster,
whose head alone can be granted, so that a port's requests are served in
order. A credit pulse is sent back each time an entry leaves the queue.
Each bank has a round-robin arbiter over the five port heads that target it.

The bank input register drives the SRAM pins and is loaded when the bank
grants a request. The SRAM latches the address at the next rising edge and
returns data after the falling edge. The SRAM's clock pin is gated by the
registered chip select, so the macro sees a rising edge only in a cycle in
which it samples an access, and its output holds the last read between
accesses. The bank output register takes the data at the following rising
edge, with the tag, port and write flag carried alongside, and loads only
then. A store's response carries the stored half-word. From the bank
output register a response reaches the band-end response register of its
port, then the cluster. Every bank lies one register stage from each band
end, so the latency of a port is the same for every bank.

4.2 Bank read timing
--------------------

The table gives the edges of a read from a PE of ``u_cluster0`` to bank 7,
without contention. Edge 0 loads the PE's request register.

=====  =====================================  ==============================
Edge   Register                               Place
=====  =====================================  ==============================
0      PE request                             ``u_cluster0``
1      port register                          ``u_cluster0``, side B
2      crossbar queue                         band, west end
3      bank input (drives the SRAM pins)      beside bank 7
4      SRAM latches the address               bank 7
5      bank output (half-cycle path)          beside bank 7
6      crossbar response                      band, west end
7      port response                          ``u_cluster0``, side B
8      PE response buffer                     ``u_cluster0``
=====  =====================================  ==============================

The latency is 8 cycles, against the limit of 9.

4.3 Configuration manager
-------------------------

The manager is started by a ring write to ``START``. It then loads
configurations in order, from the one named in ``START`` through the
``next`` field of each settings word, until it has loaded one with ``last``
set.

* A configuration of contexts is written into the next free slot of every PE,
  one word per cycle. At most seven slots may be loaded and not yet released.
* A configuration of own-register values is written into the shadow
  registers, and the values stay pending until the next release copies them.
  The manager issues no release while it loads own-register values, so
  every PE takes them at one release. While values are pending, a later
  configuration of own-register values waits for that release if a loaded
  slot waits. If none waits, no release can copy the pending values before
  the next configuration of contexts is loaded, so the later configuration
  is loaded at once and writes over them.

The manager issues a release when a loaded slot waits and either no slot is
active yet, or the active configuration's event count has been reached. An
event count of 0 releases at once. Events come from the cluster named in the
active configuration's settings, and the manager counts an event only when
its parity equals the parity of the releases that the manager has issued.
At each release the manager also applies the new configuration's stream
rows.

4.4 Release timing
------------------

=====  ================================================================
Edge   Register
=====  ================================================================
0      manager release register
1      band-end stations, west and east
2      configuration input register of every cluster
3      PE slot, C, accumulator and buffer B (section 2.9)
=====  ================================================================

All four clusters take the release at edge 2, within the limit of 3 cycles.

4.5 DMA controller
------------------

The DMA controller takes one request per cycle from the port. Bank requests
go to crossbar port 4. Context SRAM requests go to the manager's SRAM port,
ahead of the manager. Reads of both kinds return with the same latency, so
responses leave in order. A read is issued only while fewer than four reads
are outstanding or queued.

4.6 Stream ports
----------------

Each stream port has a two-entry register at its pin. ``stream_in`` feeds
the data link into row 0 or row 1 of side A of ``u_cluster0``, and the other
row's link sees no valid. ``stream_out`` takes the data link out of the
chosen row of side A of ``u_cluster3``, and the other row's ready is low.
The far links of the end clusters are tied inactive. These links, and the
north links of row 0 and the south links of row 1, carry no packet and never
accept one.

4.7 Resets
----------

Each domain has a reset synchronizer of three stages in the top. The core
reset forces the chip select and write enable of every SRAM inactive after
two stages, and resets the rest of the core one edge later, so that no SRAM
pin changes while a write is being sampled. Both edges of each reset
therefore fall on rising edges of its own clock.

A copy of the core reset goes to every ring node, and a copy of the ring
reset to the core side of every ring handshake. Each copy is a two-stage
synchronizer of the reading clock, cleared by the reset, followed by two
stages of the same clock without a clear, so the copy changes only at a
rising edge of the clock that reads it. It is asserted at the second rising
edge of the reading clock after the reset takes effect, and released at the
fourth after the reset ends, one edge later in either case when the change
meets that edge's setup window. The cleared stages hold a reset of one cycle
until the reading clock has seen it. Under ``test_mode`` the resets and
their copies come straight from the pins.

4.8 Clock gates
---------------

Register groups of the top that load in few cycles are clocked through
clock gates (``cgra_clock_gate``) of their own. A gated register loads at
every edge at which its gate is open, so it has no hold select. The gate's
enable is sampled before the rising edge at the gate, which comes earlier
than at its registers by the gate and its sub-tree (about 0.3 to 0.5 ns at
the slow corner), so every enable is formed from registers through a few
gates at most. Where the exact load condition arrives too late for that, because
it comes over the band or from a pin, the gate opens on an earlier condition
formed from registers that contains it, and the hold select on the exact
condition stays.

The table lists these gates, with each SRAM's clock gate. Names are relative
to ``inola_cgra``, with N for the bank or context SRAM, P from 0 to 3 for the
crossbar port, E from 0 to 3 for the entry and K from 0 to 7 for the slot.

==================================================  =====  ====================================  =======================================  =============
Instance                                            Flops  Registers                             Enable                                   Test enable
==================================================  =====  ====================================  =======================================  =============
``u_sram_bankN.u_clock_gate``                       \-     ``clk0`` of the macro                 ``~csb`` of the input register           ``test_mode``
``u_sram_contextN.u_clock_gate``                    \-     ``clk0`` of the macro                 ``~csb`` of the input register           ``test_mode``
``u_crossbar.gen_port[P].u_queue.entry[E].u_gate``  37     queue entry E                         entry E is the first free one or shifts  ``scan_en``
``u_dma.u_request.entry[E].u_gate``                 53     queue entry E                         entry E is the first free one or shifts  ``scan_en``
``u_crossbar.gen_port[P].u_station.u_gate``         16     ``rsp_data``                          taken flag delayed by two edges          ``scan_en``
``u_bankN.u_access_gate``                           23     ``access_*``                          ``issue_valid``                          ``scan_en``
``u_bankN.u_output_gate``                           39     ``out_*`` except ``out_valid``        ``access_valid``                         ``scan_en``
``u_manager.u_contextN.u_output_gate``              39     ``out_*`` except ``out_valid``        ``access_valid``                         ``scan_en``
``u_manager.u_settings_gate``                       27     ``settings_*``                        settings word returned while awaited     ``scan_en``
``u_manager.u_word_gate``                           40     word fields of ``cfg_*``              PE word returned (``word_return``)       ``scan_en``
``u_manager.slot[K].u_gate``                        20     slot K of the slot table              context configuration finished and       ``scan_en``
                                                                                                 ``load_slot`` equal to K
``u_manager.u_stamp_gate``                          16     ``release_stamp``                     ``release_now``                          ``scan_en``
``u_station_west.u_word_gate``                      40     word fields of ``out_cfg_*``          ``in_cfg_valid``                         ``scan_en``
``u_station_east.u_word_gate``                      40     as ``u_station_west``                 ``in_cfg_valid``                         ``scan_en``
``u_dma.response[E].u_gate``                        32     response entry E                      read open and write pointer at E         ``scan_en``
``u_dma.u_rdata_gate``                              32     ``rsp_rdata`` (hold select kept)      read open in this cycle or the one       ``scan_en``
                                                                                                 before, or DMA in reset
==================================================  =====  ====================================  =======================================  =============

The DMA response head keeps its hold select because ``dma_rsp_ready`` arrives
from a pin. While no read is open its input is 0 and the head holds 0, as an
ungated head would. The response stations' exact condition comes over the
band from the bank output registers, and every bank returns a response two
edges after the port's taken flag, so the delayed flag equals it.

``test_mode`` opens the gates of the context slots, of every PE, of the SRAM
input registers and of the SRAM clock pins. Apart from the context slots
(section 2.9), their registers keep their hold selects or, for the SRAMs,
the chip select, so an open gate changes no state. ``scan_en`` opens the
gates of the table above that take it. Their registers have no hold select,
so they load in every cycle while ``scan_en`` is high, which shifts them in
the shift mode. In capture the functional enables decide, so that a fault
in the enable logic can be observed.

5. Floorplan
============

5.1 Outline
-----------

The data flow runs west to east through the clusters, and the host reaches
the memory in the middle, so the clusters sit two at each end at full
height, and the ten SRAMs fill the middle as five columns of two, with port
0 facing a horizontal logic band.

The outline is derived from the clusters' measured area. At four PEs a
cluster holds 0.198 mm2 of cells with scan (section 7.1), so its core must
be 0.329 mm2 to hold them at the 60% utilization of the statement of work.
Five SRAM columns of 683.1 um with gaps of 20, 40, 40 and 20 um make a
memory region 3535.5 um wide, and margins and channels of 20 um add 120 um,
so the die is 4 Wc + 3655.5 um wide for a cluster width Wc. A top core of N
rows of 2.72 um holds each cluster at y = 4.76 um with a core of N - 3 rows,
so the cluster is (N - 1) x 2.72 um high and the die 2.72 (N + 2) um. For
each N the cluster takes the narrowest core of whole sites that holds its
cells at 60%, and N is the row count whose die comes nearest 4 : 1 under
6 mm2. ``scripts/derive_outline.tcl`` applies the rule, and the run record
of the outline at four PEs gives the derivation.

The table gives the outline of the architecture plan, the one derived at
six PEs, and the one derived at four.

==========================================  ==================  ====================  ====================
Figure                                      Architecture plan   Six PEs               Four PEs
==========================================  ==================  ====================  ====================
Cluster cells with scan                     0.254 mm2 (est.)    0.291 mm2             0.198 mm2
Cluster core, utilization with scan         0.417 mm2, 69.8%    0.485 mm2, 60.0%      0.330 mm2, 59.9%
Top core rows N                             424                 400                   438
Cluster outline                             368 x 1150 um       452.18 x 1085.28 um   281.52 x 1188.64 um
Die                                         5128 x 1160 um      5464.22 x 1093.44 um  4781.58 x 1196.80 um
Die area                                    5.948 mm2           5.975 mm2             5.723 mm2
Aspect ratio                                4.42 : 1            5.00 : 1              3.995 : 1
Band between the SRAM rows                  320 um              255 um                358.28 um
==========================================  ==================  ====================  ====================

At six PEs no outline of about 4 : 1 held the clusters at 60% under 6 mm2,
which is why the cluster has four PEs (section 7.1). The outline is fixed
with the RTL at four PEs.

5.2 Placement of regions
------------------------

The table gives the x positions in um.

=====================  =========  =========  ==========================================
Region                 x from     x to       Contents
=====================  =========  =========  ==========================================
west margin            0          20.00      north-west and south-west pin groups
``u_cluster0``         20.00      301.52     as drawn, side A to the west
channel                301.52     321.52     plain, 20 um
``u_cluster1``         321.52     603.04     as drawn
gap                    603.04     623.04     cluster 1 to the memory region
column 1               623.04     1306.14    bank 0 (north), bank 1 (south)
column 2               1326.14    2009.24    bank 2, bank 3
column 3               2049.24    2732.34    context SRAM 0, context SRAM 1
column 4               2772.34    3455.44    bank 4, bank 5
column 5               3475.44    4158.54    bank 6, bank 7
gap                    4158.54    4178.54    memory region to cluster 2
``u_cluster2``         4178.54    4460.06    mirrored, side A to the east
channel                4460.06    4480.06    plain, 20 um
``u_cluster3``         4480.06    4761.58    mirrored
east margin            4761.58    4781.58    scan re-entry latches, south-east pins
=====================  =========  =========  ==========================================

North SRAMs are placed as drawn and south SRAMs flipped (FS), both flush with
the core edge, so that port 0 faces the band. The south SRAMs span y 2.72 to
419.26 um, the band 419.26 to 777.54 um and the north SRAMs 777.54 to
1194.08 um. The clusters stand at y 4.76 um, on the met3 pitch, so that
their pins stay on the top's tracks, and reach 1193.40 um. The band holds
the crossbar, the manager, the DMA controller, the top's ring nodes, the
scan stage flops at its west end and the clock trunk. The gaps between SRAM
columns get soft placement blockages.

The DMA port, ``clk`` and ``rst_n`` sit on the north edge within 400 um of
the die's centre (x = 2390.79 um), beside column 3. The ring ports,
``ring_clk``, ``ring_rst_n``, the scan ports and ``test_mode`` sit on the
north edge over the west margin, 40 pins from x 1.00 to 19.01 um.
``stream_in_*`` sits on the south edge over the west margin and
``stream_out_*`` over the east margin. No pin is on a short edge.

The cluster's middle pin group, which carries the bank port, the
configuration bus and the lanes, lies level with the band: 238 rows two
met3 tracks apart from 432.48 to 754.80 um in the cluster. The row link
groups are centred on the PE rows, a quarter of the height from each end.

6. Clocks, scan and power
=========================

The core tree runs from ``clk`` beside column 3 down to the band and along it
as a balanced trunk, whose taps feed the SRAM clock pins, the top's registers
and the four cluster clock pins. Each cluster pin is fed early by that
cluster's own insertion delay, so that all registers share one latency at
the slow corner. The ring tree is built the same way.

Clock gates (``cgra_clock_gate``, a latch gate with a test enable) are of
two kinds, which differ in their test enable.

- ``test_mode`` opens the gates of the context slots, of each PE and of the
  SRAM input registers, and the gate in front of each SRAM's clock pin
  (section 4.8). Their registers keep a hold select, or the SRAM its chip
  select, so a gate held open changes no state; the context slots, whose
  gate is their only write enable, are the exception of section 2.9.
- ``scan_en`` opens the register gates added for power. Where such a
  register has lost its hold select, a gate held open by ``test_mode``
  would load it in every cycle: a pulse of ``test_mode`` between an own
  register write and its release would give every PE the last word on the
  configuration bus. ``scan_en`` opens them for shift, and in capture the
  functional enable decides, so a fault in the enable logic stays
  observable by scan.

A register gate clocks a group of eight bits or more that loads in few
cycles of the workload, and takes the ungated clock, so that no gate
stands in series with a PE gate: each enable inside a PE implies the PE
gate's enable (a configuration write, a release, or a step qualified by the
PE's enable), or the group keeps its hold select. An enable is formed from
registers, or the configuration and response inputs, which are registers
one level up, and never from the firing decision or a link's valid, which
arrive late; where the exact load condition comes that late, the gate opens
on a wider condition formed from registers, and the hold select stays. The
table gives the register gates of the cluster; each PE has those without a
place. Section 4.8 gives the top's register gates and the SRAM clock gates.

==========================================  =====  ==============================  ======
Gate and registers                          Bits   Enable                          Hold
==========================================  =====  ==============================  ======
``u_context_gate``: active context, flags   64     a release, or a write to the    no
                                                   active slot
``u_shadow_gate``: shadow own register      16     an own register write           no
``u_own_gate``: own register C              16     a release with a shadow word,   no
                                                   stage 2 or a response writing
                                                   C
``u_accumulator_gate``: accumulator         40     a release, or a MAC leaving     no
                                                   stage 2
``u_request_gate``: request address, data   29     a load or store context on an   yes
                                                   enabled PE
``u_response.entry[i]``: response entry i   16     fill above i, or fill i and a   yes
                                                   response on the bus
``u_buffer_a.entry[i]``: buffer A entry i   16     fill above i, or fill i and A   yes
                                                   ready on a link that feeds it
``direction[d].u_data``, head entry         16     skid entry full, or a push      yes
                                                   possible (stage 1, the
                                                   response head or a forward
                                                   naming d)
``direction[d].u_data``, skid entry         16     head full and a push possible   yes
``u_control.u_input_gate`` (cluster):       38     a word on the configuration     no
configuration input fields                         bus
``u_control.u_release_gate`` (cluster):     32     a release                       no
release count and stamp
``u_port_arbiter.u_port_gate`` (cluster):   29     a request taken                 no
bank request address and data
``u_port_arbiter.u_response_gate``          18     a response on the bus           no
(cluster): response tag and data
``u_handshake.u_snapshot_gate`` in each     16 to  an accepted ring request        yes
ring node: snapshot                         64
==========================================  =====  ==============================  ======

The entries of a buffer above its fill level, and a segment's entries
while they are empty, no longer follow the pops; no output reads them. The
snapshot keeps its select on the ring domain's held flag, so that the
crossing takes that flag only with the synchronized request.

Every flop is on a scan chain of its own domain. Scan is hierarchical, so
that no cluster pin is rewired after synthesis. Each cluster has six
chains, 0 to 4 on ``clk`` and 5 on ``ring_clk``, which the cluster's flow
stitches from ``scan_in[k]`` to ``scan_out[k]`` after placement, with a
lockup latch where each chain leaves the cluster. The top's RTL joins the
clusters' chains. The top's own flops form chain 6 on ``clk`` and chain 7 on
``ring_clk``, stitched after placement between the top's scan ports of
those numbers, and only those ports are inserted at the top level.

The table gives the path of chain k, for k from 0 to 5, from its
``scan_in`` pin over the west margin.

=====  =========================================  ================================
Step   Element                                    Place
=====  =========================================  ================================
1      chain k of ``u_cluster0``, then            west clusters
       ``u_cluster1``
2      stage flop ``scan_cross[k].u_stage``       west end of the band
       (chains 0 to 4)
3      return lanes of ``u_cluster2``, then       band and east clusters
       ``u_cluster3``
4      lockup latch ``scan_cross[k].u_lockup``    east margin, beside
       (chains 0 to 4)                            ``u_cluster3``
5      chain k of ``u_cluster3``, then            east clusters
       ``u_cluster2``
6      return lanes of ``u_cluster1``, then       west clusters, to
       ``u_cluster0``                             ``scan_out[k]``
=====  =========================================  ================================

From ``u_cluster1`` to ``u_cluster3`` a chain crosses about 3.58 mm of band
and two lanes, about 5.5 ns at the slow corner, while the cluster's scan port
budgets (2.8 ns out and 6.8 ns in, section 7.2) leave the top 0.62 ns between
two clusters. A ``clk`` chain therefore passes a stage flop
(``cgra_scan_stage``) at the west end of the band, so that the band and
lanes get the cycle up to the 6.8 ns of ``u_cluster3``'s input budget. A
lockup latch (``cgra_lockup_latch``), open while ``clk`` is low, stands
beside ``u_cluster3``'s pins and holds the bit through the first half of the
next cycle, which gives the cluster's first flop half a cycle of hold margin
against the skew between the top's clock and the cluster's. Chain 5 has
14.44 ns between clusters in its ``ring_clk`` budgets and needs neither.
The stage flop is a kit flop instantiated by name, so that the top's scan
insertion leaves it off chain 6.

Clusters build their grid on met1 rails and met4 straps, with supply pins on
met4. The top builds met4 straps in the band and met5 straps over the die.
The static drop limit of 3% per rail is split as 2% in the top and 1% in each
cluster.

7. Budgets
==========

7.1 Cells and area
------------------

The architecture plan estimated 23,000 cells and 3,700 flops for a cluster
and 20,000 cells for the top. The table gives the counts of the first
synthesis at six PEs a cluster (runs record of the first synthesis) and of
the synthesis at four, both at the slow corner with registers kept as
written and the cluster a black box in the top.

=======================  ===========  ===========  ===========  ===========
Level                    Cells, six   Flops, six   Cells, four  Flops, four
=======================  ===========  ===========  ===========  ===========
``cgra_cluster``         29,878       5,055        20,162       3,449
``inola_cgra``           13,200       2,933        11,247       3,187
whole array              132,712      23,153       91,895       16,983
=======================  ===========  ===========  ===========  ===========

A PE has about 800 flops against the 575 planned, because of the review
fixes: the six entries of buffer A, the response buffer, the shadow
register, the event links and the registered active context. At six PEs
the clusters' area left no outline of about 4 : 1 under 6 mm2, so
``PES_PER_CLUSTER`` is 4, inside the accepted range of 3 to 6. Five would
leave each cluster a column of one PE, where the FIR's samples and partial
sums cannot both pass. Four give 16 MAC per cycle, which carries the 16-tap
FIR of the statement of work at one sample per cycle. The top's flops
include the five scan stage flops.

The cluster's synthesized cells take 0.176 mm2, and 0.198 mm2 with scan,
each plain flop counted at the area of its scan twin (0.291 mm2 at six
PEs). The outline is derived from this area (section 5.1).

With ``keep`` and the mends of release 1.6 in the RTL, the cluster
synthesizes to 19,801 cells with 3,498 flops, which take 0.197 mm2 with
scan, 58.8% of the outline. The routed cluster holds 22,339 cells, and
cells and taps fill 67.0% of its core (``make signoff`` at b0a146e).

7.2 Cluster port budgets
------------------------

The port budgets of ``cgra_cluster`` are set from the flat timing of the
paths that cross its edges. Every delay counts from the mean clock arrival
at the cluster's registers. An output delay O leaves the cluster T - O of
the period T for its own logic, and an input delay I leaves it T - I, the
setup uncertainty of 0.28 ns included in both. Where an output of one
cluster meets an input of another, the top has O + I - T + 0.28 ns for the
wire between them. T is 9.259 ns for the core clock and 37.037 ns for the
ring clock.

The band link joins side B of ``u_cluster1`` to side B of ``u_cluster2``
over a repeated wire of 3.58 mm with no register, about 2.5 ns at the slow
corner and 2.63 ns with the 5% derate. It gets 3.17 ns forward and 3.22 ns
for ready, and the two side-B ports of each pair share the rest by what
their logic needs. A ready input on side B passes 13 gates from a
segment's pop through firing and refill into the held ready registers,
reset scan flops with 0.67 ns of setup at the slow corner, and needs 3.8 to
4.0 ns of the cluster in the routed layout, the uncertainty included. A
ready output leaves a held ready register through one gate with the PE
enable and needs 2.1 to 2.2 ns. The ready input therefore keeps 4.11 ns and
the ready output 2.21 ns.

Side A always abuts a side B across a 20 um channel, or meets a stream pin
register of the top. Its budgets take what side B leaves, so that every
channel gets at least 0.52 ns. The delay of a side-A input also covers the
path from the top's stream pin register, which took 2.84 ns for data and
2.88 ns for ready in the flat timing of the six-PE layout, so the channel
from side B gets 1.17 ns and 1.27 ns in those two cases. Lanes are plain wires with a bound
of their own, so that two lanes in a row on the ring and scan returns
still fit.

The table lists each port group, its delay and the time that the cluster
keeps for itself.

=====================================  ====  =========  =====  ==============================================
Ports                                  Dir   Delay ns   Keeps  Reason
=====================================  ====  =========  =====  ==============================================
``b*_out_*``, ``b*_ev_out_*``          out   7.25       2.01   segment register and the PE enable through
                                                               one gate; the band link takes 3.17 ns
``b*_in_*``, ``b*_ev_in_*`` (data)     in    4.9        4.36   operand buffer or forward into a segment
``b*_in_ready``, ``b*_ev_in_ready``    out   7.05       2.21   held ready register and the PE enable through
                                                               one gate; the band takes 3.22 ns
``b*_out_ready``, ``b*_ev_out_ready``  in    5.15       4.11   13 gates from the segment pop to the held
                                                               ready registers
``a*_in_*``, ``a*_ev_in_*`` (data)     in    2.9        6.36   from a side-B output across the channel
                                                               (1.17 ns), or from the stream-in pin register
``a*_out_*``, ``a*_ev_out_*``          out   4.6        4.66   into a side-B input across the channel
                                                               (0.52 ns), or into the stream-out pin register
``a*_out_ready``, ``a*_ev_out_ready``  in    3.2        6.06   from a side-B ready output across the channel
                                                               (1.27 ns), or from the stream-out pin register
``a*_in_ready``, ``a*_ev_in_ready``    out   4.35       4.91   into a side-B ready input across the channel
                                                               (0.52 ns), or into the stream-in pin register
``bank_req_*``, ``event_*``            out   7.0        2.26   port and event registers beside side B;
                                                               clusters 0 and 3 cross one lane and two
                                                               channels to the band-end station
``bank_req_credit``, ``bank_rsp_*``,   in    4.0        5.26   band-end station register, one lane and two
``cfg_*``                                                      channels; each enters a register
``rst_n``, ``ring_rst_core_n``         in    4.0        5.26   a reset register of the top and its tree
                                                               across the band; 0.4 ns least delay
``ring_rst_n``, ``core_rst_ring_n``    in    20.0       17.04  as above, on the ring clock
``ring_node_in_*``                     in    20.0       17.04  ring bytes cross the band and up to two lanes
``ring_node_out_*``                    out   30.0       7.04   between nodes; the top gets 13.24 ns
``scan_in``, chains 0 to 4             in    6.8        2.46   the chain leaves each cluster through a
``scan_out``, chains 0 to 4            out   2.8        6.46   lockup latch open from the falling edge; the
                                                               channel gets 0.62 ns, the band a stage flop
``scan_in[5]``                         in    34.5       2.54   the same on the ring clock; the channel gets
``scan_out[5]``                        out   16.7       20.34  14.44 ns
``lane_*_in`` to ``lane_*_out``        thru  1.5 max    1.5    282 um of wire and two port buffers
``cluster_id``                         in    9.259 max  \-     tied in the top
=====================================  ====  =========  =====  ==============================================

In shift mode both clocks run at 40 ns and every port keeps the delay above.
Every input is driven by sky130_fd_sc_hd__buf_4. Every output drives
40 fF with at most 0.5 ns of slew, which covers the longest wire that a
cluster output drives in the top (113 um and 22 fF into the band) and the
cell at its end. Each input has a buffer of its own beside its pin, and
each lane input a sky130_fd_sc_hd__buf_6 that drives the lane's wire.

7.3 Timing exceptions
---------------------

Every exception stands in the constraints with the reason for it above it.
None is a multicycle path, and no false path lies between two registers of
one clock. The table of exceptions is generated from the sign-off runs by
``make exceptions``.

.. include:: exceptions.rst

The false paths from ``scan_in`` in functional mode rest on a proof:
sign-off's equivalence of the final netlist with the RTL holds
``scan_en`` at 0 and proves every register's next state equal to the
RTL's, in which ``scan_in`` is unread. Case analysis sets ``scan_en`` and
``test_mode`` to 0 in functional mode and to 1 in shift mode at both
levels.
