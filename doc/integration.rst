Integration notes
=================

Nahanni-DPD is a hard block, ``nahanni_dpd``, in IHP SG13G2.
It is flat, contains six kit SRAMs, and takes its supply on TopMetal1 straps that your TopMetal2 straps cross.
Unless a table names another source, every figure here comes from the build of commit 0a5646c: ``make signoff`` with an empty build folder, each stage run once, and its sign-off run (run record Sign-off run of the test clock repeater and the last shift round).
That build is signed off by the sign-off command, and the own checks, the scan shift test and the reset check pass on it. No release has been made from it; release 1.0 (commit 4e98e0b) has its own notes at its tag.
Figures are kept in tables so that you can replace them from a later run.

Outline and keep-out
--------------------

The block is a rectangle with its origin at the lower-left corner.
The north-east corner is left free for the exciter PLL.
The keep-out is a square of one quarter of the die height, widened by a 10 um halo on its west and south sides.
Inside it the block has a placement blockage and routing obstructions on Metal1 to Metal5 and TopMetal1, so it holds no cells, no signal wires and no supply straps.
The block has no shapes on TopMetal2.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower-left (um)
     - Upper-right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 2304.00, 1772.82
     - 2304.00 x 1772.82
   * - Core
     - 10.08, 11.34
     - 2293.92, 1761.48
     - 2283.84 x 1750.14
   * - PLL keep-out, with halo
     - 1850.79, 1319.62
     - 2304.00, 1772.82
     - 453.21 x 453.20

Pins
----

Each interface has its pins on one edge, in the span that the macros leave free.
Signal pins on the north and south edges are Metal2 rectangles of 0.20 x 0.72 um, and those on the east and west edges are Metal3 rectangles of 0.72 x 0.20 um.
The order of the pins inside a span is chosen by the pin placer and can change from run to run, so take the exact places from the abstract (see Views).

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge, layer
     - Allowed span (um)
     - Used span (um)
   * - Actuator tap and coefficient port
     - act_*, coef_*
     - West, Metal3
     - y 241.11 to 1632.70
     - y 241.92 to 769.44, and coef_index[5] at 1632.12
   * - Observation input
     - obs_*, clk_obs
     - South, Metal2
     - x 1431.06 to 1499.44
     - x 1431.36 to 1463.04
   * - Register port
     - reg_*, clk_reg
     - East, Metal3
     - y 85.70 to 1118.28
     - y 86.52 to 485.52
   * - PLL clocks
     - clk_core, clk_tx, clk_test
     - North, Metal2
     - x 1810.80 to 1848.80
     - x 1811.52 to 1813.44
   * - Resets and test
     - rst_*_n, test_mode, scan_en, scan_in, scan_out
     - North, Metal2
     - x 1253.04 to 1800.80
     - x 1253.76 to 1800.00

coef_index[5] is always 0 and reg_wdata[31:16] are not read, so the placer put them apart from their buses (reg_wdata[31:16] at y 86.52 to 99.12).
The allowed spans are derived from the macro edges with a 10 um clearance (pin groups of the floorplan stage).
The PLL clocks take the last 40 um of the north edge before the keep-out's halo (x 1850.79), so that the PLL's outputs enter the block next to it, and the resets and test pins take the rest of the north gap.
Release 1.0 had the PLL clocks at x 1253.76 to 1259.52, about 595 um west of the halo, so its figures left that much PLL output wire to the chip.

Power feed
----------

The supply pins VDD and VSS are the block's TopMetal1 straps.
They run north to south, 2.2 um wide, with a VDD and a VSS strap every 75.6 um.
Straps under the keep-out stop at its southern edge.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres, x (um)
     - Extent, y (um)
     - Straps
   * - VDD
     - 61.48 + 75.6 k, k = 0 to 29, and 617.24, 715.28
     - 11.1 to 1762.1, or to 1318.0 under the keep-out
     - 32
   * - VSS
     - 23.68 + 75.6 k, k = 0 to 30
     - 10.7 to 1761.7, or to 1318.0 under the keep-out
     - 31

