# Nahanni-DPD

Nahanni-DPD is the adaptive predistortion engine of a UHF broadcast exciter.
On a trigger from the framer it captures 512 samples of the actuator output and of the observation receiver, aligns them in time, gain and phase, fits a 16-term generalized memory polynomial by QR decomposition with two Givens rotation units, and hands the coefficients to the actuator at a frame boundary.
In post-filter mode it adapts a 16-tap complex FIR by LMS instead.
It is one flat block, `nahanni_dpd`, in IHP SG13G2 with six kit SRAMs, and its main clock runs at 120 MHz.

![Routed layout](runs/nahanni_dpd_routed.png)

The picture shows the routed block of commit 952aeb3 with the flow of commit e89d230: capture buffers and the correlation profile on the south edge, factor banks on the north edge, the aligned buffer on the east edge under the PLL keep-out in the north-east corner.

## Status

The design is not signed off.
The frozen RTL of commit 952aeb3 has been taken from RTL to GDS with the flow of commit e89d230, and the sign-off command has run in full on that database (runs/2026-12-24-third-routed.rst).
Its verdict is SIGNOFF OPEN: every check passed except electrical, where one memory data output, u_align.u_profile.u_macro/A_DOUT[51], drives 71.02 fF against its 64 fF limit at the slow corner, and that miss is listed.
The drc check ran the kit's main and wells decks, which found nothing; the extra rule decks run on their own (see Sign-off).
The project's own checks, the scan shift test and the reset check pass.
Open misses are listed in `signoff/pending`.

