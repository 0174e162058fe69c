# Nahanni-DPD

Nahanni-DPD is the adaptive predistortion engine of a UHF broadcast exciter.
On a trigger from the framer it captures 512 samples of the actuator output and of the observation receiver, aligns them in time, gain and phase, fits a 16-term generalized memory polynomial by QR decomposition with two Givens rotation units, and hands the coefficients to the actuator at a frame boundary.
In post-filter mode it adapts a 16-tap complex FIR by LMS instead.
It is one flat block, `nahanni_dpd`, in IHP SG13G2 with six kit SRAMs, and its main clock runs at 120 MHz.

![Routed layout](runs/nahanni_dpd_routed.png)

The picture shows the routed block of the clean build of commit 4bcd6bb: placed cells shaded by unit, the six memories and the PLL keep-out outlined, and the clock trunks in red, with the rest of the routing left out. The capture buffers and the correlation profile sit on the south edge, the factor banks on the north edge and the aligned buffer on the east edge under the PLL keep-out.

## Status

The design is not yet signed off by one clean `make signoff`, although the sign-off command passes on the database of the current commit (below).
`make signoff` ran from a fresh clone of commit 4bcd6bb with an empty build folder and rebuilt the frozen RTL of commit 952aeb3 to GDS, all three ECO rounds included, in 13,588 s on eight threads (runs/2026-12-25-clean-build.rst).
The stage keys of the current commit equal that build's up to global and detailed routing; the ECO stage and those after it changed.
The sign-off command's verdict is SIGNOFF FAIL: 27 checks passed, and slack and electrical failed.
Func setup at the slow corner is -0.412 ns on a path through a chain of sg13g2_buf_1 fanout buffers, and two factor bank data inputs, u_solver.u_bank0.u_macro/A_DIN[34] and A_DIN[35], see 0.645 and 0.605 ns of slew against their 0.595 ns limit.
Of the own checks, clock_tree fails: clk_test's latest register in shift arrives at 2.797 ns against 2.7 ns, because the func ECO round buffers the clk_test port.
The other own checks, the scan shift test and the reset check pass.
The memory-output capacitance miss of the third routed pass is gone: every memory output is buffered at its pin during placement (runs/2026-12-25-memory-outputs.rst).
The current commit changes the ECO to answer all three misses (commit a1de00e): the func round takes the port buffer off clk_test, every round resizes sg13g2_buf_1 cells on more than 0.06 pF and keeps its repairs off buf_1, and the final round repairs setup after its last buffers.
Make reran the ECO and final stages on the clean build's routed database with it (runs/2026-12-25-eco-rerun.rst).
On that database the sign-off command's slack and electrical checks pass (func setup +0.189 ns at slow, func hold +0.035 ns at fast, no pin over a limit), and every own check passes (clk_test's latest register 2.461 ns in shift, clk_core's 2.440 ns).
The sign-off command then ran in full on that database, started by hand, and its verdict is SIGNOFF PASS with 30 checks passed; the scan shift test and the reset check passed (runs/2026-12-25-eco-rerun.rst).
The database was made by `make` from the clean build's stages with the ECO and final stages redone, so one clean `make signoff` of the current commit has not run yet, and the targets table below still gives the clean build.
The fixed-point accuracy miss is traced to one stage of the rotation units, and the RTL change that removes it is prepared on branch accuracy-rtl but has not been through the flow (runs/2026-12-25-accuracy-budget.rst).
Open misses are listed in `signoff/pending`.

