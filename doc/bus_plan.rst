.. ===========================================================================
.. bus_plan.rst : long buses of Inola-CGRA and their flat slack
.. ===========================================================================

=====================
Inola-CGRA bus plan
=====================

1. Long buses
=============

The four clusters of ``inola_cgra`` sit two at each end of the die, and the
banks, the configuration manager and the DMA controller sit in the memory
region between them. Every bus between a cluster and the top therefore
runs along the horizontal band between the SRAM rows (y 419.26 to
777.54 um), and the band is 3575.50 um long between the side B of
``u_cluster1`` (x 603.04 um) and the side B of ``u_cluster2``
(x 4178.54 um). The channels between clusters are 20 um wide, which leaves
no room for a bus beside a cluster. A bus of ``u_cluster0`` or
``u_cluster3`` therefore passes through a lane of its neighbour (section 2).

Every long bus is registered at stations, so that each segment between two
stations takes one core cycle. The band link is the one exception, since it
joins two PEs that must be one cycle apart and has no station of its own
(section 7). Stations are named below by their instance in the RTL. The
netlists keep these names, with the hierarchy of the top joined by dots
(``u_crossbar.gen_port[0].u_queue``) and a cluster's registers behind its
instance (``u_cluster0/u_port_arbiter``).

1.1 Buses and wires
-------------------

The table lists each long bus with its wires, counted from the RTL at four
PEs a cluster (a PE number, and so a tag, is 2 bits), its lanes and the
layer that it takes along the band (section 1.2).

========================  =====================================  ===========================  ===========
Bus                       Wires                                  Lanes                        Layer
========================  =====================================  ===========================  ===========
Bank request, response    33 out per port, 1 credit and 20       request, credit, response    met3
                          response wires back
Configuration bus         42 to the clusters, and the stream     configuration                met3
                          row to each stream port
Cluster events            2 per cluster, 8 into the manager      event                        met3
DMA to banks              50 out, one grant from each bank       none                         met3
                          back, the bank outputs read back
Band link                 84                                     none                         met5
Ring and return           10 out, 10 back                        ring                         met3
Scan and return           6 chains through the clusters, and     scan                         met3
                          chains 6 and 7 in the top
Stream in, stream out     18 each                                none                         margins
========================  =====================================  ===========================  ===========

The bank port, configuration bus and events of ``u_cluster0`` and of
``u_cluster3`` take 98 wires each through the lanes of their neighbour
before they reach the band.

1.2 Layers
----------

The first plan put the buses that end in the band on met3, the bank ports,
the configuration bus and the events, and the buses that cross the SRAM
rows or run the length of the die on met5, the DMA, the band link, the
ring and the scan chains. The built design keeps met5 in the band for the
band link alone and runs every other bus along the band on met3, as below.
The stream ports stay in the margins. Inside a cluster, lanes and ports
route on met1 to met4, the cluster's own layers.