The two extra VDD straps are short. The one at x 617.24 sits between the factor banks (y 1632.33 to 1762.11) and the one at x 715.28 between the capture buffers (y 11.12 to 234.99).

Run your TopMetal2 supply straps east to west across the block and connect them with vias where they cross a TopMetal1 strap of the same net.
The block's IR analysis assumed a VDD strap and a VSS strap of yours every 150 um, at the heights below, and took every crossing with a block strap as an ideal source.
The crossing points are listed in signoff/power_sources.toml, which ``make power-sources`` writes from the final database.
If your straps differ, regenerate that file with your pitch (``CHIP_STRAP_PITCH``) and rerun the IR analysis.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 strap heights, y (um)
     - Crossing points
   * - VDD
     - 37.5 + 150 k, k = 0 to 11
     - 345
   * - VSS
     - 112.5 + 150 k, k = 0 to 10
     - 329

The static drop limit of 3% of the supply (36 mV at 1.2 V) applies to each rail inside the block, from the crossing points to the cells.
The drop in your grid from the pads to the crossing points is not part of it and must be budgeted at chip level.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Where
   * - VDD
     - 1.31 mV, 0.11%
     - clkbuf_8_137__f_clktrunk_4_net at (1442.64, 218.73)
   * - VSS
     - 1.30 mV, 0.11%
     - clksplit_8 at (1430.36, 215.76)

Clocks
------

Every clock enters at one pin and passes a test clock mux in u_clocks before its tree.
Drive each clock pin from a buffer no weaker than sg13g2_buf_8 and every other input from at least sg13g2_buf_4.
Outputs were timed with a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Entry pin
     - Relation
   * - clk_core
     - 8.333
     - North, x 1813.44
     - main clock
   * - clk_tx
     - 16.666
     - North, x 1812.48
     - from the same PLL as clk_core, rising edges aligned with every second clk_core edge
   * - clk_obs
     - 16.667
     - South, x 1463.04
     - asynchronous, forwarded with the observation data
   * - clk_reg
     - 25
     - East, y 305.76
     - asynchronous
   * - clk_test
     - 40
     - North, x 1811.52
     - scan shift only, replaces every functional clock in test mode

Insertion delay
~~~~~~~~~~~~~~~

Balance your tree against the block's insertion delay from each clock pin to its registers.
The figures below are the mean of each register's early and late rise arrival, from the own clock checks (``make signoff-own``) on the final database of the build of commit 0a5646c, with the sign-off command's extraction of each corner.
The port budgets count from the mean register arrival that the sign-off command measures, given in the last column.
The macros' clock pins are clocked up to 0.22 ns ahead of the registers on purpose and are left out.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Corner
     - Registers
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Sign-off mean (ns)
   * - clk_core, func
     - slow
     - 11,693
     - 1.963
     - 1.761
     - 2.315
     - 1.963
   * - clk_core, func
     - typical
     - 11,693
     - 1.267
     - 1.136
     - 1.483
     - 1.267
   * - clk_core, func
     - fast
     - 11,693
     - 0.876
     - 0.785
     - 1.011
     - 0.876
   * - clk_tx, func
     - slow
     - 144
     - 1.650
     - 1.600
     - 1.686
     - 1.650
   * - clk_tx, func
     - typical
     - 144
     - 1.090
     - 1.042
     - 1.113
     - 1.090
   * - clk_tx, func
     - fast
     - 144
     - 0.776
     - 0.732
     - 0.800
     - 0.776
   * - clk_obs, func
     - slow
     - 97
     - 0.905
     - 0.889
     - 0.936
     - 0.905
   * - clk_obs, func
     - typical
     - 97
     - 0.569
     - 0.559
     - 0.590
     - 0.569
   * - clk_obs, func
     - fast
     - 97
     - 0.376
     - 0.368
     - 0.390
     - 0.376
   * - clk_reg, func
     - slow
     - 100
     - 0.722
     - 0.718
     - 0.729
     - 0.722
   * - clk_reg, func
     - typical
     - 100
     - 0.459
     - 0.455
     - 0.464
     - 0.459
   * - clk_reg, func
     - fast
     - 100
     - 0.304
     - 0.299
     - 0.309
     - 0.304
   * - clk_test, shift
     - slow
     - 12,034
     - 1.978
     - 1.745
     - 2.332
     - 1.978
   * - clk_test, shift
     - typical
     - 12,034
     - 1.273
     - 1.111
     - 1.491
     - 1.273
   * - clk_test, shift
     - fast
     - 12,034
     - 0.882
     - 0.756
     - 1.018
     - 0.882