RTL freeze is declared at commit 952aeb3, with the last RTL changes that the runs called for (runs/2026-12-24-rtl-comparison.rst and that commit's message).
From then on an RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Solve of a 448-row snapshot | at most 119,999 clk_core cycles (1 ms) | 106,938 cycles, 239 a row | sign-off bench and goals, clean build of commit 4bcd6bb (runs/2026-12-25-clean-build.rst) |
| Outline | die area at most 4,120,000 um2 | 2307.36 x 1776.60 um, 4,099,256 um2 | sign-off goals, same run |
| Setup, func, sign-off | 0 at slow, typical and fast | -0.412 ns slow (miss, 2 endpoints), +3.105 typical, +4.958 fast | sign-off slack, same run |
| Setup, shift, sign-off | 0 | +23.121 ns slow | same |
| Hold, sign-off, both modes | 0 with 50 ps uncertainty | func +0.165 slow, +0.133 typical, +0.050 fast; shift +0.270, +0.169, +0.093 | same |
| Clock insertion delay, latest register | at most 2.7 ns | clk_core 2.448 ns, clk_tx 1.982, clk_obs 1.015, clk_reg 0.710 (func, slow); clk_test 2.797 in shift at slow (miss) | make signoff-own, same database |
| Clock skew within a domain | at most 0.6 ns | clk_core 0.531 ns, clk_tx 0.231, clk_test 0.531 in shift (slow, the worst corner) | same |
| clk_core/clk_tx clock match on every path between them | within 0.5 ns | worst of 1,176 register pairs 0.346 ns slow, 0.222 typical, 0.153 fast (u_control.capture_arm to u_capture.act_count[1]) | same |
| Hold buffers | at most 8% of cell area | 1.480% (1,573 cells), of which 1.185% (1,259 cells) on hold paths from clk_core to clk_core in func (runs/2026-12-25-hold-buffers.rst) | same |
| Utilization | at most 70%; 52% at the floorplan | 60.52% routed; 52.04% at the floorplan | same |
| Static IR drop | at most 3% a rail | 0.135% at most, fed at 699 points | sign-off ir, same run |
| Power | | 104.5 mW at the typical corner with the workload's activity | sign-off power, same run |
| Electrical (slew, capacitance, fanout) | the Liberty limits | slew: u_solver.u_bank0.u_macro/A_DIN[34] 0.645 ns and A_DIN[35] 0.605 ns against 0.595 ns at slow (miss); capacitance and fanout: none over | sign-off electrical, same run |
| Design rules | kit decks clean, no waiver | main and wells decks clean; with the extra rule decks, clean on the third pass's and this build's final GDS (11,219 s, runs/2026-12-25-extra-rule-decks.rst); density not checked (below) | sign-off drc, same run |
| LVS, routing opens and shorts, antennas | clean | passed; router 0 violations | sign-off lvs, routing and antenna, same run |
| RTL against the layout netlist | equal | passed: 37,735 points, 531 of them on 20,000 random cycles | sign-off rtl, same run |
| Scan chains | none over 1,000 flops; shift through every chain | 16 chains, the 13 on clk_core at most 894 flops; shift test passed on the final netlist | make test-scan, same run |
| Size | about 33,000 cells planned; sign-off ceiling | sign-off size passed: 81,510 logic cells against 99,000 (see below) | same run |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.8% of branches | sign-off coverage, same run |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 18 of 20; the five survivors are discussed in doc/verification.rst | sign-off mutants, same run |
| Fixed-point accuracy | coefficient error at most -40 dB | -43.4 dB on the workload case; four of eight other draws miss (worst -37.0 dB); the budget by stage is `python3 model/accuracy_budget.py` | `python3 model/accuracy.py` |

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
| `make eco` | extraction, then the timing ECO on the routed database in three rounds, each on the wires that the round before routed, with a reroute and antenna repair: port buffers, slew and capacitance, early clock pins, setup and hold in func; slew, capacitance and hold in shift; then test clock balance, slew, capacitance, setup to a wider margin and hold in func again |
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
| `make views-test` | each views check on broken inputs, after `make views` |
| `make test` | the model checks, the unit benches and the reset check |
| `make run-tcl SCRIPT=...` | a Tcl script in OpenROAD with the flow's settings |

A stage is redone when the content of its inputs changes, and `FLOW_DIR` chooses its build folder.
Build products go to `build/`, which can be a link to a folder elsewhere.
A full build to GDS took 10,452 s on eight threads in the clean build, most of it in detailed routing and the three ECO rounds' reroutes, and `make signoff` 13,588 s in all, with other runs sharing the machine (runs/2026-12-25-clean-build.rst).

## Sign-off

`make signoff` rebuilds the block from the checkout to GDS, builds the hand-off views from the final database (`make views`), and then runs, in order:

1. `signoff run signoff/nahanni_dpd.toml` in full: modes func and shift at the slow, typical and fast corners, the six macros, the listed crossings, clk_core and clk_tx as related clocks, the power workload and the IR feed points of signoff/power_sources.toml. The drc check runs the kit's main and wells decks but not its extra rule decks, as a release of a design of over 10,000 cells does, because those run flat on one thread each and took 7,914 s on this die (the layout of commit 6cd9c3c) and 10,810 s on the third pass's layout with other runs sharing the machine. `make signoff-extra-rules` runs them on their own. The drc check notes that density was not checked: the block carries no metal fill, since fill is placed at chip level over the whole die, so the kit's density rules apply to the chip.
2. `make signoff-own`: what the command does not measure, from the final database with its extracted parasitics, one corner for each OpenROAD session: clock insertion at the latest register (2.7 ns) and skew (0.6 ns) for each clock in both modes at every corner, the clk_core/clk_tx clock match (0.5 ns), hold buffers as a share of standard-cell area (8%), and utilization as the plan defines it. The clock match is judged on every path between the two clocks in both directions, in func mode at every corner, as the gap between the clock arrivals at the launching and the capturing register. The hold buffer check also writes the hand-off report build/flow/checks/hold_buffers.rst, which groups the buffers by the launching and capturing clock of the worst hold path through each of them, in func and in shift at the fast corner. The clock-pin slew check judges only a clock transition limit set by the constraints, and they set none, so it has nothing to judge. Each check fails on a bad case in `make test-checks`, and the run takes 7 to 8 minutes on four threads.
3. `make test-scan`: a pattern shifted through all 16 chains of the final netlist (item DR5 of the design review).
4. `make test-reset`: a four-state Icarus simulation of the RTL in which no control output may be unknown after reset.

It fails if any of them fails; only the command's SIGNOFF PASS signs the block off.
The block is flat, so flat timing across a hierarchy of hardened blocks does not apply.

## Release

Release 1.0 has not been made.
The clean build's sign-off verdict is SIGNOFF FAIL, so `signoff run signoff/nahanni_dpd.toml --release` was not run on it.
The hand-off views build from that database with `make views` (Integration notes, section Views), and the hold-buffer report is written by `make signoff-own` to build/flow/checks/hold_buffers.rst.

## Documents

- doc/plan.rst: the specification, with every unit's arithmetic, the floorplan and the clocking
- doc/interface.rst: ports, registers and everything seen at them
- doc/design_review.rst: review findings and the tests that cover them
- doc/verification.rst: the testbench and its runs
- doc/integration.rst: notes for placing the block in the chip
- runs/runs.rst: the runs that decided something, with a record of each
