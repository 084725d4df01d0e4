First synthesis of the full RTL
===============================

The first synthesis of ``rtl/sse_engine.sv`` with all its units ran twice at SS (``CORNER = WC``),
with the settings in ``flow/config.mk``: once with LVT alone and once with LVT, RVT and SLVT.
The flops are the same in both, because the first Vt named gives the flops.

.. list-table::
   :header-rows: 1

   * - Vt set
     - cells
     - LVT
     - RVT
     - SLVT
     - flops
     - clock gates
     - cell area (um2)
     - with macros (um2)
   * - LVT
     - 102,698
     - 102,688
     - 0
     - 0
     - 14,669
     - 18
     - 12,389
     - 25,732
   * - LVT RVT SLVT
     - 102,599
     - 15,922
     - 75,917
     - 10,750 (10.5%)
     - 14,669
     - 18
     - 12,383
     - 25,726

Counts include the ten macros. The plan estimated 50,000 cells, 9,000 flops and 6,800 um2 of
cells. The RTL gives twice the cells, 1.6 times the flops and 1.8 times the area. About a fifth
of the cells are buffers and inverters from ABC (7,746 BUFx2, 10,516 INVx1), and most of the
inverters sit on flop outputs, because the kit's DFFHQN has only QN once DFFHQx4 is kept out.

The specification's ceiling is 100,000 cells, so the synthesized netlist is over it before scan,
tree and hold buffers. We keep the outline rule (54% of cells and macros) and let the core grow to
match, which gives 192.6 x 249.5 um in place of the planned 170 x 220 um. The cell count goes back
to the RTL owners as the first item to reduce.

The RTL kept changing during the first placements, and the outline follows each netlist until
RTL freeze (``CORE_WIDTH`` and ``CORE_ROWS`` then fix it):

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - SLVT
     - flops
     - cell area (um2)
     - core (um)
   * - first
     - 102,599
     - 10.5%
     - 14,669
     - 12,383
     - 192.6 x 249.5
   * - second
     - 101,077
     - 12.0%
     - 14,756
     - 12,210
     - 191.8 x 249.5
   * - third
     - 98,734
     - 11.2%
     - 14,716
     - 11,993
     - 191.0 x 247.3
