# Nahanni-DPD

Nahanni-DPD is the adaptive predistortion engine of a UHF broadcast exciter.
On a trigger from the framer it captures 512 samples of the actuator output and of the observation receiver, aligns them in time, gain and phase, fits a 16-term generalized memory polynomial by QR decomposition with two Givens rotation units, and hands the coefficients to the actuator at a frame boundary.
In post-filter mode it adapts a 16-tap complex FIR by LMS instead.
It is one flat block, `nahanni_dpd`, in IHP SG13G2 with six kit SRAMs, and its main clock runs at 120 MHz.

![Routed layout](runs/nahanni_dpd_routed.png)

The picture shows the routed block of the sign-off run of commit 0a5646c: placed cells shaded by unit, the six memories and the PLL keep-out outlined, and the clock trunks in red, with the rest of the routing left out. The capture buffers and the correlation profile sit on the south edge, the factor banks on the north edge and the aligned buffer on the east edge under the PLL keep-out.

## Status

Release 1.0 (commit 4e98e0b, tag v1.0) is the last release, and it rebuilds from its tag with `git checkout v1.0` and `make signoff`.
Main is laid out again and signed off by the sign-off command, and its own checks, the scan shift test and the reset check pass. No release has been made from main.

`make signoff SIGNOFF_ARGS=--record` of commit 0a5646c ran with an empty build folder on eight threads (runs/2026-12-27-signoff-test-clock-repeater.rst).
Its stages up to detailed routing ran from the checkout of commit f032444, whose inputs to those stages are the same, and its ECO rounds and later stages from commits 204aa18 and 0a5646c. Each stage ran once, on the inputs that commit 0a5646c gives it.
The sign-off command's verdict is SIGNOFF PASS, with 30 checks passed, the lock and rebuilt checks among them, and every figure in the table below is from that run.
Every clock pin is within the 0.3 ns transition limit: the test clock plan's delay chain to the obs mux has a repeater on its 1,372 um wire, and a last shift round repairs the hold in shift that the chains take from the obs and reg domains.

Main differs from release 1.0 in these ways:

- RTL (commit 83976b2): PEAK, GAIN and ALIGNED_RANGE read a copy of the alignment's results that loads when the alignment ends, so a read during ALIGN gives the previous or the final value. coef_valid and coef_swap reset on the clock, so a swap launched at the clk_tx edge at which the related reset asserts is shown for its whole cycle, and the refit that reports it as published has shown it. The bench tests align_registers and swap_reset fail on the RTL before this commit and pass on it (doc/verification.rst).
- PLL clock entry: clk_core, clk_tx and clk_test enter on the north edge at x 1811.52 to 1813.44 um, within 40 um of the keep-out's halo, where release 1.0 had them about 595 um further west. The clock muxes are fixed at the entry, clk_core and clk_tx run on buffered trunks to the centres of their loads, the clock gates have a tree of their own, and gates more than one buffer stage deeper than the median hang from a buffer of their own (runs/2026-12-25-pll-entry-clock-trees.rst).
- Outline: the floorplan sizes the die for 52% utilization of the netlist, which gives 2304.00 x 1772.82 um (release 1.0: 2307.36 x 1776.60). The pins and straps moved with it, and 25 of the chip's VSS feed points fall off the top of the straps.
- Flow: the extraction takes the via resistances of the kit's technology LEF, and the ECO rounds, the test clock plan and the views read each corner's capacitance scale, as the sign-off command does. The test clock plan's delay chains have a repeater every 800 um of wire, and a last shift round repairs hold in shift after them. Placement sizes up size-1 registers on loads over 80 fF and buffers memory inputs over 0.4 ns of slew.
- Checks: the constraints limit every clock's transition to 0.3 ns, and the clock slew check judges every pin of each tree against it. The own clock checks and the alignment window read the sign-off command's parasitics of each corner. The reset check requires every register with a reset to be known by the edges its domain's reset takes.

One target is open, and signoff/pending lists it with its figure and cause:

- `model_accuracy`: the fixed-point accuracy of the QR solver, which the sign-off command does not judge. The coefficient error misses -40 dB on 32 of 68 random draws (worst -28.9 dB). The cause and a fix that works in the bit-exact model are known (runs/2026-12-25-accuracy-budget.rst and runs/2026-12-25-accuracy-candidates.rst), and the RTL that carries it is not on main.

