Floorplan check on a deliberately bad database
==============================================

``scripts/check_floorplan.tcl`` (``make check``) holds the placed database and the flow's
settings to the floorplan and scan targets. To see it fail, we copied the placed database of
run place-1 to a scratch folder under ``build/`` with its floorplan database beside it, and in
the copy turned bank5 from R0 to MY in place (``setOrient MY`` and the old lower-left corner
again with ``setLocation``, then ``write_db``). The check then reported:

.. code-block:: text

   MISS  macro 5 is MY (R0)
   floorplan check: 1 misses

and openroad exited with status 1. On the unchanged copy every item passed and the status was 0,
in 36 s:

.. code-block:: text

   pass  utilization at floorplan 54.0% (54 +/- 1)
   pass  rows inside the macro keep-outs: 0
   pass  cells inside the macro keep-outs: 0
   pass  pins on their sides (899 pins)
   pass  chain 7: 262 flops, clocks fabric_clk (fabric_clk), reaches scan_out: 1, ends on a first synchronizer stage: 0
   pass  8 complete chains (8)
   pass  14718 of 14718 scan flops on a chain
   floorplan check: all targets met

The synchronizer rule was tried on its own against every first and second stage of the crossings
and reset synchronizers in that database: each ``first_stage`` and ``sync_first`` flop was flagged,
no ``data_out`` flop was. No other miss (a moved pin, a cell in a keep-out, a broken chain) was
planted.
