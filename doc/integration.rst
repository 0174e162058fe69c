Integration notes
=================

Nahanni-DPD is delivered as a hard block with six kit SRAMs inside.
This page gives what you need to place it in the exciter chip.

Outline and keep-out
--------------------

The block is a rectangle 1.3 times as wide as it is tall.
Its size follows the synthesized netlist at 52% utilization, so take the current figure from the README rather than from this page.
The north-east corner is left for the exciter PLL: a square of one quarter of the block height, plus a 10 um halo on its west and south sides, with no cells and no routing on Metal1 to Metal5.
The block has no supply straps in that square either.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, above the actuator capture buffer
     - act_*, coef_*
   * - South, between the observation capture buffer and the correlation profile memory
     - obs_*, clk_obs
   * - East, between the correlation profile memory and the aligned buffer
     - reg_*, clk_reg
   * - North, between the factor banks and the keep-out
     - clk_core, clk_tx, clk_test, rst_*_n, test_mode, scan_en, scan_in, scan_out

Signal pins lie on Metal2 (north and south edges) and Metal3 (east and west edges).
Drive the clock pins with a buffer no weaker than sg13g2_buf_8 and the other inputs with at least sg13g2_buf_4.
Port budgets are in the interface document.

Power
-----

The block's supply pins VDD and VSS are its TopMetal1 straps, which run north to south, 2.2 um wide, with a VDD and a VSS strap every 75.6 um.
TopMetal2 belongs to the chip: run the chip's TopMetal2 supply straps east to west across the block, and connect them to the block's straps where they cross.
The block's IR analysis feeds the grid only at those crossings, with VDD and VSS straps of the chip each every 150 um.
The static drop limit of 3% per rail applies to the block alone, so the chip's own drop from the pads to these crossings must be budgeted separately.

Clocks
------

clk_core and clk_tx come from the same PLL with aligned rising edges, and paths between them are timed in both directions.
Deliver them to the north-edge pins with equal delay from the PLL.
clk_obs and clk_reg are asynchronous to clk_core, and the block synchronizes every signal that crosses.