The RTL was frozen at commit 952aeb3 for release 1.0 (runs/2026-12-24-rtl-comparison.rst).
Commit 83976b2 is the one RTL change since, for the two faults above, each shown by a failing test, and an RTL change still needs such a reason.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Solve of a 448-row snapshot | at most 119,999 clk_core cycles (1 ms) | 106,938 cycles, 239 a row | sign-off bench and goals, sign-off run of commit 0a5646c (runs/2026-12-27-signoff-test-clock-repeater.rst) |
| Outline | die area at most 4,120,000 um2 | 2304.00 x 1772.82 um, 4,084,577 um2 | sign-off goals, same run |
| Setup, func, sign-off | 0 at slow, typical and fast | +0.393 ns slow, +3.369 typical, +5.011 fast | sign-off slack, same run |
| Setup, shift, sign-off | 0 | +22.463 ns slow (recovery; setup +22.738) | same |
| Hold, sign-off, both modes | 0 with 50 ps uncertainty | func +0.156 slow, +0.130 typical, +0.089 fast; shift +0.243, +0.149, +0.097 | same |
| Clock insertion delay, latest register | at most 2.7 ns | clk_core 2.315 ns, clk_tx 1.686, clk_obs 0.936, clk_reg 0.729 (func, slow); clk_test 2.332 in shift at slow | make signoff-own, same run |
| Clock skew within a domain | at most 0.6 ns | clk_core 0.555 ns, clk_tx 0.086, clk_test 0.587 in shift (slow, the worst corner) | same |
| Clock transition at every clock pin | at most 0.3 ns | every pin within it in both modes at every corner; worst 0.259 ns at clkgates_23/A (clk_core in func and clk_test in shift, slow) | same |
| clk_core/clk_tx clock match on every path between them | within 0.5 ns | worst of 1,176 register pairs 0.315 ns slow, 0.196 typical, 0.129 fast (u_control.publish to u_coef.next_index[1]) | same |
| Hold buffers | at most 8% of cell area | 1.647% (1,754 cells), of which 1.313% (1,398 cells) on hold paths from clk_core to clk_core in func | same |
| Utilization | at most 70%; 52% at the floorplan | 60.82% routed; 52.07% at the floorplan | same |
| Static IR drop | at most 3% a rail | 0.110% at most (VDD), 0.108% (VSS), fed at 674 points | sign-off ir, same run |
| Power | | 103.0 mW at the typical corner with the workload's activity | sign-off power, same run |
| Electrical (slew, capacitance, fanout) | the Liberty limits | no pin over a limit in either mode at any corner | sign-off electrical, same run |
| Design rules | kit decks clean, no waiver | main and wells decks clean; extra rule decks extra1, 2, 3 and 5 clean on this GDS, extra0 and 4 not finished (see Release); density not checked (below) | sign-off drc, same run |
| LVS, routing opens and shorts, antennas | clean | passed; router 0 violations | sign-off lvs, routing and antenna, same run |
| RTL against the layout netlist | equal | passed: 37,950 points, 530 of them on 20,000 random cycles | sign-off rtl, same run |
| Scan chains | none over 1,000 flops; shift through every chain | 16 chains, the 13 on clk_core at most 899 flops; shift test passed on the final netlist | make test-scan, same run |
| Size | about 33,000 cells planned; sign-off ceiling | sign-off size passed: 80,980 logic cells against 99,000 (see below) | same run |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.8% of branches | sign-off coverage, same run |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 18 of 20; the five survivors are discussed in doc/verification.rst | sign-off mutants, same run |
| Fixed-point accuracy | coefficient error at most -40 dB | -43.4 dB on the workload case; 32 of 68 other draws miss (worst -28.9 dB, seed 26); the budget by stage is `python3 model/accuracy_budget.py` (open) | `python3 model/accuracy.py` |

The block is larger than planned.
Most of the growth is in the QR solver's block-floating-point datapath (about 27,000 cells and 7,200 flops besides its multipliers, against 12,500 cells planned for the whole solver), and the fifteen 16x16 multipliers take about 20,000 cells, since this kit has no full-adder cell.
The design was cut from about 115,000 cells by sharing multipliers between phases and restructuring the solver (see doc/design_review.rst and runs/).
Only two rotation units fit: with three, clk_core's flops would need more than the 13 frozen chains and the netlist would pass the sign-off size limit of 99,000 logic cells.
The block is flat, so timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.
It also needs OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit at `$PDK_ROOT`, and Python 3 with NumPy.

