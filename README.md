# Nahanni-DPD

Nahanni-DPD is the adaptive predistortion engine of a UHF broadcast exciter.
On a trigger from the framer it captures 512 samples of the actuator output and of the observation receiver, aligns them in time, gain and phase, fits a 16-term generalized memory polynomial by QR decomposition with two Givens rotation units, and hands the coefficients to the actuator at a frame boundary.
In post-filter mode it adapts a 16-tap complex FIR by LMS instead.
It is one flat block, `nahanni_dpd`, in IHP SG13G2 with six kit SRAMs, and its main clock runs at 120 MHz.

![Routed layout](runs/nahanni_dpd_routed.png)

The picture shows the routed block of the clean sign-off of commit 2f9eecb: placed cells shaded by unit, the six memories and the PLL keep-out outlined, and the clock trunks in red, with the rest of the routing left out. The capture buffers and the correlation profile sit on the south edge, the factor banks on the north edge and the aligned buffer on the east edge under the PLL keep-out.

## Status

Release 1.0 (commit 4e98e0b, tag v1.0) is signed off, and every figure in the table below is its own.
Main has moved on towards release 1.1, which is not yet signed off.
Release 1.1 brings the PLL clocks onto the north edge beside the keep-out: clk_core, clk_tx and clk_test now sit at x 1813.44 to 1815.36, within 40 um of the halo, where release 1.0 had them about 595 um further west, outside every clock figure of the block.
The clock muxes are fixed at the entry, and clk_core and clk_tx run on buffered trunks to the centres of their loads, with the clock gates on a tree of their own (runs/2026-12-25-pll-entry-clock-trees.rst).
The clean `make signoff SIGNOFF_ARGS=--record` of commit eec6b6f, from a fresh clone beside the specification's locked limits with an empty build folder, took 14,286 s (runs/2026-12-26-clean-signoff-eec6b6f.rst).
The sign-off command's verdict on it is SIGNOFF PASS, with 30 checks passed, the lock among them: func setup +0.144 / +3.239 / +4.926 ns and hold +0.191 / +0.140 / +0.085 ns at slow, typical and fast, shift hold +0.029 ns at worst, no electrical miss, 103.4 mW.
Two own checks failed, so `make signoff` failed and release 1.1 was not made:
clock skew is 0.654 ns against 0.6 ns for clk_core in func and clk_test in shift at slow (the latest registers, 2.598 and 2.615 ns, are within 2.7 ns), and two clk_test pin edges in shift read 0.319 and 0.302 ns at slow against the 0.3 ns clock transition limit.
The scan shift test, the reset check, the clock match (worst 0.269 ns), the hold buffers (1.909%) and utilization (60.92%) pass.
The views in views/ are still release 1.0's, whose LEF has the old clock pins, and main's sign-off configuration leaves them out of its rebuilt check until views are rebuilt from a signed-off build.

The causes of both misses are found, and main has a fix for each that no clean run has yet been through:

