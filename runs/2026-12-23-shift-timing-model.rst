.. ===========================================================================
.. 2026-12-23-shift-timing-model.rst : timing model of the shift mode
.. ===========================================================================

===============================
Timing model of the shift mode
===============================

1. Run
======

The top's Liberty model covered the functional mode alone, in which
``scan_in`` and ``scan_out`` carry no timed path, so the chip had no view
for its scan timing. ``make views`` now also writes a shift model at each
corner, ``inola_cgra_shift_CORNER.lib`` with the library name
``inola_cgra_shift_CORNER``, in a session of its own for each mode and
corner. It reads the shift constraints without ``set_driving_cell``,
copied into the views as ``inola_cgra_shift_model.sdc``. The view script
writes the mode and the pins held by case analysis into the library
comment of every model:

.. code-block:: text

   comment : "Mode shift of inola_cgra at ff_n40C_1v95, from inola_cgra_shift_model.sdc. Case analysis holds scan_en at 1 and test_mode at 1, which have no arcs.";

``make views THREADS=4`` ran at commit e20b502 on the layouts of commit
71a62c6, whose copies stand in the build folder. Each of the six model
sessions took 2 to 3 s. The functional models of all three corners
differ from those that the previous script writes only in their comment
line, and the LEF and the functional model's constraints not at all. All
seven view checks passed.

2. Falling edge of the cluster chains
=====================================

The model writer gave ``scan_out[0]`` to ``scan_out[5]`` ``falling_edge``
arcs and ``scan_out[6]`` and ``scan_out[7]`` ``rising_edge`` arcs, with no
change to the constraints or the script. Flat timing of both levels in
shift shows the same launch. The lockup latch at the end of each chain in
``u_cluster2`` launches the port, and the top's re-entry latches in the
east margin lie inside the chains, ahead of ``u_cluster3``, and launch
no port.

.. code-block:: text

   Startpoint: u_cluster2/scan_chain0_lockup
               (negative level-sensitive latch clocked by clk)
   Endpoint: scan_out[0] (output port clocked by clk)
     20.00   20.00   clock clk (fall edge)
      4.74   24.74   clock network delay (propagated)
      0.00   24.74 v u_cluster2/scan_chain0_lockup/GATE_N (sky130_fd_sc_hd__dlxtn_1)
      0.84   25.58 ^ u_cluster2/scan_chain0_lockup/Q (sky130_fd_sc_hd__dlxtn_1)

3. Check
========

``scripts/check_timing_model.sh`` takes the mode as its second argument.
In shift it compares the setup and hold slack of all 16 scan ports
through the model with flat timing of both levels' final netlists on
their extracted parasitics, port delays counted from the clock pins, and
fails beyond 0.025 ns. Every port now also reports the clock and edge of
the registers behind it, which must agree between the two, and in shift
each scan port must sit on its chain's clock, with ``scan_out[0]`` to
``scan_out[5]`` launched at the falling edge. The functional check gained
the same comparison of clock and edge, and its 138 ports agree.

``make views`` runs the shift check at ss_100C_1v60, the corner of the
functional check. It was also run by hand at the other two corners on
the same views (``scripts/check_timing_model.sh CORNER shift``, commit
e20b502).

==========================================  ==============  ==============  ==============
Figure                                      ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==========================================  ==============  ==============  ==============
Check items passed                          5 of 5          5 of 5          5 of 5
Largest slack difference, setup (ns)        0.007           0.004           0.002
Largest slack difference, hold (ns)         0.007           0.004           0.003
``scan_out[0]`` delay, late and early (ns)  12.515, 10.670  6.807, 5.866    4.422, 3.884
``scan_in[0]`` setup and hold (ns)          -2.920, 3.695   -1.622, 2.002   -1.082, 1.312
==========================================  ==============  ==============  ==============

Some lines of the check at ss_100C_1v60 follow.

.. code-block:: text

   port                 dir    clock    edge setup flat    model  hold flat    model model late    early
   scan_in[5]           input  ring_clk rise     33.159   33.160     -4.454   -4.456     -3.440    4.406
   scan_out[0]          output clk      fall     -2.792   -2.795     30.627   30.620     12.515   10.670
   scan_out[5]          output ring_clk fall     -3.572   -3.576     31.323   31.318     13.296   11.368
   scan_out[6]          output clk      rise     21.952   21.945      6.773    6.769      7.775    6.819
   PASS model/ports: 16 ports in both
   PASS model/setup: largest model - flat difference -0.007 ns at scan_out[6] (tolerance 0.025 ns)
   PASS model/hold: largest model - flat difference -0.007 ns at scan_out[2] (tolerance 0.025 ns)
   PASS model/edges: clock and edge of 16 ports alike
   PASS model/chains: 8 chains on their clocks, scan_out launched after the falling edge of chains 0, 1, 2, 3, 4, 5
   timing model shift ss_100C_1v60: 5 passed, 0 failed

The slack counts from the clock pins, not from the mean clock arrival of
the port budgets, so it is lower than sign-off's by about the insertion
delay. The negative setup slack of ``scan_out[0]`` to ``scan_out[5]`` at
ss in this frame is that of both sides alike, and sign-off in shift
passes on the same layouts.

4. Bad input
============

``scripts/test_view_checks.sh`` moves the two arcs of ``scan_out[0]`` to
the rising edge in a copy of the shift model at ss
(``tests/cases/checks/model_shift_bad.sed``), and runs the check without
a model. Both fail as they should. The same two cases run by hand on the
views of e20b502 gave these lines:

.. code-block:: text

   FAIL model/setup: largest model - flat difference +19.997 ns at scan_out[0] (tolerance 0.025 ns)
   FAIL model/hold: largest model - flat difference -20.007 ns at scan_out[0] (tolerance 0.025 ns)
   FAIL model/edges: apart: scan_out[0] (clk/fall flat, clk/rise model)
   FAIL model/chains: wrong: scan_out[0] model clk/rise for clk/fall
   timing model shift ss_100C_1v60: 1 passed, 4 failed
   FAIL read: missing or empty /tmp/shiftexp/none.lib

``THREADS=4 scripts/test_view_checks.sh`` then gave 38 passed, 0 failed.

5. Not checked
==============

- ``make views`` checks the shift model at ss_100C_1v60 only. The figures
  at tt_025C_1v80 and ff_n40C_1v95 come from the runs by hand above.
- The shift model's arcs of the functional ports, and of ``rst_n`` and
  ``ring_rst_n`` (setup arcs on both clocks, without the bound that the
  constraints give with ``-to``), are not compared with flat timing.
- The check's failures on an unparsed line of a port report and on an
  empty set of ports were not produced by a bad input, since neither
  input is given from outside the check.
- No chip flow has read the model.