clk_core and clk_tx alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints define clk_core and clk_tx at their pins with aligned rising edges, and every path between the two clocks is timed in both directions with that alignment.
Inside the block the two trees are matched on every path between them: the widest gap between a launching and a capturing register's clock arrival is 0.315 ns at slow, 0.196 ns typical and 0.129 ns fast, against a limit of 0.5 ns (``make signoff-own``).
You must deliver a clk_tx rising edge to its pin at the same time as the corresponding clk_core edge to its pin.
Any offset between the two pins is taken from the slack of the crossing paths, so it must stay inside the window below at every corner.

The window is the smaller of the two slacks on each side, taken from the worst setup and hold slack of the crossing paths in each direction.
``make alignment-window`` reads them with find_timing_paths from clock to clock, in one OpenROAD session a corner on the final database with the sign-off command's extraction of that corner, and writes them to build/flow/checks/alignment_window.txt (give ``CHECK_DB`` and ``CHECK_SIGNOFF``, the sign-off output folder, to read another build).
A clk_tx edge that comes late uses up the hold slack of the clk_core to clk_tx paths, and one that comes early uses up the hold slack of the clk_tx to clk_core paths.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_tx late by at most (ns)
     - clk_tx early by at most (ns)
     - clk_core to clk_tx, setup and hold (ns)
     - clk_tx to clk_core, setup and hold (ns)
   * - slow
     - 1.015
     - 0.393
     - 3.161, 1.015
     - 2.856, 0.393
   * - typical
     - 0.580
     - 0.228
     - 5.067, 0.580
     - 4.861, 0.228
   * - fast
     - 0.334
     - 0.127
     - 6.076, 0.334
     - 5.996, 0.127

The fast corner sets the window, so keep the two pins within 0.12 ns with clk_tx early and 0.33 ns with clk_tx late.
The limiting paths end at u_capture.capture_triggered (clk_core to clk_tx) and u_capture.ack_wait[2] (clk_tx to clk_core).

Port timing
-----------

Budgets are in ns.
Except for the observation input, they count from the sign-off mean register arrival of the port's clock (see Insertion delay), not from the clock pin.
For example, at the slow corner an actuator sample must reach its pin at most 7.0 ns after clk_tx reaches the block's registers, that is 8.65 ns after the clk_tx edge at its pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - func
     - act_*, coef_ready
     - clk_tx
     - 1.0, 7.0
     -
   * - func
     - coef_index, coef_i, coef_q, coef_valid, coef_swap
     - clk_tx
     -
     - 0.0, 7.5
   * - func
     - obs_*
     - clk_obs at its pin
     - 1.0, 8.3
     -
   * - func
     - reg_*
     - clk_reg
     - 0.0, 13.7
     - 0.0, 13.7
   * - func
     - test_mode, scan_en
     - clk_core
     - 0.0, 2.083
     -
   * - func
     - scan_in[k], scan_out[k]
     - the functional clock of chain k
     - 0.0, a quarter of its period
     - 0.0, a quarter of its period
   * - shift
     - every input but the clocks
     - clk_test
     - 0.0, 10.0
     -
   * - shift
     - every output
     - clk_test
     -
     - 0.0, 10.0

The setup uncertainty is 0.25 ns on clk_core, 0.5 ns on clk_tx and clk_obs, 0.75 ns on clk_reg and 1.2 ns on clk_test, and the hold uncertainty is 0.05 ns on every clock.
Cell and wire delays are derated by 0.95 early and 1.05 late.
In func mode the reset pins have no input delay (see Resets).