## Test

The test command, which `.ci/run` calls, is

    make ci

It checks the stored test cases against the bit-exact model and the model's accuracy, runs every unit bench, runs signoff's lock, design, bench, coverage and mutant checks, takes the design through synthesis, floorplan and placement with the floorplan and scan check, and runs signoff's early checks on the placed database.
It takes about 15 minutes on 8 threads; the full flow and sign-off are not part of it (see Sign-off).

## Build

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis of the RTL |
| `make floorplan` | outline, keep-out, macros, power grid and scan flops |
| `make place` | placement, pins, scan stitching, tie cells and legalization, with setup at the slow corner in both modes |
| `make cts-trial` | a trial clock tree with insertion per domain |
| `make cts` | the clock trees of both modes, then setup and hold repair at the slow and fast corners |
| `make grt` | global routing, with repair on its parasitics |
| `make route` | detailed routing, antenna repair and fill |
| `make eco` | extraction, then the timing ECO on the routed database in three rounds, each on the wires that the round before routed, with a reroute and antenna repair: port buffers, slew and capacitance, early clock pins, setup and hold in func; slew, capacitance and hold in shift; then test clock balance, slew, capacitance, setup to a wider margin and hold in func again; the test clock plan's delay buffers stand at the driver of each mux pin's net, with a repeater every 800 um of wire from there to the mux |
| `make eco-hold` | a last shift round on the final round's extracted wires: slew, capacitance and hold in shift, since the test clock plan delays the obs and reg domains in shift after the shift round, with a reroute of what it changed |
| `make final` | final report, DEF, netlist, SPEF and GDS |
| `make power-sources` | writes signoff/power_sources.toml, the IR feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps |
| `make check-power-sources` | fails if the committed feed points no longer match the final grid |
| `make signoff` | everything above and the hand-off views (`make views`), then the sign-off command in both modes at every corner, the own layout checks, the scan shift test and the reset check |
| `make signoff-extra-rules` | the kit's extra rule decks alone on the final GDS, which the full sign-off run leaves out |
| `make signoff-own` | the own layout checks alone, on the final database |
| `make alignment-window` | the clk_core/clk_tx edge alignment window at the pins from the final database, one OpenROAD session a corner, in build/flow/checks/alignment_window.txt; fails when a corner has no window or a session cannot run |
| `make test-checks` | each own layout check on good and bad cases in tests/cases/clock_checks |
| `make test-scan`, `make test-scan-negative` | the scan shift test on the final netlist, and its run on a netlist with six broken chains |
| `make image`, `make image-routed` | the placed and routed pictures in runs/ |
| `make views` | the block's hand-off views in build/views from the final database: GDS, abstract LEF, netlists, SPEF, an SDC for each mode and func-mode Liberty models at slow, typical and fast, with the abstract, constraints and models read back and checked (Integration notes, section Views) |
| `make views-test` | each views check on broken inputs, after `make views` and with the same `VIEWS_DB` |
| `make test` | the model checks, the unit benches and the reset check |
| `make run-tcl SCRIPT=...` | a Tcl script in OpenROAD with the flow's settings |

A stage is redone when the content of its inputs changes, and `FLOW_DIR` chooses its build folder.
Build products go to `build/`, which can be a link to a folder elsewhere.
A full build to GDS took 12,852 s of stage time on eight threads in the sign-off run of commit 0a5646c, most of it in detailed routing (4,001 s), the three ECO rounds (5,893 s) and the last shift round (955 s), and the views another 677 s (runs/2026-12-27-signoff-test-clock-repeater.rst).

## Sign-off

`make signoff` rebuilds the block from the checkout to GDS, builds the hand-off views from the final database (`make views`), and then runs, in order:

