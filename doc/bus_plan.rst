.. ===========================================================================
.. bus_plan.rst : long buses of Inola-CGRA and their flat slack
.. ===========================================================================

=====================
Inola-CGRA bus plan
=====================

1. Long buses
=============

The four clusters sit two at each end of the die, and the banks, the
manager and the DMA controller sit in the memory region between them, so
every bus between a cluster and the top runs along the horizontal band
between the SRAM rows. The channels between clusters are 20 um wide at most,
which leaves no room for a bus beside a cluster. A bus of ``u_cluster0`` or
``u_cluster3`` therefore passes through a lane of its neighbour, and every
cluster carries one lane of each bus. A lane is a wire through the cluster,
with buffers and no register. Its A-side pins line up with the
cluster's own port of the same bus on side B, so that two abutting clusters
connect straight across their channel. In the end clusters the lane inputs
are tied off at the top and the lane outputs are left open.

Every long bus is registered at stations, so that each segment between two
stations fits one core cycle. The band link is the one exception, and it has
no station (section 7). Station registers are named below by their instance
in the RTL. The netlists keep these names, with the hierarchy joined by dots
(for example ``u_crossbar.gen_port[0].u_queue``), and a cluster's registers
carry the cluster instance in front (``u_cluster0/u_port_arbiter``).

The table lists each long bus as built, with the layer planned for it.

========================  ==========================  ===========================  ==========================  ================  =========
Bus                       Wires                       Route                        Stations                    Lanes             Layer
========================  ==========================  ===========================  ==========================  ================  =========
Bank request, response    35 out and 21 back per      cluster side B to the band   cluster port, band-end      request, credit,  met3
                          port                        end, along the band to each  queue, bank input, bank     response
                                                      bank and back                output, band-end station,
                                                                                   cluster port
Configuration bus         43                          manager to both band ends,   manager, band-end station,  configuration     met3
                                                      then to the clusters         cluster input
Cluster events            2 per cluster               clusters to the band ends,   cluster event register,     event             met3
                                                      then to the manager          band-end station
DMA to banks              46 out, bank outputs back   centre to every bank         DMA request buffer, bank    none              met5
                                                                                   input, bank output, DMA
                                                                                   response queue
Band link                 84                          ``u_cluster1`` side B to     none (PE output segments)   none              met5
                                                      ``u_cluster2`` side B
Ring and return           10 and 10                   through every node in ring   every node, both pin        ring return       met5
                                                      order, then back west        registers
Scan and return           8 and 8                     through every cluster and    every flop                  scan return       met5
                                                      the top, then back west
Stream in, stream out     18 each                     corner pins to the end       one register pair at each   none              margins
                                                      clusters                     pin
========================  ==========================  ===========================  ==========================  ================  =========

The layers are those planned for the band, met3 for the buses that end at
the band and met5 for those that cross the SRAM rows or run the length of
the die. The flow does not yet assign them. The top routes signals on met1 to
met5 and the clusters on met1 to met4, so each bus takes the layers that the
router chooses, and the lanes inside a cluster stay on met1 to met4.

2. Lanes
========

The table gives the lanes of a cluster and the bus that each carries for
its A-side neighbour. ``u_cluster1`` carries the buses of ``u_cluster0``
and ``u_cluster2`` those of ``u_cluster3``. The ring and scan return lanes
are used in every cluster.

===============================  =====  =====  ============================================
Lane                             In     Out    Carries
===============================  =====  =====  ============================================
``lane_req_*`` (34 wires)        A      B      bank request of the neighbour's port
``lane_credit`` (1)              B      A      credit of that port
``lane_rsp_*`` (21)              B      A      bank response of that port
``lane_cfg_*`` (43)              B      A      configuration bus from the band-end station
``lane_event_*`` (2)             A      B      cluster event of the neighbour
``lane_ring_*`` (10)             B      A      ring, east past the clusters and back west
``lane_scan`` (8)                B      A      scan chains, east past the clusters and back
===============================  =====  =====  ============================================

The cluster's constraints bound a lane from input pin to output pin to
1.5 ns, so that two lanes in a row still leave the bus most of its cycle.

3. Bank request and response
============================

Each cluster has one bank port on side B. Its request has 34 wires (valid,
write, tag 3, address 13, data 16) and runs to the request queue of its port
at the band end nearest to the cluster, which is the west end for ports 0
and 1 and the east end for ports 2 and 3. One credit wire runs back from the
crossbar, pulsed each time an entry leaves the queue. The response has 21 wires
(valid, write, tag 3, data 16) and comes from the response station of the
port at the same band end.

From the queue heads, the request fields run along the band to the arbiter
and input register of every bank. Every bank output register runs back
along the band to the response stations of all four ports and to the DMA
controller. A bank's registers are planned at the mouth of the gap beside its
SRAM column, so the longest band segments are those between a port's band
end and the banks at the far end of the band. The cycle of each station in a
read is given in the specification (section 4.2).

