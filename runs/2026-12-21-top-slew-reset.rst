.. ===========================================================================
.. 2026-12-21-top-slew-reset.rst : top slew and reset trunk by design
.. ===========================================================================

==============================================
Top slew and reset distribution by design
==============================================

1. Failing items
================

The last whole sign-off of the six-PE top (run 11 of the table of runs)
left 113 pins over the 0.5 ns slew limit at ss_100C_1v60 and 9 at
tt_025C_1v80, worst ``u_cluster0/scan_in[4]`` at 0.939 ns. They fell into
five groups: 28 pins of the band link's repeaters, 39 pins of the core
clock's hops to the margins and of the SRAM clock taps, 27 antenna diodes
and 4 load gates hung on long nets, and 15 pins of the scan and ring inputs
of ``u_cluster0`` from the north-west pins. Flat timing in shift mode
missed by 1.136 ns from ``rst_n`` through the test-mode bypass into the
reset tree of ``u_cluster3``.

2. Diagnosis
============

Re-timing that layout with sign-off's parasitics in the flow's own timer
gave the same 113 pins, so the misses did not come from a difference of
extraction. They came from nets that the repairs did not see, which were
held from repair without a repeater plan (band link, clock hops), and from
routes two to six times longer than their span around crowded met5
tracks. The flow's wire values also gave via3 and via4 a ninth and a
sixtieth of the kit's resistance, and the cluster read 11.1% more
capacitance than sign-off. The reset's shift path ran from the pin through
a chain of placement buffers into a trunk that started at its far end.

3. Fix
======

The flow's estimates and extraction take sign-off's rules of each corner
and the kit's cut resistances (cluster capacitance +11.1% to +4.9%
against sign-off, top +1.8% to -1.4%, top resistance -3.9% to -3.1%).
Repeater reach is derived from sign-off's extraction at ss, fitted over
9,720 routed nets, for a slew of 0.35 ns on routes 1.2 times their span.
The table gives the wire values and the reach of the cells used.

=========  ==========  ==========  ==========  ==========
Cell       Max load    Reach met4  Reach met5  Use
=========  ==========  ==========  ==========  ==========
buf_8      0.137 pF    439 um      527 um      repairs
buf_16     0.218 pF    710 um      853 um      band link, resets, pins
clkbuf_16  0.220 pF    739 um      887 um      clock hops
=========  ==========  ==========  ==========  ==========

The wires are met4 at 0.223 ohm and 0.228 fF a um and met5 at 0.023 ohm
and 0.190 fF a um. The band link gets a buf_16 in every gap, each net on a
met5 track of its own. The clock tree is built within each cell's load,
with stages of at most 540 um. The reset trunks are buf_16 repeaters at no
more than the met4 reach, from the bypass multiplexer placed at the middle
of the band. The north-west inputs and the long cluster outputs get a
buf_16 at the pin, and the repairs bound every unbuffered wire to 439 um.

4. Results on the six-PE layout
===============================

The fixes were tried on the six-PE layout before it was re-sized, with 4
threads. The table gives each run's figures. Slew and shift setup are
sign-off's (``--only slack,electrical``).

=========  ===========  ==========  ==========  ===========  ==============  ===========
Run        Flow setup   Flow hold   Overflow    Antennas     Slew ss / tt    Shift setup
=========  ===========  ==========  ==========  ===========  ==============  ===========
before     +0.090       +0.095      121         1            113 / 9         +0.413
1          -0.978       -0.147      180         17           not run         not run
2          +0.265       +0.057      103         26           117 / 37        -0.597
3          0.000        +0.095      26          13           86 / 41         +0.822
=========  ===========  ==========  ==========  ===========  ==============  ===========

Run 1 broke the clock tree (latency 9.5 ns). In run 2 the shift miss was
``rst_n`` to ``u_cluster0/core_rst_ring_n``, because the trunk started at
the end of a placement buffer chain. Run 3 cleared every band link pin and
33 of 39 clock pins. Its 86 remaining pins were 65 antenna diodes on about
ten north-west nets, which the router took round the channel east of
``u_cluster0`` at three to four times their span, three ``scan_out`` port
buffers left far from their pins, and the two clock port nets. Flat shift
setup at ss went from -1.136 ns to +0.386 ns with no exception and no RTL
change.

5. Result on the four-PE layout
===============================

On the re-sized design (run 16 of the table of runs) sign-off read 64 slew
pins at ss and 6 at tt, 12 antenna nets, and slack passing in both modes.
The north-west nets now reach ``u_cluster0`` 440 um below the pins over a
shorter cluster, and the remaining pins are the ``scan_en`` distribution
(about 55 SCE pins at 0.62 to 0.67 ns, held by case analysis from the late
repairs) and one core clock net at ``u_sram_bank7``. Flat timing passed in
both modes at both corners: functional setup 0.000 ns at the scan
re-entry latches, shift setup +0.938 ns at ss.

6. Second round at four PEs
===========================

Sign-off's 64 slew pins at ss (run 16) were about 55 scan enable pins of
the bank and manager flops at 0.62 to 0.67 ns and one core clock net at
0.87 ns. The clock net was a clkbuf_4, a cell missing from the reach table,
on 530 um of wire: clkbuf_4 joined the table (0.072 pF for 0.35 ns at ss),
and each clock buffer is sized to the smallest table cell that covers its
load before a net is split. Twelve antenna nets were long wires into small
gates, which now get a receiver of the gate area that the ratio needs
ahead of the diode repair.

The scan enable tree took three faults to find. The routed repair buffers
its nets for load alone, since case analysis hides their slew, and left
one clkbuf_16 at 0.38 pF over 57 pins and one clkinv_16 at 0.50 pF over 75
pins. The split of heavy nets on extracted wires then found nothing: the
walk of the tree stopped at the port's own buffer, held under dont_touch
at the pin, so the tree held two nets; the timer gives no wire capacitance
on extracted wires, so the load read 0.21 pF; and inverters were not
split. The walk now starts behind the pin buffer, the routed length is
priced at met4's 0.228 fF a um, and inverters are split like buffers.

The table gives the runs, with 6 and 8 threads. Slew and antennas are
sign-off's (``--only slack,electrical,antenna``).

==================  ===========  ==========  ============  =============
Run                 Flow setup   Hold, ff    Slew ss / tt  Antenna nets
==================  ===========  ==========  ============  =============
16 (513a94d)       0.000        +0.095      64 / 6        12
17, clock, guards   0.000        +0.123      135 / 0       0
18, scan enable     0.000        +0.124      2 / 0         2
==================  ===========  ==========  ============  =============

Run 17 cleared the clock pin and every antenna, but the extra diodes and
receivers moved the scan enable loads, and the tree's overloaded nets grew
to 135 pins. Run 18 left two pins just over the limit at ss (a repair
buffer on a long net of the band at 0.5055 ns and one SRAM address pin at
0.5004 ns) and two met4 wires into SRAM data pins over the antenna rule
(ratios 1233 and 1695 against 400), which the flow's own antenna check
passes. Setup at ss (0.000 ns at the borrowing re-entry latches) and hold
at ff pass in sign-off in both modes. These four items stand in
``signoff/pending``.