Resets
------

Each functional domain has its own active-low reset, and each can be asserted alone.
After power-up, assert all four together.
Hold each reset low for at least 200 ns with all clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
   * - rst_core_n
     - clk_core
     - on the clock, through a two-stage synchronizer
     - through the same synchronizer
   * - rst_tx_n
     - clk_tx
     - on the clock, through a two-stage synchronizer
     - through the same synchronizer
   * - rst_obs_n
     - clk_obs
     - at once
     - through a two-stage synchronizer
   * - rst_reg_n
     - clk_reg
     - at once
     - through a two-stage synchronizer

You can drive the resets asynchronously, because each is synchronized in its domain.
Inside the block, the path from each reset pin to its synchronizer is bounded to one period of its clock, and its hold check is dropped.
The effect of each reset on the other domains is described in the interface specification (section Resets).

Power
-----

The sign-off command measured 103.0 mW at the typical corner (1.2 V, 25 C) in func mode, on the build of commit 0a5646c.
The activity comes from the bench's workload test (test=workload), which runs one refit of the 448-row workload case and reads every window word, over 1.58 ms of simulated time with every clock at its sign-off period.
The figure is an average over capture, alignment, solve and publish, so refits that follow each other more closely, or longer idle times, change it.

.. list-table::
   :header-rows: 1

   * - Share
     - mW
   * - Clock network
     - 45.4
   * - Registers
     - 42.2
   * - Combinational logic
     - 12.9
   * - SRAMs
     - 2.4
   * - Total (internal 78.4, switching 24.6, leakage 0.03)
     - 103.0

The activity was recorded without cell delays, so glitch power is left out, and no other corner was analysed.
Take the figure as an estimate.

Test mode and scan
------------------

With test_mode and scan_en high, every domain runs on clk_test, each reset comes straight from its pin, and the memories are disabled.
Hold all reset pins high during shift.
In func mode, hold test_mode and scan_en at 0.

There are 16 scan chains, each inside one functional domain, so no lockup latches are needed.
They contain 12,012 scan flops.
The 22 flops of the reset and crossing synchronizers are plain flops and are left off the chains.
The chains are stitched by location during placement, so their order changes with every layout, and the scan shift test of the final netlist writes each chain's order to its listing (``make test-scan``, build/scan/shift/chains.txt).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Functional domain
     - Flops
   * - 0 to 11
     - scan_in[0:11], scan_out[0:11]
     - clk_core
     - 899 each
   * - 12
     - scan_in[12], scan_out[12]
     - clk_core
     - 895
   * - 13
     - scan_in[13], scan_out[13]
     - clk_tx
     - 142
   * - 14
     - scan_in[14], scan_out[14]
     - clk_obs
     - 93
   * - 15
     - scan_in[15], scan_out[15]
     - clk_reg
     - 94

Every chain shifts on clk_test.
A shift of 2,717 cycles at 40 ns, with a pattern of 1,818 bits a chain, passed on every chain of the final netlist.
The SRAMs are not on any chain, and their BIST ports are tied off inside the block, so the block gives you no test access to the memories.

Timing exceptions
-----------------

Every exception of the two modes is listed below with the reason written beside it in the constraints.
The counts were taken on the final database of the build of commit 0a5646c with ``flow/scripts/count_exceptions.tcl``, one OpenROAD session a mode at the slow corner, with case analysis applied and the path exceptions counted before they are applied.
A path count is the number of timing endpoints that the exception's -from and -to objects reach, and a case analysis count is the number of cell input pins that the constant reaches.
The endpoint counts of the path exceptions add up to 172, the sign-off command's figure of excepted endpoints.
Run it once a mode, and name the final database with ``COUNT_DB`` if it is not the one in build/flow:

.. code-block:: text

   make run-tcl SCRIPT=flow/scripts/count_exceptions.tcl COUNT_MODE=func NUM_CORES=4
   make run-tcl SCRIPT=flow/scripts/count_exceptions.tcl COUNT_MODE=shift NUM_CORES=4