The flow holds every long bus to a range of layers. Before the global
route, each signal net whose pins span more than 200 um is traced through
repeaters and up to two other gates, toward its drivers and its loads, to
the stations at its ends, and takes the range of the first bus whose
stations it reaches (``bus_layer_plan`` in the top's band settings):

=====================================  ===========  ==============================
Bus                                    Range        Stations that claim a net
=====================================  ===========  ==============================
DMA to banks                           met3-met4    the DMA's request registers
Bank ports, configuration, release,    met3-met4    manager, stations, crossbar,
events, credits                                     banks, the clusters' bank,
                                                    configuration and event ports
                                                    and lanes, the stream rows
Ring and return                        met2-met4    ring ports, ring registers
                                                    and nodes, the clusters' ring
                                                    ports and lanes
Scan and returns                       met2-met4    scan ports, the clusters'
                                                    scan ports and lanes, the
                                                    band's scan stages
=====================================  ===========  ==============================

Along the band the buses run on met3, with met4 for their turns, and a net
whose pins lie on both sides of a cluster, whose grid and routes take met1
to met4, reaches met5 over it. The ring and scan also run down the
margins, whose vertical tracks are met2 and met4, so their range takes
met2 as well. A long net that no bus claims and that is longer than the
repairs' longest unbuffered wire (439 um) takes met2-met4. The band link,
the scan returns across the band, the reset trunks and the long nets of
both clock trees keep met4 and met5, with their repeater plans.

This departs from the first plan, which put the DMA, ring and scan on met5.
The band link's 84 wires, each repeated in every gap between SRAM columns,
fill the band's met5 tracks between the straps. Held to met4 and met5, the
DMA, ring and scan nets of the band climbed 300 to 600 um of met4 to reach
met5 over the SRAM rows and missed the slew limit; held to met3 and met4
without met2, nets from the north-west pins ran up to four times their
span down the crowded west margin (run record of the SRAM antennas, slew
and bus layers).

The tables below give the routed length of each bus by layer, and of its
nets over 200 um with the share of their wire on the bus's range. They are
written by ``scripts/bus_layers.py`` from the final DEF of the top (``make
views``), so they show the final layout and no hand-typed figure.

.. include:: bus_plan_layers.rst

2. Lanes
========

Every cluster carries one lane of each bus that an end cluster needs, as a
wire through the cluster with a buffer at each pin and no register. The
A-side end of a lane lies level with the cluster's own port of that bus on
side B, so that two abutting clusters connect straight across their
channel. The cluster's constraints bound each lane from input pin to output
pin to 1.5 ns, and each lane input drives the lane's wire through a
sky130_fd_sc_hd__buf_6.

The table gives the lanes of a cluster with their widths at four PEs.

======================  =====  ====  ====  ============================================
Lane                    Wires  In    Out   Carries
======================  =====  ====  ====  ============================================
``lane_req_*``          33     A     B     bank request of the A-side neighbour
``lane_credit``         1      B     A     credit of that request port
``lane_rsp_*``          20     B     A     bank response of that port
``lane_cfg_*``          42     B     A     configuration bus from the band-end station
``lane_event_*``        2      A     B     cluster event of the A-side neighbour
``lane_ring_*``         10     B     A     ring, past the clusters that it skips
``lane_scan``           6      B     A     scan chains 0 to 5, past the clusters
======================  =====  ====  ====  ============================================

One master serves all four places, so every cluster has every lane, and the
top decides at each instance what a lane carries. The table gives the use
of each lane by instance.

======================  ==================  ==================  ==================  ==================
Lane                    ``u_cluster0``      ``u_cluster1``      ``u_cluster2``      ``u_cluster3``
======================  ==================  ==================  ==================  ==================
request, credit,        inputs tied to 0,   port 0 of           port 3 of           inputs tied to 0,
response                outputs open        ``u_cluster0``      ``u_cluster3``      outputs open
configuration           inputs tied to 0,   west station to     east station to     inputs tied to 0,
                        outputs open        ``u_cluster0``      ``u_cluster3``      outputs open
event                   inputs tied to 0,   ``u_cluster0`` to   ``u_cluster3`` to   inputs tied to 0,
                        outputs open        west station        east station        outputs open
ring                    return to           return from         node 6 east to      east to the
                        ``u_ring_out``      ``u_cluster2``      ``u_cluster3``      east margin
scan                    return to           return from         stage flops east    east to the
                        ``scan_out``        ``u_cluster2``      to ``u_cluster3``   re-entry latches
======================  ==================  ==================  ==================  ==================

The side links of the end clusters are tied in the same way. The side-A
data links of ``u_cluster0`` take the stream input rows, and its side-A
data outputs are left open with their ready inputs tied low. The side-A
data outputs of ``u_cluster3`` feed the stream output rows, and its side-A
data inputs are tied to 0. The side-A event links of both end clusters are
tied off at their inputs and left open at their outputs.

3. Bank request and response
============================

Each cluster has one bank port on side B. The request has 33 wires (valid,
write, tag 2, address 13, data 16) and runs to the request queue of its
crossbar port at the band end nearest to the cluster, the west end for
ports 0 and 1 and the east end for ports 2 and 3. The crossbar port number
equals the cluster number. One credit wire runs back from the queue and is
pulsed each time an entry leaves it. The response has 20 wires (valid,
write, tag 2, data 16) and comes from the response station of the port at
the same band end. The ports of ``u_cluster0`` and ``u_cluster3`` pass
through the lanes of ``u_cluster1`` and ``u_cluster2`` and cross two
channels on the way.

From each queue head, 37 wires run along the band to the arbiter of every
bank (one-hot bank 8, word 9, half, write, tag 2, data 16), and every bank
sends a grant back to the queue. Every bank output register drives 40 wires
back along the band (valid, port 3, tag 2, write, half, data 32), which the
four response stations and the DMA controller read. Every bank lies one
register stage from each band end, so the latency of a port is the same for
every bank and responses return in issue order.

The table lists the stations of port N in the order of a read without
contention. The edge counts from the PE's request register, as in the
specification (section 4.2), and each segment takes the cycle from the edge
of its first station to that of the next.

====  ==================================  ========================================  ==========================================
Edge  Station                             Instance                                  Registers
====  ==================================  ========================================  ==========================================
0     PE request register                 ``u_clusterN/pe[i].u_pe``                 ``request_pending``, ``request_write``,
                                                                                    ``request_addr``, ``request_data``
1     cluster port register               ``u_clusterN/u_port_arbiter``             ``port_valid``, ``port_write``,
                                                                                    ``port_tag``, ``port_addr``, ``port_data``
2     band-end request queue              ``u_crossbar.gen_port[N].u_queue``        four entries, the head granted in place
3     bank input register                 ``u_bankB.u_input``                       ``sram_csb``, ``sram_web``, ``sram_addr``,
                                                                                    ``sram_din``, ``sram_wmask``, with
                                                                                    ``u_bankB.issue_*`` beside them
4     SRAM port 0                         ``u_sram_bankB.u_macro``                  latches the address, with
                                                                                    ``u_bankB.access_*`` beside it
5     bank output register                ``u_bankB``                               ``out_valid``, ``out_port``, ``out_tag``,
                                                                                    ``out_write``, ``out_half``, ``out_data``
6     band-end response station           ``u_crossbar.gen_port[N].u_station``      ``rsp_valid``, ``rsp_write``,
                                                                                    ``rsp_tag``, ``rsp_data``
7     cluster port response register      ``u_clusterN/u_port_arbiter``             ``response_valid``, ``response_tag``,
                                                                                    ``response_data``
8     PE response buffer                  ``u_clusterN/pe[i].u_pe.u_response``      two entries
====  ==================================  ========================================  ==========================================

A read from any PE to any bank therefore takes 8 cycles, against the bound
of 9. Two segments need a note. From the queue head to the bank input the
bank's round-robin grant is formed in the same cycle, from the head's
one-hot bank bits and the bank's own register, so the grant and the queue's
pop close within that cycle too. From the SRAM to the bank output register
the data appear only after the falling edge, so that segment is a
half-cycle path. The credit is the queue's registered ``taken`` flag, which
reaches the port's ``credits`` counter in ``u_clusterN/u_port_arbiter`` one
cycle later, through the credit lane for ports 0 and 3.

4. Configuration bus and release
================================

The configuration bus has 42 wires (valid, cluster 2, PE 2, kind, slot 3,
data 32, release). The manager drives both band-end stations. The west
station drives ``u_cluster1`` and, through the configuration lane of
``u_cluster1``, ``u_cluster0``. The east station drives ``u_cluster2``
and, through the lane of ``u_cluster2``, ``u_cluster3``. Every cluster
thus sees the same two stations between it and the manager, and a release
reaches all four clusters at the same edge. Each station also carries the
stream row of the next configuration to its stream port, the west station
to ``u_stream_in`` and the east station to ``u_stream_out``.

The table lists the stations of the bus with the edge at which each takes
a release that the manager issues at edge 0.

====  ==================================  ========================================  ==========================================
Edge  Station                             Instance                                  Registers
====  ==================================  ========================================  ==========================================
0     manager register                    ``u_manager``                             ``cfg_valid``, ``cfg_cluster``, ``cfg_pe``,
                                                                                    ``cfg_kind``, ``cfg_slot``, ``cfg_data``,
                                                                                    ``cfg_release``, ``stream_in_row``,
                                                                                    ``stream_out_row``
1     band-end stations                   ``u_station_west``, ``u_station_east``    ``out_cfg_*``, ``out_stream_row``
2     cluster input register              ``u_clusterN/u_control``                  ``input_valid``, ``input_release``,
                                                                                    ``input_cluster``, ``input_pe``,
                                                                                    ``input_kind``, ``input_slot``,
                                                                                    ``input_data``
2     stream row pending                  ``u_stream_in``, ``u_stream_out``         ``load_pending``, ``row_pending``
3     PE slot, C, accumulator, buffer B   ``u_clusterN/pe[i].u_pe``                 as in the specification (section 2.9)
3     stream row                          ``u_stream_in``, ``u_stream_out``         ``row``
====  ==================================  ========================================  ==========================================

All four clusters take a release at edge 2, within the bound of 3 cycles,
and the stream ports change row at edge 3, with the PEs. The segment from a
station to ``u_cluster0`` or ``u_cluster3`` crosses a lane and two
channels, and the segment to ``u_cluster1`` or ``u_cluster2`` only the gap
beside the memory region.

5. Cluster events
=================

Each cluster sends two wires, the event and the release parity that it
carries, from its event register. ``u_cluster0`` and ``u_cluster1`` go to
the west band-end station, the first through the event lane of
``u_cluster1``. ``u_cluster2`` and ``u_cluster3`` go to the east station,
the last through the event lane of ``u_cluster2``. From the stations the
eight wires run along the band to the manager's event count.

The table lists the stations of an event raised at edge 0.

====  ==================================  ========================================  ==========================================
Edge  Station                             Instance                                  Registers
====  ==================================  ========================================  ==========================================
0     cluster event register              ``u_clusterN/u_control``                  ``event_valid_reg``, ``event_parity_reg``
1     band-end stations                   ``u_station_west``, ``u_station_east``    ``out_event_valid``, ``out_event_parity``
2     manager event count                 ``u_manager.u_events_left``               events left before the next release
====  ==================================  ========================================  ==========================================

6. DMA to banks
===============

The DMA port enters on the north edge over the gaps beside the context SRAM
column, and its request queue stands at the pins. A bank request has 50
wires (one-hot bank 8, word 9, write, data 32) and runs along the band to
the arbiter of every bank as crossbar port 4, and each bank returns a
grant. Requests to the context SRAMs take 44 wires (one-hot SRAM 2, write,
word 9, data 32) into the manager's context ports, where the DMA goes ahead
of the manager. Read data come back from the bank output registers, which
every bank already drives along the band, into the DMA response buffer. The
bus has no lane, since no cluster lies on its way.

The table lists the stations of a DMA read without contention, with the
edge counted from the one at which the request enters the queue.

====  ==================================  ========================================  ==========================================
Edge  Station                             Instance                                  Registers
====  ==================================  ========================================  ==========================================
0     DMA request queue                   ``u_dma.u_request``                       four entries, the head granted in place
1     bank input register                 ``u_bankB.u_input``                       as for the cluster ports
1     context SRAM input register         ``u_manager.u_context0.u_input``,         ``sram_csb``, ``sram_web``, ``sram_addr``,
                                          ``u_manager.u_context1.u_input``          ``sram_din``, ``sram_wmask``
3     bank output register                ``u_bankB``                               ``out_*``
4     DMA response buffer                 ``u_dma``                                 ``response``, ``rsp_valid``, ``rsp_rdata``
====  ==================================  ========================================  ==========================================

7. Band link
============

The band link joins side B of ``u_cluster1`` to side B of ``u_cluster2``
over the memory region, 3575.50 um between the two cluster edges. Row 0 is
served by PE 1 and row 1 by PE 3 of each cluster, the PEs of column 1. Each
row has a data link (valid, data 16, ready) and an event link (valid, data,
ready) in each direction, which makes 84 wires.

The link has no station, since neighbour PEs must be one cycle apart. The
sending PE's B-ward output segment drives the wire, and the receiving PE
takes the packet into an operand or event buffer, or forwards it into an
output segment, at the next edge. The ready of each link comes from the
receiver's held ready register. Each segment therefore takes one cycle
from register to register, and the clusters' side-B port budgets
(specification, section 7.2) leave 3.17 ns of it to the top for data and
3.22 ns for ready.

The table lists the registers at both ends.

==================================  =======================================  ==========================================
End                                 Instance, in both clusters               Registers
==================================  =======================================  ==========================================
sending output segment              ``pe[1].u_pe.direction[3]``,             ``u_data`` and ``u_event``, head and
                                    ``pe[3].u_pe.direction[3]``              skid entries
receiving buffers                   ``pe[1].u_pe``, ``pe[3].u_pe``           ``u_buffer_a``, ``u_buffer_b``,
                                                                             ``u_buffer_event``, and the output
                                                                             segments of a forward
ready registers                     ``pe[1].u_pe``, ``pe[3].u_pe``           ``ready_held``, ``event_ready_held``
==================================  =======================================  ==========================================

8. Ring and return
==================

The ring carries 10 wires (data 8, frame, valid) on ``ring_clk`` and
registers them at every node, so each segment takes one ``ring_clk``
cycle. Its pins sit on the north edge over the west margin. The nodes are
visited in the order of the interface document (section 4.1), and the
latency from ``ring_in`` to ``ring_out`` is 9 ``ring_clk`` cycles.

The table lists the ring in that order, with the path to the next station.
A byte presented at the pins is taken by the input pin register at edge 1.

====  ==================================  ==================================  ==========================================
Edge  Station                             Instance                            Path to the next station
====  ==================================  ==================================  ==========================================
1     ring input pin register             ``u_ring_in``                       down the west margin to side A of
                                                                              ``u_cluster0``
2     node 0                              ``u_cluster0/u_ring_node``          across the channel to side A of
                                                                              ``u_cluster1``
3     node 1                              ``u_cluster1/u_ring_node``          from side B into the band
4     node 4, manager                     ``u_node_manager``                  in the band
5     node 5, memory                      ``u_node_memory``                   in the band
6     node 6, system                      ``u_node_system``                   along the band, then the ring lanes of
                                                                              ``u_cluster2`` and ``u_cluster3``, then
                                                                              back in the east margin to side A of
                                                                              ``u_cluster3``
7     node 3                              ``u_cluster3/u_ring_node``          across the channel to side A of
                                                                              ``u_cluster2``
8     node 2                              ``u_cluster2/u_ring_node``          across the band, then the ring lanes of
                                                                              ``u_cluster1`` and ``u_cluster0``
9     ring output pin register            ``u_ring_out``                      to the north-west pins
====  ==================================  ==================================  ==========================================

Each node's output registers are ``out_data_reg``, ``out_frame_reg`` and
``out_valid_reg``, and the pin registers' are ``out_data``, ``out_frame``
and ``out_valid``. The segments from node 6 to node 3 and from node 2 to
``u_ring_out`` each pass two lanes within one ``ring_clk`` period
(37.037 ns).

9. Scan and return
==================

Scan is hierarchical. Each cluster stitches its own chains 0 to 4 on
``clk`` and chain 5 on ``ring_clk`` between its ``scan_in[k]`` on side A
and its ``scan_out[k]`` on side B, and each cluster chain ends on a lockup
latch open while its clock is low. The top's RTL joins the four clusters'
chains with wires, the scan lanes and, on chains 0 to 4, one stage flop and
one re-entry latch. The top's own flops form chains 6 and 7.

The table gives the route of chain k, for k from 0 to 4, in shift order,
with the shift cycle of each step. A shift cycle is one period of the
chain's clock, 40 ns in the shift mode.

====  ======================================  ======================================  ==========================================
Step  Element                                 Place                                   Cycle
====  ======================================  ======================================  ==========================================
1     ``scan_in[k]`` to chain k of            west margin, then ``u_cluster0``        input budget of 10 ns, then one cycle
      ``u_cluster0``                                                                  per flop
2     chain k of ``u_cluster1``               across the channel                      one cycle per flop
3     ``scan_cross[k].u_stage``, a kit        west end of the band, beside the gap    one cycle from the last flop of
      flop (sky130_fd_sc_hd__dfxtp_1)                                                 ``u_cluster1``
4     scan lanes of ``u_cluster2`` and        along the band, then both east          no register
      ``u_cluster3``                          clusters
5     ``scan_cross[k].u_lockup``, a latch     east margin, beside side A of           open while ``clk`` is low, so the bit
      (sky130_fd_sc_hd__dlxtn_1)              ``u_cluster3``                          reaches the first flop of
                                                                                      ``u_cluster3`` one cycle after the
                                                                                      stage flop
6     chain k of ``u_cluster3``, then of      east clusters                           one cycle per flop
      ``u_cluster2``
7     scan lanes of ``u_cluster1`` and        from side B of ``u_cluster2`` across    no register, launched by the lockup
      ``u_cluster0`` to ``scan_out[k]``       the band, then the west clusters        latch of ``u_cluster2`` after the
                                                                                      falling edge; output budget of 10 ns
====  ======================================  ======================================  ==========================================

The stage flop is there because the band and two lanes between
``u_cluster1`` and ``u_cluster3`` take about 5.5 ns at the slow corner,
while the cluster's scan port budgets leave the top 0.62 ns between two
clusters. The stage flop starts a new cycle at the west end of the band, so
that the band and both lanes get the cycle up to the 6.8 ns input budget of
``u_cluster3``. The re-entry latch holds the bit through the first half of
the next cycle, which gives the first flop of ``u_cluster3`` half a cycle of
hold margin against the skew between the top's clock and the cluster's. The
stage flop adds one bit to the chain and the latch none. The stage flop is
a kit flop by name, so that the top's scan insertion leaves it off chain 6.

Chain 5 takes the same route on ``ring_clk`` without the stage flop and the
latch, since its ``ring_clk`` budgets leave 14.44 ns between clusters.
Chains 6 and 7 run between ``scan_in[6]``, ``scan_in[7]`` and
``scan_out[6]``, ``scan_out[7]`` through the top's own flops of ``clk`` and
``ring_clk``, and are stitched after placement. They use no lane.

The scan return across the band, from side B of ``u_cluster2`` to the scan
lane of ``u_cluster1``, is held on met4 and met5 with one repeater in each
gap (section 1.2), as the band link is. The scan wires carry data only in
the shift mode, where their segments are timed at 40 ns. The functional
constraints time the paths from each stage flop through its re-entry latch
at the core period as well, and those paths borrow from the latch's open
phase.

10. Stream ports
================

Each stream port has 18 wires (valid, ready, data 16) and a two-entry
register at its pins, which drives ``ready`` from a register.
``stream_in`` enters on the south edge over the west margin and feeds the
side-A data link of ``u_cluster0`` on row 0 (PE 0) or row 1 (PE 2), as the
active configuration selects. ``stream_out`` takes the side-A data link of
``u_cluster3`` on row 0 (PE 0) or row 1 (PE 2) and leaves on the south edge
over the east margin. Both stay in the margins and need no lane. Each
segment between a pin register and a cluster takes one cycle.

The table lists the stations of the two ports.

==================================  ========================================  ==========================================
Station                             Instance                                  Registers
==================================  ========================================  ==========================================
input pin register                  ``u_stream_in.u_buffer``                  ``out_valid``, ``out_data``,
                                                                              ``second_valid``, ``second_data``,
                                                                              ``in_ready``
input row select                    ``u_stream_in``                           ``row``
first PE of the input row           ``u_cluster0/pe[0].u_pe``,                ``u_buffer_a``, ``u_buffer_b``,
                                    ``u_cluster0/pe[2].u_pe``                 ``ready_held``
last PE of the output row           ``u_cluster3/pe[0].u_pe.direction[2]``,   ``u_data``, head and skid entries
                                    ``u_cluster3/pe[2].u_pe.direction[2]``
output pin register                 ``u_stream_out.u_buffer``                 ``out_valid``, ``out_data``,
                                                                              ``second_valid``, ``second_data``,
                                                                              ``in_ready``
output row select                   ``u_stream_out``                          ``row``
==================================  ========================================  ==========================================

11. Flat slack
==============

The slack of each segment comes from flat timing of both levels
(``scripts/flat_timing.sh``). The script takes each level's final netlist
and its parasitics extracted at the corner (``make spef``), links the top
with the cluster's netlist at all four instances, reads the cluster's
parasitics under each instance, and applies the top's constraints of each
mode at ss_100C_1v60 with the maximum extraction rules and at ff_n40C_1v95
with the minimum rules. Every net with a load must be annotated. Each
segment is timed from the registers of one station to those of the next,
by their instance names. ``scripts/bus_slack.py`` writes the tables below
from the runs, and the reports of every run stay in ``build/flat``.

A segment whose setup or hold slack in these tables is negative is a
closure item. It stands in ``signoff/pending`` with its figure until a run
of the final layouts shows it met. A figure whose path passes through an
SRAM rests on the SRAM's typical-only view and is an estimate.

The tables name no scan segment. The worst shift-mode slack over all paths
stands in the whole-array table, and the scan rows of the port budget table
give the functional slack through the clusters' scan ports.

.. include:: bus_plan_slack.rst
