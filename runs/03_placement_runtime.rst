Timing-driven global placement at 100,000 cells
===============================================

The first placement of the full netlist (about 101,000 cells after synthesis) ran global
placement with ``-timing_driven -routability_driven``. Timing-driven mode runs a virtual
``repair_design`` and timing update at each of its reweighting points. At the first point it had
handled 38,400 of 96,531 nets after four minutes:

.. code-block:: text

   Iteration | Removed |Inserted | Inserted |  Remaining
        0    |  +0.0%  |       0 |        0 |     96531
    38400    |  -0.2%  |    2011 |     1110 |     58131

That is about ten minutes for each of the five points, or close to an hour for one placement.
We stopped the run and placed with ``-routability_driven`` only. Global placement then took
3.5 minutes. The setup repair that timing-driven mode would have steered now runs once, after
scan stitching, in ``flow/resize.tcl``. The first placement with this setting gave a placed WNS
of -171.6 ps on logic-depth paths (see the first placement record), so the mode was not what
limited timing.

Timing-driven placement may come back once the netlist is smaller. It was not measured to
completion here.
