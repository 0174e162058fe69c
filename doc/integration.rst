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

Views
-----

``make views`` builds the block's views for the chip from the final database of the flow and writes them to build/views.
It reads the database named by ``VIEWS_DB``, which is the flow's own build folder unless you give another on the command line, and then it takes the database as it stands without running the flow.
The abstract, the constraints and the models are read back and checked as they are written, and ``make views-test`` shows each of those checks failing on a broken input.
The GDS, netlists and SPEF files are written or copied without a check of their own.
A run takes about 11 minutes on four threads and under 2.5 GB, most of it in timing the project's own constraints at three corners.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - nahanni_dpd.gds
     - layout, as streamed by the flow with the kit's cell and memory layouts
   * - nahanni_dpd.lef
     - abstract: outline, pins, supply straps and obstructions
   * - nahanni_dpd.v, nahanni_dpd_pg.v
     - netlist without and with the supply pins
   * - nahanni_dpd_slow.spef, _typ.spef, _fast.spef
     - parasitics of each corner
   * - nahanni_dpd_func.sdc, nahanni_dpd_shift.sdc
     - constraints of each mode, for timing the flat netlist
   * - nahanni_dpd_func_slow.lib, _typ.lib, _fast.lib
     - timing model of func mode at each corner
   * - nahanni_dpd_func_slow_budgets.sdc, and so on
     - port budgets of func mode counted from the clock at the block's pin, for use with the models
   * - readback.txt
     - port slacks through each model against the flat block's

Abstract
~~~~~~~~

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, so every layer that the block uses is obstructed over the whole outline, the keep-out included.
This covers Metal1 to Metal5 and TopMetal1, and leaves TopMetal2 to the chip.
The 229 signal pins sit on the outline as listed above, and VDD and VSS are pins made of the block's TopMetal1 straps (32 for VDD and 31 for VSS).
The read-back matches every pin to a port of the database and every supply pin shape to a strap.
In a trial with the chip-level tools of OpenROAD, the detailed router found planar access to all 229 pins through the obstruction, and pdngen dropped TopVia2 from TopMetal2 straps at a 150 um pitch onto both supply pins.
That trial is not part of ``make views``.

Constraints
~~~~~~~~~~~

The project's constraints measure the mean clock arrival with a helper of the sign-off tool, which you do not need.
The hand-off SDC of each mode is written from the timed design instead, so it holds numbers only, and each port budget names its reference register with ``-reference_pin``.
The written reason of each exception stands above it.
It is meant for the flat netlist with the SPEF files.
``make views`` reads it back in a fresh session and requires the worst setup and hold slack of every path group at slow, typical and fast to match the original constraints within 1 ps.

Timing models
~~~~~~~~~~~~~

The models cover func mode only, so time shift mode with the flat netlist.
Each model was written from its own corner without the block's drivers and port delays.
Its arcs hold neither the block's 5% derates nor its clock uncertainty, because write_timing_model leaves both out.
When you use a model, note the following:

- Propagate the clocks at the block's pins. OpenSTA then adds the model's insertion delay (its clock tree path arcs) to the clock, whereas with an ideal clock it takes the insertion delay out.
- Apply your derates and clock uncertainty to the block's instance as to any other cell.
- Count the port budgets from the clock at the block's pin, as in the budgets files. The interface budgets count from the mean clock arrival at the port registers, so each input budget there has the reference register's clock arrival added and each output budget has it taken off.
- The reset bounds (``set_max_delay -ignore_clock_latency`` from rst_core_n, rst_tx_n, rst_obs_n and rst_reg_n) cannot be held in a setup arc, which counts from the clock pin. Through the model they read more slack than in the block by up to the capture clock's insertion delay, so time them with the flat netlist.

Model accuracy
~~~~~~~~~~~~~~

The read-back places the block in a one-instance wrapper with the abstract and a model, times it with the block's clocks, exceptions, derates, drivers, loads and budgets, and compares each port's worst slack with the flat block's at the same corner.
It fails if a model cannot be read, a port is missing or a port is timed on one side only.
The figures below are the largest differences in a port group, from ``make views`` on the final database of "Third routed pass and sign-off of commit 952aeb3".

.. list-table::
   :header-rows: 1

   * - Corner
     - Outputs, model less block (ns)
     - Inputs, model less block (ns)
     - Resets, model less block (ns)
   * - slow
     - -0.020 to +0.028
     - +0.061 to +0.177
     - +0.745 to +2.067
   * - typical
     - -0.001 to +0.012
     - +0.040 to +0.117
     - +0.472 to +1.364
   * - fast
     - -0.006 to +0.008
     - +0.027 to +0.089
     - +0.312 to +0.968

The clock-to-output arcs take the derates at the chip and match the block within 28 ps.
The setup and hold arcs of the inputs are constraints, which a derate does not scale, so every input reads more slack through the model than in the block, for setup and for hold.
Keep at least 0.2 ns of margin at the model's inputs at the slow corner, or confirm a tight input on the flat netlist.

Parasitics
~~~~~~~~~~

The flow extracts the routed block once, with the kit's OpenRCX rules, which hold a single corner.
The three SPEF files are therefore the same extraction, and the figures above rest on it.
Sign-off extracts again with its own corner rules, so its slacks differ from these (func hold at the fast corner is +0.075 ns here and +0.034 ns at sign-off).