1. `signoff run signoff/nahanni_dpd.toml` in full: modes func and shift at the slow, typical and fast corners, the six macros, the listed crossings, clk_core and clk_tx as related clocks, the power workload and the IR feed points of signoff/power_sources.toml. The drc check runs the kit's main and wells decks but not its extra rule decks, as a release of a design of over 10,000 cells does, because those run flat on one thread each and took 7,914 s on this die (the layout of commit 6cd9c3c) and 10,810 s on the third pass's layout with other runs sharing the machine. `make signoff-extra-rules` runs them on their own. The drc check notes that density was not checked: the block carries no metal fill, since fill is placed at chip level over the whole die, so the kit's density rules apply to the chip.
2. `make signoff-own`: what the command does not measure, from the final database with the command's own extraction of each corner (build/signoff/nahanni_dpd/parasitics), one corner for each OpenROAD session: clock insertion at the latest register (2.7 ns) and skew (0.6 ns) for each clock in both modes at every corner, the clk_core/clk_tx clock match (0.5 ns), hold buffers as a share of standard-cell area (8%), and utilization as the plan defines it. The clock match is judged on every path between the two clocks in both directions, in func mode at every corner, as the gap between the clock arrivals at the launching and the capturing register. The hold buffer check also writes the hand-off report build/flow/checks/hold_buffers.rst, which groups the buffers by the launching and capturing clock of the worst hold path through each of them, in func and in shift at the fast corner. The clock slew check judges every pin of each tree, from the port to the register and memory clock pins, against the clock-path transition limit of the constraints (0.3 ns), and fails a clock that has none. Each check fails on a bad case in `make test-checks`, and the run takes 7 to 8 minutes on four threads.
3. `make test-scan`: a pattern shifted through all 16 chains of the final netlist (item DR5 of the design review).
4. `make test-reset`: a four-state Icarus simulation of the RTL in which every register with a reset must be known by the second edge of its clock, with only the two expected unique-case warnings, and no control output may be unknown after reset.

It fails if any of them fails; only the command's SIGNOFF PASS signs the block off.
The block is flat, so flat timing across a hierarchy of hardened blocks does not apply.

## Release

Release 1.0 is commit 4e98e0b (tag v1.0): the RTL frozen at commit 952aeb3, the flow and constraints of commit 2f9eecb, and the hand-off LEF and func Liberty models of its build in views/ at that commit.
`signoff run signoff/nahanni_dpd.toml --release` on the database of its clean sign-off gave SIGNOFF PASS, with 31 checks passed, the lock of the specification's limits, the committed views and the recorded figures among them (runs/2026-12-25-release.rst).
Its accuracy miss is the same as main's, since the solver's arithmetic has not changed.

No release has been made from main, although its sign-off run passes every check (see Status).
views/ on main holds the LEF and func Liberty models that `make views` built and read back in the sign-off run of commit 0a5646c, and the sign-off configuration holds them to the ones just built with its rebuilt check.
runs/signoff.csv holds the figures that run recorded. `signoff run signoff/nahanni_dpd.toml --release` on that database, with the views, recorded figures and pending list that commit fbc7de4 holds, gave SIGNOFF PASS with 31 checks, the committed views (rebuilt, 5 items) and the recorded figures (record, 17 items) among them.
The kit's extra rule decks were started on that run's final GDS after its sign-off run: extra1, extra2, extra3 and extra5 ended with no marker, and extra0 and extra4 had not ended when this README was written. On release 1.0's layout all six were clean on the GDS of the clean build of commit 4bcd6bb, with the same routing before the ECO.

The views are built by `make views`, which `make signoff` runs after the flow, and go to build/views: GDS, abstract LEF, netlists with and without supply pins, SPEF at each corner, an SDC for each mode with every value resolved, func-mode Liberty at slow, typical and fast with port budgets, and the read-back report.
`make views VIEWS_DB=folder` builds them from another final database without running the flow.
The integration notes (doc/integration.rst) give the outline, pins, power feed, clocks, budgets, resets, scan, exceptions and what was estimated, for the build of commit 0a5646c.

`make signoff` rebuilds everything from a clean checkout, in about four hours on eight threads.

## Documents

- doc/plan.rst: the specification, with every unit's arithmetic, the floorplan and the clocking
- doc/interface.rst: ports, registers and everything seen at them
- doc/design_review.rst: review findings and the tests that cover them
- doc/verification.rst: the testbench and its runs
- doc/integration.rst: notes for placing the block in the chip
- runs/runs.rst: the runs that decided something, with a record of each