RTL freeze is declared at commit 952aeb3, with the last RTL changes that the runs called for (runs/2026-12-24-rtl-comparison.rst and that commit's message).
From then on an RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Solve of a 448-row snapshot | at most 119,999 clk_core cycles (1 ms) | 106,938 cycles, 239 a row | sign-off bench, third routed pass |
| Setup, func, sign-off | 0 at slow, typical and fast | +0.287 ns slow, +3.285 typical, +4.945 fast | runs/2026-12-24-third-routed.rst |
| Setup, shift, sign-off | 0 | +23.238 ns slow | same |
| Hold, sign-off, both modes | 0 with 50 ps uncertainty | func +0.193 slow, +0.107 typical, +0.034 fast; shift +0.306, +0.176, +0.094 | same |
| Clock insertion delay, latest register | at most 2.7 ns | clk_core 2.484 ns, clk_tx 2.009, clk_obs 1.012, clk_reg 0.711 (func, slow); clk_test 2.648 in shift at slow | same, make signoff-own |
| Clock skew within a domain | at most 0.6 ns | clk_core 0.529 ns, clk_tx 0.228, clk_test 0.529 in shift (slow, the worst corner) | same |
| clk_core/clk_tx clock match on every path between them | within 0.5 ns | worst of 1,176 register pairs 0.356 ns slow, 0.220 typical, 0.148 fast (u_capture.capture_triggered to u_control.run_delta[1]) | make signoff-own on the same database |
| Hold buffers | at most 8% of cell area | 1.505% (1,598 cells), of which 1.203% (1,277 cells) on hold paths from clk_core to clk_core in func | same; grouping from make signoff-own on the same database |
| Utilization | at most 70%; 52% at the floorplan | 60.47% routed; 52.04% at the floorplan | same |
| Static IR drop | at most 3% a rail | 0.10% and 0.14% on the two rails, fed at 699 points | sign-off ir, same run |
| Power | | 104.5 mW at the typical corner with the workload's activity | sign-off power, same run |
| Electrical (slew, capacitance, fanout) | the Liberty limits | one pin over: u_align.u_profile.u_macro/A_DOUT[51], 71.02 fF against 64 fF at slow (miss) | sign-off electrical, same run |
| Design rules | kit decks clean | main and wells decks clean; extra rule decks see runs/2026-12-24-third-routed.rst | sign-off drc, same run |
| LVS, routing opens and shorts, antennas | clean | passed; router 0 violations | sign-off lvs, routing and antenna, same run |
| RTL against the layout netlist | equal | passed: 37,735 points, 531 of them on 20,000 random cycles | sign-off rtl, same run |
| Scan chains | none over 1,000 flops; shift through every chain | 16 chains, the 13 on clk_core at most 894 flops; shift test passed on the final netlist | make test-scan, same run |
| Size | about 33,000 cells planned; sign-off ceiling | sign-off size passed (see below) | same run |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.8% of branches | sign-off coverage, same run |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 18 of 20; the five survivors are discussed in doc/verification.rst | sign-off mutants, same run |
| Fixed-point accuracy | coefficient error at most -40 dB | -43.4 dB on the workload case; four of eight other draws miss (worst -37.0 dB) | `python3 model/accuracy.py` |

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
| `make signoff` | everything above, then the sign-off command in both modes at every corner, the own layout checks, the scan shift test and the reset check |
| `make signoff-extra-rules` | the kit's extra rule decks alone on the final GDS, which the full sign-off run leaves out |
| `make signoff-own` | the own layout checks alone, on the final database |
| `make test-checks` | each own layout check on good and bad cases in tests/cases/clock_checks |
| `make test-scan`, `make test-scan-negative` | the scan shift test on the final netlist, and its run on a netlist with six broken chains |
| `make image`, `make image-routed` | the placed and routed pictures in runs/ |
| `make views` | the block's hand-off views in build/views from the final database: GDS, abstract LEF, netlists, SPEF, an SDC for each mode and func-mode Liberty models at slow, typical and fast, with the abstract, constraints and models read back and checked (Integration notes, section Views) |
| `make views-test` | each views check on broken inputs, after `make views` |
| `make test` | the model checks, the unit benches and the reset check |
| `make run-tcl SCRIPT=...` | a Tcl script in OpenROAD with the flow's settings |

A stage is redone when the content of its inputs changes, and `FLOW_DIR` chooses its build folder.
Build products go to `build/`, which can be a link to a folder elsewhere.
A full build to GDS takes about two and a half hours on eight threads, most of it in detailed routing and the three ECO rounds' reroutes, and the full sign-off run about 35 minutes more (runs/2026-12-24-third-routed.rst).

## Sign-off

`make signoff` rebuilds the block from the checkout to GDS and then runs, in order:

1. `signoff run signoff/nahanni_dpd.toml` in full: modes func and shift at the slow, typical and fast corners, the six macros, the listed crossings, clk_core and clk_tx as related clocks, the power workload and the IR feed points of signoff/power_sources.toml. The drc check runs the kit's main and wells decks but not its extra rule decks, as a release of a design of over 10,000 cells does, because those run flat on one thread each and took 7,914 s on this die (the layout of commit 6cd9c3c). `make signoff-extra-rules` runs them on their own.
2. `make signoff-own`: what the command does not measure, from the final database with its extracted parasitics, one corner for each OpenROAD session: clock insertion at the latest register (2.7 ns) and skew (0.6 ns) for each clock in both modes at every corner, the clk_core/clk_tx clock match (0.5 ns), hold buffers as a share of standard-cell area (8%), and utilization as the plan defines it. The clock match is judged on every path between the two clocks in both directions, in func mode at every corner, as the gap between the clock arrivals at the launching and the capturing register. The hold buffer check also writes the hand-off report build/flow/checks/hold_buffers.rst, which groups the buffers by the launching and capturing clock of the worst hold path through each of them, in func and in shift at the fast corner. The clock-pin slew check judges only a clock transition limit set by the constraints, and they set none, so it has nothing to judge. Each check fails on a bad case in `make test-checks`, and the run takes 7 to 8 minutes on four threads.
3. `make test-scan`: a pattern shifted through all 16 chains of the final netlist (item DR5 of the design review).
4. `make test-reset`: a four-state Icarus simulation of the RTL in which no control output may be unknown after reset.

It fails if any of them fails; only the command's SIGNOFF PASS signs the block off.
The block is flat, so flat timing across a hierarchy of hardened blocks does not apply.

## Documents

- doc/plan.rst: the specification, with every unit's arithmetic, the floorplan and the clocking
- doc/interface.rst: ports, registers and everything seen at them
- doc/design_review.rst: review findings and the tests that cover them
- doc/verification.rst: the testbench and its runs
- doc/integration.rst: notes for placing the block in the chip
- runs/runs.rst: the runs that decided something, with a record of each
