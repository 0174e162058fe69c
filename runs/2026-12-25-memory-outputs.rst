Memory outputs buffered at their pins
=====================================

Sign-off of the third routed pass (Third routed pass and sign-off of commit 952aeb3) found one memory data output over its capacitance limit in both modes:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_align.u_profile.u_macro/A_DOUT[51] 71.02 fF (at most 64)
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_align.u_profile.u_macro/A_DOUT[51] 71.02 fF (at most 64)

Cause
-----

Every output of the kit's memories has a max_capacitance of 0.064 pF in the slow Liberty.
The net of A_DOUT[51] joined the pin at (2151.6, 75.6) um to one flop, u_align.u_profile.read_data[51], which the placer had put at (1868, 83) um, about 280 um away.
Nothing in the flow bounded a memory output's load.
The placement repair and the three ECO rounds each ran repair_design, the ECO's with a 15% capacitance margin, and none of them buffered the net.
Sign-off's slow corner adds 12% to the nominal extraction, so the flow saw about 63 fF (71.02 / 1.12), which is over the margin but was left alone; why repair_design skipped a net driven by a memory pin was not traced further.
Other read registers of the same memory sat closer to their pins by chance, so the miss was one pin in 320.

Fix
---

Placement now buffers every memory output at its pin, before the reset synchronizers are moved and the scan chains stitched (commit f21a268).
An sg13g2_buf_2 goes just outside the memory's pin edge, so the pin drives only a stub and the buffer drives the wire to the read register.
The stub net is marked dont_touch, so that a later repair can't take the buffer out of a read path.
The flow reports the largest load on any memory output at the slow corner after placement, after global routing and before every ECO round (flow/scripts/macro_loads.tcl).

Result
------

The clean build of commit 4bcd6bb (Clean build and sign-off of commit 4bcd6bb) placed 320 buffers, one for every connected output of the six memories.

::

   Memory outputs buffered at their pins: 320
   3_place memory output load slow: worst 5.33 fF at u_capture.u_obs_buffer.u_macro/A_DOUT[28], 0 of 320 pins over 64 fF
   5_1_grt memory output load slow: worst 9.16 fF at u_align.u_aligned.u_macro/A_DOUT[6], 0 of 320 pins over 64 fF
   5_3_eco_before_func memory output load slow: worst 7.94 fF at u_capture.u_obs_buffer.u_macro/B_DOUT[18], 0 of 320 pins over 64 fF
   5_3_eco_before_shift memory output load slow: worst 6.98 fF at u_capture.u_act_buffer.u_macro/A_DOUT[7], 0 of 320 pins over 64 fF
   5_3_eco_before_func memory output load slow: worst 7.88 fF at u_capture.u_obs_buffer.u_macro/B_DOUT[22], 0 of 320 pins over 64 fF

The flow's figures rest on its nominal extraction; sign-off's own extraction of the final database is in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third routed pass
     - Clean build
   * - Worst memory-output load, flow, routed
     - about 63 fF (nominal)
     - 7.9 fF (nominal)
   * - Sign-off capacitance
     - 1 pin over, 71.02 fF against 64 fF
     - none over, every pin, both modes, every corner
   * - Func setup at the slow corner, sign-off
     - +0.287 ns
     - -0.412 ns, on a path with no memory pin (Clean build and sign-off of commit 4bcd6bb)
   * - Placed func setup at the slow corner, flow
     - -0.120 ns
     - -0.120 ns