.. list-table::
   :header-rows: 1

   * - Mode
     - Command
     - Matches
     - Reason
     - Count
   * - func
     - set_case_analysis 0
     - test_mode
     - every clock mux selects its functional clock
     - 44 pins
   * - func
     - set_case_analysis 0
     - scan_en
     - every scan flop loads its data input
     - 14,312 pins
   * - func
     - set_max_delay 8.333 -ignore_clock_latency
     - from rst_core_n
     - the pin is asynchronous and passes a two-stage synchronizer, so it is bounded to one period of its clock
     - 5 endpoints
   * - func
     - set_max_delay 16.666 -ignore_clock_latency
     - from rst_tx_n
     - same
     - 7 endpoints
   * - func
     - set_max_delay 16.667 -ignore_clock_latency
     - from rst_obs_n
     - same
     - 4 endpoints
   * - func
     - set_max_delay 25.0 -ignore_clock_latency
     - from rst_reg_n
     - same
     - 4 endpoints
   * - func
     - set_false_path -hold
     - from the four reset pins
     - same, and the hold check is dropped
     - 20 endpoints
   * - func
     - set_max_delay 16.666 -ignore_clock_latency
     - clk_tx to clk_obs
     - the capture start level enters a two-stage synchronizer in clk_obs
     - 1 endpoint
   * - func
     - set_false_path -hold
     - clk_tx to clk_obs
     - same
     - 1 endpoint
   * - func
     - set_max_delay 8.333 -ignore_clock_latency
     - clk_obs to clk_core
     - the acknowledge, completion and reset status levels each enter a two-stage synchronizer in clk_core
     - 3 endpoints
   * - func
     - set_false_path -hold
     - clk_obs to clk_core
     - same
     - 3 endpoints
   * - func
     - set_max_delay 8.333 -ignore_clock_latency
     - clk_reg to clk_core
     - the request level is synchronized, and the address and write data are held until the acknowledge and read only after the synchronized request
     - 28 endpoints
   * - func
     - set_false_path -hold
     - clk_reg to clk_core
     - same
     - 28 endpoints
   * - func
     - set_max_delay 8.333 -ignore_clock_latency
     - clk_core to clk_reg
     - the acknowledge level and reset status are synchronized, and the read data is held from before the acknowledge and read only after the synchronized acknowledge
     - 34 endpoints
   * - func
     - set_false_path -hold
     - clk_core to clk_reg
     - same
     - 34 endpoints
   * - shift
     - set_case_analysis 1
     - test_mode
     - every clock mux selects clk_test and every reset comes from its pin
     - 95 pins
   * - shift
     - set_case_analysis 1
     - scan_en
     - every scan flop loads its scan input
     - 14,312 pins

clk_core and clk_tx have no exception between them, and the capture buffers need none, because the macros have no arc from their write port to their read port and clk_core reads a buffer only after the synchronized completion.

Views
-----

``make views`` builds the block's views for the chip from the final database of the flow and writes them to build/views.
It reads the database named by ``VIEWS_DB``, which is the flow's own build folder unless you give another on the command line, and then it takes the database as it stands without running the flow.
The abstract, the constraints and the models are read back and checked as they are written, and ``make views-test``, given the same ``VIEWS_DB``, shows each of those checks failing on a broken input.
The GDS, netlists and SPEF files are written or copied without a check of their own.
A run takes about 11 minutes on four threads (677 s in the build of commit 0a5646c) and under 2.5 GB, most of it in timing the project's own constraints at three corners.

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
In a trial on release 1.0's abstract with the chip-level tools of OpenROAD, the detailed router found planar access to all 229 pins through the obstruction, and pdngen dropped TopVia2 from TopMetal2 straps at a 150 um pitch onto both supply pins.
That trial is not part of ``make views``.

Constraints
~~~~~~~~~~~

The project's constraints measure the mean clock arrival with a procedure that the installed sign-off tool provides, which you do not need.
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
The figures below are the largest differences in a port group, from the ``make views`` step of the build of commit 0a5646c (build/views/readback.txt).

