Constraints against the early sign-off run
==========================================

``signoff run --early`` on the placed database of run place-2 judged the constraints of both modes
at every corner. The first version gave the scan ports a 40% budget in function, and kept the
functional budgets on the functional ports in shift. The limits give those ports no budget in
those modes, so the ``sdc`` check failed:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
   fail input_delay/shift: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11] and 48 more: no [[timing.port]] gives input_ns
   SIGNOFF FAIL sse_engine (not signed off): 4 passed; failed: sdc

A port without a delay would leave its paths unconstrained, which the ``constrained`` check and
CI reject. Such a port now keeps a zero delay and a ``set_max_delay`` of one core period, the
pattern that ``core_rst_n`` already used and that the check accepts. The scan ports take it in
function and the functional and AHB ports in shift.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - lock, placement (taps)
     - pass
     - pass
   * - exceptions, constrained
     - pass
     - pass
   * - sdc
     - 19 of 23
     - 23 of 23
   * - exceptions in the record
     - 14
     - 18
   * - run time
     - 177 s
     - 668 s

The verdict is now SIGNOFF PARTIAL, the best an early run gives. The run time grew almost fourfold,
nearly all of it in the shift mode's exception audit over the port bounds. That is a large share of
the 20 minutes that CI aims at. A bound written per interface group rather than per port list has
not been tried.