The table lists the stations of port N in the order that a read passes them.

==================================  ========================================  ==================================================
Station                             Instance                                  Registers
==================================  ========================================  ==================================================
Cluster port register               ``u_clusterN/u_port_arbiter``             ``port_valid``, ``port_write``, ``port_tag``,
                                                                              ``port_addr``, ``port_data``
Band-end request queue              ``u_crossbar.gen_port[N].u_queue``        four entries, entry 0 the head
Bank input register                 ``u_bankB.u_input``                       ``sram_csb``, ``sram_web``, ``sram_addr``,
                                                                              ``sram_din``, ``sram_wmask``, with
                                                                              ``u_bankB.issue_*`` beside them
SRAM port 0                         ``u_sram_bankB.u_macro``                  latches the address, data after the falling edge
Bank output register                ``u_bankB``                               ``out_valid``, ``out_port``, ``out_tag``,
                                                                              ``out_write``, ``out_half``, ``out_data``
Band-end response station           ``u_crossbar.gen_port[N].u_station``      ``rsp_valid``, ``rsp_write``, ``rsp_tag``,
                                                                              ``rsp_data``
Cluster port response register      ``u_clusterN/u_port_arbiter``             ``response_valid``, ``response_tag``,
                                                                              ``response_data``
PE response buffer                  ``u_clusterN/pe[i].u_pe.u_response``      two entries
==================================  ========================================  ==================================================

The credit is counted in ``u_clusterN/u_port_arbiter`` (``credits``). The
path from the SRAM to the bank output register is a half-cycle path, since
the SRAM gives its data only after the falling edge.

4. Configuration bus
====================

The configuration bus has 43 wires (valid, cluster 2, PE 3, kind, slot 3,
data 32 and release). The manager drives both band-end stations, the west
station drives ``u_cluster1`` and, through the lane of ``u_cluster1``,
``u_cluster0``, and the east station drives ``u_cluster2`` and, through the
lane of ``u_cluster2``, ``u_cluster3``. Every cluster therefore sees the
same two stations between it and the manager, and a release reaches all four
clusters at one edge (the specification, section 4.4).

The table lists the stations of the bus.

==================================  ========================================  ==================================================
Station                             Instance                                  Registers
==================================  ========================================  ==================================================
Manager register                    ``u_manager``                             ``cfg_valid``, ``cfg_cluster``, ``cfg_pe``,
                                                                              ``cfg_kind``, ``cfg_slot``, ``cfg_data``,
                                                                              ``cfg_release``
Band-end station, west and east     ``u_station_west``, ``u_station_east``    ``out_cfg_*``, and ``out_stream_row``
Cluster input register              ``u_clusterN/u_control``                  ``input_valid``, ``input_release``,
                                                                              ``input_cluster``, ``input_pe``, ``input_kind``,
                                                                              ``input_slot``, ``input_data``
==================================  ========================================  ==================================================

The stations also carry the stream row of the next configuration. The west
station feeds ``u_stream_in`` and the east station ``u_stream_out``, which
take the new row one edge after the cluster input registers, at the edge at
which the PEs take the release.

5. Cluster events
=================

Each cluster sends two wires, the event and its release parity, from its
event register. ``u_cluster0`` and ``u_cluster1`` go to the west band-end
station, the first through the lane of ``u_cluster1``, and ``u_cluster2``
and ``u_cluster3`` go to the east station, the last through the lane of
``u_cluster2``. From the stations the eight wires run to the manager's event
count.

==================================  ========================================  ==================================================
Station                             Instance                                  Registers
==================================  ========================================  ==================================================
Cluster event register              ``u_clusterN/u_control``                  ``event_valid_reg``, ``event_parity_reg``
Band-end station, west and east     ``u_station_west``, ``u_station_east``    ``out_event_valid``, ``out_event_parity``
==================================  ========================================  ==================================================

6. DMA to banks
===============

The DMA port enters through the gaps beside the context SRAM column, and its
request register is planned there. A bank request has 46 wires (valid, bank 3,
word 9, write, data 32) and runs along the band to the arbiter of every bank
as crossbar port 4. Requests to the context SRAMs go to the manager's context
ports instead. Read data come back on the bank output registers, which every
bank already drives along the band, into the DMA response queue. The bus has
no lane, since the clusters are not on its way.

==================================  ========================================  ==================================================
Station                             Instance                                  Registers
==================================  ========================================  ==================================================
DMA request register                ``u_dma.u_request``                       request fields at the pins
Bank input register                 ``u_bankB.u_input``                       as for the cluster ports
Context SRAM input register         ``u_manager.u_context0.u_input``,         ``sram_csb``, ``sram_web``, ``sram_addr``,
                                    ``u_manager.u_context1.u_input``          ``sram_din``, ``sram_wmask``
