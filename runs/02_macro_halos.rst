Macro keep-outs and the global placer
=====================================

The first placements ran on a development netlist with the same ports and the ten macros,
before the RTL was complete. The floorplan stored a halo box on each macro instance (2 um
beside, 2.16 um above and below) and also cut the rows by the same amounts. Global placement
then never converged:

.. code-block:: text

   2620 |   0.1951 |  5.970784e+05 |   +0.23% |  9.95e+32 |
   2630 |   0.1950 |  5.984546e+05 |   +0.23% |  1.47e+33 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

The overflow stopped at 19.5% while the density penalty grew without bound. The macros abut
back to back and stand flush with the core edges, so their halo boxes overlap each other and
reach outside the core. The placer counts that area as blocked more than once and cannot spread
the cells to the target.

The rows already carry the keep-out, so we dropped the halo boxes and kept only ``cut_rows``
with the same widths, and ``tapcell`` repeats them. The same netlist then converged in 418
iterations. The floorplan check now holds the keep-out by geometry: no row and no placed cell
may come within 2 um beside or 2.16 um above or below a macro.

.. list-table::
   :header-rows: 1

   * - keep-out
     - global placement
     - final overflow
   * - halo boxes and cut rows
     - GPL-0305 after 2,630 iterations
     - 0.195
   * - cut rows only
     - converged, 418 iterations
     - 0.0997
