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