Bank output register                ``u_bankB``                               ``out_*``
DMA response queue                  ``u_dma.u_response``                      four entries
==================================  ========================================  ==================================================

7. Band link
============

The band link joins the side B links of ``u_cluster1`` and ``u_cluster2``
across the memory region, about 3.6 mm. Row 0 is served by PE 2 and row 1
by PE 5 of each cluster. Each row has a data link (valid, data 16, ready)
and an event link (valid, data, ready) in each direction, which makes 84
wires.

The link has no station, since a neighbour must be one cycle away. The
sending PE's output segment drives the wire, and the receiving PE takes the
packet into its operand or event buffer, or forwards it into an output
segment, at the next edge. The clusters' side B budgets leave most of the
cycle to the top for the repeated wire.

==================================  ========================================  ==================================================
End                                 Instance                                  Registers
==================================  ========================================  ==================================================
Sending output segment              ``pe[2].u_pe.direction[3]``,              ``u_data`` and ``u_event``, head and skid
                                    ``pe[5].u_pe.direction[3]``               entries
Receiving buffers                   ``pe[2].u_pe``, ``pe[5].u_pe``            ``u_buffer_a``, ``u_buffer_b``,
                                                                              ``u_buffer_event``, and the output segments
                                                                              of a forward
Ready registers                     ``pe[2].u_pe``, ``pe[5].u_pe``            ``ready_held``, ``event_ready_held``
==================================  ========================================  ==================================================

8. Ring and return
==================

The ring carries 10 wires (data 8, frame, valid) on ``ring_clk`` and
registers them at every node. Its pins sit on the north edge over the west
margin. The nodes are visited in the order of the interface document
(section 4.1), and the table lists the ring in that order with the lanes
between nodes.

==========================================  ==================================  ==========================================
Station                                     Instance                            Path to the next station
==========================================  ==================================  ==========================================
Ring input pin register                     ``u_ring_in``                       down the west margin to side A of
                                                                                ``u_cluster0``
Node 0                                      ``u_cluster0/u_ring_node``          across the channel
Node 1                                      ``u_cluster1/u_ring_node``          side B of ``u_cluster1`` into the band
Node 4, manager                             ``u_node_manager``                  in the band
Node 5, memory                              ``u_node_memory``                   in the band
Node 6, system                              ``u_node_system``                   lanes of ``u_cluster2`` and ``u_cluster3``,
                                                                                then back in the east margin to side A of
                                                                                ``u_cluster3``
Node 3                                      ``u_cluster3/u_ring_node``          across the channel
Node 2                                      ``u_cluster2/u_ring_node``          across the band, then the lanes of
                                                                                ``u_cluster1`` and ``u_cluster0``
Ring output pin register                    ``u_ring_out``                      to the north-west pins
==========================================  ==================================  ==========================================

Each node's registers are ``out_data_reg``, ``out_frame_reg`` and
``out_valid_reg``.

9. Scan and return
==================

The eight scan chains (chain 7 on ``ring_clk``) follow the ring's route. In
the RTL, ``scan_in`` enters ``u_cluster0``, passes ``u_cluster1``, crosses
the band and runs east along the scan lanes of ``u_cluster2`` and
``u_cluster3``, turns in the east margin, passes ``u_cluster3`` and
``u_cluster2``, and crosses the band again to return west along the lanes of
``u_cluster1`` and ``u_cluster0``. The top's own flops and the
top's ``scan_out`` are joined to the chains after placement, when the chains
are stitched, with a lockup latch where a chain leaves a cluster. Every flop
is a station, so the chains have no long segment other than the lanes, and
their slack is reported in the shift mode runs rather than in the tables of
section 11.

10. Stream ports
================

Each stream port has 18 wires (valid, ready, data 16) and a register pair
at its pins, which holds two samples and drives ``ready`` from a register.
``stream_in`` enters on the south edge over the west margin and feeds the
side A link of ``u_cluster0``, row 0 at PE 0 or row 1 at PE 3.
``stream_out`` takes the side A link of ``u_cluster3``, row 0 at PE 0 or
row 1 at PE 3, and leaves on the south edge over the east margin. Both run
in the margins and need no lane.

==================================  ========================================  ==================================================
Station                             Instance                                  Registers
==================================  ========================================  ==================================================
Input pin register                  ``u_stream_in.u_buffer``                  ``out_valid``, ``out_data``, ``second_*``,
                                                                              ``in_ready``
Input row select                    ``u_stream_in``                           ``row``
Output pin register                 ``u_stream_out.u_buffer``                 ``out_valid``, ``out_data``, ``second_*``,
                                                                              ``in_ready``
Output row select                   ``u_stream_out``                          ``row``
==================================  ========================================  ==================================================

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

.. include:: bus_plan_slack.rst