- Skew: the registers behind the two u_pending_gate clock gates sit 1.0 ns below their gate, against about 0.65 ns for most gates, because the tree builder gave their 64 registers 16 leaf buffers behind a split. Commit 6674581 hangs the gates more than one buffer stage deeper than the median gate from a buffer of their own at the trunk's end. At global route (global-route parasitics, slow), clk_core's latest register goes from 2.623 to 2.335 ns and its skew from 0.672 to 0.559 ns, and clk_test's latest in shift from 2.642 to 2.354 ns. In a clean run of that commit, routed and through its func ECO round, clk_core's latest register reads 2.294 ns and its skew 0.529 ns at slow on the sign-off extraction's reading (run record, Skew).
- Clock slew: the final ECO round's test clock plan put its delay buffers at the obs and reg muxes, so the first buffer of each took the far end of a long wire that one sg13g2_buf_8 drives to both muxes. Commit 21f7592 puts the buffers at the net's driver, so that the last of each chain drives its mux's wire alone. The final round rerun with it on the clean run's shift-round database left every clk_test pin within 0.3 ns in shift at slow (worst 0.294 ns, at the pending gate's root buffer), with the sign-off extraction's reading; the skew there stays 0.654 ns, since that round does not touch the tree.

Other changes on main since release 1.0 (those to the flow and checks were all in the clean run of eec6b6f):

- The flow extracts with the via resistances that the kit's technology LEF states, and the ECO rounds, the test clock plan and the views read each corner's capacitance scale, as the sign-off command does. The platform's 2 ohms a via and the one unscaled extraction had let the final ECO round stop at +0.431 ns where sign-off read +0.004 ns (working build of commit a82bee8); in the clean run the round repaired to +0.400 ns, and sign-off read +0.144 ns.
- The own clock checks and the alignment window read the sign-off command's parasitics of each corner; on release 1.0 that moved clk_core's latest register at slow from 2.440 to 2.504 ns (runs/2026-12-25-clock-checks-signoff-parasitics.rst).
- The constraints limit every clock's transition to 0.3 ns, and the clock slew check judges every pin of each tree against it.
- Placement sizes up size-1 registers on loads over 80 fF and buffers memory inputs over 0.4 ns of slew at their pins. The worst func setup path of release 1.0 began at a size-1 scan flop on 181 fF, which no repair saw as a violation.
- The final ECO round's last slew repair reads placement estimates. On a fully routed database it had built its buffer trees from incremental global routes, which stopped the factor element norm run with RSZ-0074 on a net whose old route reached one of its two loads.
- The reset check requires every register with a reset to be known by the edges its domain's reset takes, and allows only the two expected unique-case warnings (doc/verification.rst).
- The accuracy fix candidates are compared in runs/2026-12-25-accuracy-candidates.rst: a norm for the nonlinear columns meets -40 dB on all nine draws at 52.25% starting utilization, and is on the unmerged branch accuracy11-nonlinear.

Release 1.0 rebuilds from its tag with `git checkout v1.0` and `make signoff`.

The rest of this section is release 1.0's.
`make signoff SIGNOFF_ARGS=--record` ran from a fresh clone of commit 2f9eecb with an empty build folder, rebuilt the frozen RTL of commit 952aeb3 to GDS with all three ECO rounds, built the hand-off views, and ran the sign-off command, the own checks, the scan shift test and the reset check, in 13,892 s on eight threads with another flow sharing the machine (runs/2026-12-25-clean-signoff.rst).
The sign-off command's verdict is SIGNOFF PASS, with 29 checks passed, and the own checks, the scan shift test and the reset check pass.
Its lock check had nothing to compare, because the clone sat outside the workspace that keeps the specification's locked limits; the release run below passed it on the same database.
Every figure in the table below and in runs/signoff.csv comes from that run.
The commits from 2f9eecb to 4e98e0b add the committed views, the alignment-window report and documents, and leave every stage key of the flow unchanged.

One target is open: the fixed-point accuracy of the QR solver (`model_accuracy` in signoff/pending), which the sign-off command does not judge.
Its cause is known and its fix works in the model (runs/2026-12-25-accuracy-budget.rst), and the RTL that carries it, on branch accuracy-rtl, passes the bench, coverage, mutants and the RTL check against its placed netlist.
Its full run from a fresh clone stopped in the final ECO round on a tool error (RSZ-0074, runs/2026-12-25-factor-element-norms-flow.rst), so it is not merged.
Open misses are listed in `signoff/pending`.

RTL freeze is declared at commit 952aeb3, with the last RTL changes that the runs called for (runs/2026-12-24-rtl-comparison.rst and that commit's message).
From then on an RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Solve of a 448-row snapshot | at most 119,999 clk_core cycles (1 ms) | 106,938 cycles, 239 a row | sign-off bench and goals, clean sign-off of commit 2f9eecb (runs/2026-12-25-clean-signoff.rst) |
| Outline | die area at most 4,120,000 um2 | 2307.36 x 1776.60 um, 4,099,256 um2 | sign-off goals, same run |
| Setup, func, sign-off | 0 at slow, typical and fast | +0.189 ns slow, +3.232 typical, +4.953 fast | sign-off slack, same run |
| Setup, shift, sign-off | 0 | +23.418 ns slow | same |
| Hold, sign-off, both modes | 0 with 50 ps uncertainty | func +0.190 slow, +0.109 typical, +0.035 fast; shift +0.292, +0.159, +0.094 | same |
| Clock insertion delay, latest register | at most 2.7 ns | clk_core 2.440 ns, clk_tx 1.974, clk_obs 1.007, clk_reg 0.708 (func, slow); clk_test 2.461 in shift at slow | make signoff-own, same run |
| Clock skew within a domain | at most 0.6 ns | clk_core 0.526 ns, clk_tx 0.227, clk_test 0.526 in shift (slow, the worst corner) | same |
| clk_core/clk_tx clock match on every path between them | within 0.5 ns | worst of 1,176 register pairs 0.345 ns slow, 0.220 typical, 0.149 fast (u_control.capture_arm to u_capture.act_count[1]) | same |
| Hold buffers | at most 8% of cell area | 1.480% (1,581 cells), of which 1.185% (1,266 cells) on hold paths from clk_core to clk_core in func (runs/2026-12-25-hold-buffers.rst) | same |
| Utilization | at most 70%; 52% at the floorplan | 60.74% routed; 52.04% at the floorplan | same |
| Static IR drop | at most 3% a rail | 0.135% at most (VDD), 0.097% (VSS), fed at 699 points | sign-off ir, same run |
| Power | | 104.6 mW at the typical corner with the workload's activity | sign-off power, same run |
| Electrical (slew, capacitance, fanout) | the Liberty limits | no pin over a limit in either mode at any corner | sign-off electrical, same run |
| Design rules | kit decks clean, no waiver | main and wells decks clean; the extra rule decks were not run on this GDS, and were clean on the final GDS of the clean build of commit 4bcd6bb, whose routing this build shares up to the ECO (runs/2026-12-25-extra-rule-decks.rst); density not checked (below) | sign-off drc, same run |
| LVS, routing opens and shorts, antennas | clean | passed; router 0 violations | sign-off lvs, routing and antenna, same run |
| RTL against the layout netlist | equal | passed: 37,735 points, 531 of them on 20,000 random cycles | sign-off rtl, same run |
| Scan chains | none over 1,000 flops; shift through every chain | 16 chains, the 13 on clk_core at most 894 flops; shift test passed on the final netlist | make test-scan, same run |
| Size | about 33,000 cells planned; sign-off ceiling | sign-off size passed: 81,510 logic cells against 99,000 (see below) | same run |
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
| `make views-test` | each views check on broken inputs, after `make views` and with the same `VIEWS_DB` |
| `make test` | the model checks, the unit benches and the reset check |
| `make run-tcl SCRIPT=...` | a Tcl script in OpenROAD with the flow's settings |

A stage is redone when the content of its inputs changes, and `FLOW_DIR` chooses its build folder.
Build products go to `build/`, which can be a link to a folder elsewhere.
A full build to GDS took 10,761 s of stage time on eight threads in the clean sign-off, most of it in detailed routing and the three ECO rounds' reroutes, and `make signoff` 13,892 s in all, with another flow sharing the machine (runs/2026-12-25-clean-signoff.rst).

## Sign-off

`make signoff` rebuilds the block from the checkout to GDS, builds the hand-off views from the final database (`make views`), and then runs, in order:

1. `signoff run signoff/nahanni_dpd.toml` in full: modes func and shift at the slow, typical and fast corners, the six macros, the listed crossings, clk_core and clk_tx as related clocks, the power workload and the IR feed points of signoff/power_sources.toml. The drc check runs the kit's main and wells decks but not its extra rule decks, as a release of a design of over 10,000 cells does, because those run flat on one thread each and took 7,914 s on this die (the layout of commit 6cd9c3c) and 10,810 s on the third pass's layout with other runs sharing the machine. `make signoff-extra-rules` runs them on their own. The drc check notes that density was not checked: the block carries no metal fill, since fill is placed at chip level over the whole die, so the kit's density rules apply to the chip.
2. `make signoff-own`: what the command does not measure, from the final database with the command's own extraction of each corner (build/signoff/nahanni_dpd/parasitics), one corner for each OpenROAD session: clock insertion at the latest register (2.7 ns) and skew (0.6 ns) for each clock in both modes at every corner, the clk_core/clk_tx clock match (0.5 ns), hold buffers as a share of standard-cell area (8%), and utilization as the plan defines it. The clock match is judged on every path between the two clocks in both directions, in func mode at every corner, as the gap between the clock arrivals at the launching and the capturing register. The hold buffer check also writes the hand-off report build/flow/checks/hold_buffers.rst, which groups the buffers by the launching and capturing clock of the worst hold path through each of them, in func and in shift at the fast corner. The clock slew check judges every pin of each tree, from the port to the register and memory clock pins, against the clock-path transition limit of the constraints (0.3 ns), and fails a clock that has none. Each check fails on a bad case in `make test-checks`, and the run takes 7 to 8 minutes on four threads.
3. `make test-scan`: a pattern shifted through all 16 chains of the final netlist (item DR5 of the design review).
4. `make test-reset`: a four-state Icarus simulation of the RTL in which every register with a reset must be known by the second edge of its clock, with only the two expected unique-case warnings, and no control output may be unknown after reset.

It fails if any of them fails; only the command's SIGNOFF PASS signs the block off.
The block is flat, so flat timing across a hierarchy of hardened blocks does not apply.

## Release

Release 1.0 is commit 4e98e0b: the RTL frozen at commit 952aeb3, the flow and constraints of commit 2f9eecb, and the hand-off LEF and func Liberty models in views/.
`signoff run signoff/nahanni_dpd.toml --release` on the database of the clean sign-off gave SIGNOFF PASS, with 31 checks passed, the lock of the specification's limits, the committed views and the recorded figures among them (runs/2026-12-25-release.rst).

Closed: every check of the sign-off command, with setup and hold met in both modes at every corner, no electrical miss, clean LVS, antennas, routing and main and wells decks, and the goals for the outline and the solve time; and every own check, the scan shift test and the reset check.
Open: the fixed-point accuracy of the QR solver, 32 of 68 random draws above -40 dB of coefficient error (worst -28.9 dB), listed in signoff/pending with its cause and the unmerged fix.
Not run on the release's GDS: the kit's extra rule decks, which were clean on the GDS of the clean build of commit 4bcd6bb with the same routing before the ECO.

The views are built by `make views`, which `make signoff` runs after the flow, and go to build/views: GDS, abstract LEF, netlists with and without supply pins, SPEF at each corner, an SDC for each mode with every value resolved, func-mode Liberty at slow, typical and fast with port budgets, and the read-back report.
`make views VIEWS_DB=folder` builds them from another final database without running the flow.
views/ holds the LEF and Liberty of release 1.0. The sign-off configuration of release 1.0 holds them to the ones just built with its rebuilt check; main's leaves them out until views are rebuilt from a signed-off build of its flow, since the PLL clock pins have moved.
The integration notes (doc/integration.rst) give the outline, pins, power feed, clocks, budgets, resets, scan, exceptions and what was estimated.

`make signoff` rebuilds everything from a clean checkout: the clean sign-off took 13,892 s on eight threads.

## Documents

- doc/plan.rst: the specification, with every unit's arithmetic, the floorplan and the clocking
- doc/interface.rst: ports, registers and everything seen at them
- doc/design_review.rst: review findings and the tests that cover them
- doc/verification.rst: the testbench and its runs
- doc/integration.rst: notes for placing the block in the chip
- runs/runs.rst: the runs that decided something, with a record of each