.. list-table::
   :header-rows: 1

   * - Corner
     - Outputs, model less block (ns)
     - Inputs, model less block (ns)
     - Resets, model less block (ns)
   * - slow
     - -0.009 to +0.019
     - +0.055 to +0.193
     - +0.764 to +1.922
   * - typical
     - -0.005 to +0.010
     - +0.036 to +0.116
     - +0.484 to +1.240
   * - fast
     - -0.002 to +0.005
     - +0.026 to +0.079
     - +0.320 to +0.860

The clock-to-output arcs take the derates at the chip and match the block within 19 ps.
The setup and hold arcs of the inputs are constraints, which a derate does not scale, so every input reads more slack through the model than in the block, for setup and for hold.
Keep at least 0.2 ns of margin at the model's inputs at the slow corner, or confirm a tight input on the flat netlist.

Parasitics
~~~~~~~~~~

The flow extracts the routed block once, with the kit's OpenRCX rules, which hold a single corner, and with each cut layer's resistance from the kit's technology LEF (20 ohms a cut, 22 for contacts, 4 and 2.2 for the top vias), as the sign-off command's extraction does.
Each SPEF file of ``make views`` is that extraction with its corner's capacitance scale in its unit (1.12 at slow, 1 at typical, 0.88 at fast), the scale that the sign-off command applies, and the flow's ECO rounds and the models read it the same way.
On the final database of a working build of this flow, the flow's reading gave func setup +0.004 ns at slow and hold +0.065 ns at fast, the sign-off command's own figures (run record Clean sign-off run of commit eec6b6f, The ECO's parasitics).

Not run and estimated
---------------------

The sign-off command's verdict on the build of commit 0a5646c is SIGNOFF PASS, and the project's own checks, the scan shift test and the reset check pass.
The items below were left out of that run, rest on an estimate or are open.
The QR solver misses its accuracy target on 32 of 68 random draws of the workload's signal and noise (worst coefficient error -28.9 dB against -40 dB, bit-exact model, python3 model/accuracy.py); this does not change the block's interface or timing, and the README lists it as an open item.

.. list-table::
   :header-rows: 1

   * - Item
     - Status
   * - Kit extra rule decks
     - Started on the final GDS of the build of commit 0a5646c after its sign-off run: extra1, extra2, extra3 and extra5 ended with no marker, and extra0 and extra4 had not ended when these notes were written. On the final GDS of the build of commit 83976b2, with the same routing before the last two ECO rounds, extra0, extra1, extra2, extra3 and extra5 ended with no marker. All six were clean on the final GDS of the third pass and of the clean build of commit 4bcd6bb, before the clock entry and the die moved (run record Extra rule decks on the final GDS)
   * - Density rules
     - Not checked, because the block carries no metal fill and fill is placed at chip level
   * - Inside the SRAMs
     - Black boxes in DRC and LVS, and the crossings inside the two-port capture buffers are not seen
   * - Power
     - An estimate, at the typical corner only and from the zero-delay activity of one workload
   * - IR drop
     - An estimate, static only, with ideal sources at the assumed crossing points and the typical power. Dynamic drop and electromigration were not analysed
   * - Slow and fast parasitics
     - An estimate, since the sign-off command scales the capacitance of the nominal extraction by 1.12 at slow and 0.88 at fast. The own clock checks, the alignment window and the tables above read the same scaled files
   * - RTL against the layout netlist
     - 530 of 37,950 compare points (the multipliers' partial products) rest on 20,000 random cycles, and both comparisons hold scan_en at 0
   * - Scan
     - Shift only, with no capture test, ATPG patterns or fault coverage
   * - Clock slew
     - Every pin of each clock tree is checked against the constraints' 0.3 ns transition limit in both modes at slow, typical and fast (make signoff-own), and every pin is within it (worst 0.259 ns at clkgates_23/A, slow). The test clock's chain to the obs mux has a repeater on its 1,372 um wire and drives the mux's A1 at about 0.12 ns in shift at slow
   * - Clock domain crossings in shift
     - Not searched, because shift mode only shifts the chains
   * - Views read-back
     - See Views
