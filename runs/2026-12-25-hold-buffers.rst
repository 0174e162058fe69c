Hold buffers of the clean sign-off
==================================

An excerpt of build/flow/checks/hold_buffers.rst, which flow/checks/hold_buffers.py writes in ``make signoff-own``, from the final database of the clean sign-off of commit 2f9eecb.
The clean build of commit 4bcd6bb, before the ECO was changed, had 1,573 buffers and the same 1.480% share.

Functional mode
---------------

Hold paths of the func session at the fast corner, parasitics read from 6_final.spef.

===============  ===============  =======  ==========  ======
Launch           Capture          Buffers  Area (um2)  Share
===============  ===============  =======  ==========  ======
clk_core         clk_core         1,266    20,673.3    1.185%
clk_tx           clk_tx           87       1,420.7     0.081%
clk_obs          clk_obs          64       1,045.1     0.060%
clk_obs (port)   clk_obs          33       538.9       0.031%
clk_reg          clk_reg (port)   33       538.9       0.031%
clk_tx (port)    clk_tx           32       522.5       0.030%
clk_reg (port)   clk_reg          28       457.2       0.026%
clk_tx           clk_tx (port)    12       196.0       0.011%
clk_core (port)  clk_core         11       179.6       0.010%
no hold path                      11       179.6       0.010%
clk_reg          clk_reg          3        49.0        0.003%
clk_core         clk_core (port)  1        16.3        0.001%
Total                             1,581    25,817.1    1.480%
===============  ===============  =======  ==========  ======

Scan shift mode
---------------

Hold paths of the shift session at the fast corner, parasitics read from 6_final.spef.

===============  ===============  =======  ==========  ======
Launch           Capture          Buffers  Area (um2)  Share
===============  ===============  =======  ==========  ======
clk_test         clk_test         1,111    18,142.2    1.040%
no hold path                      319      5,209.1     0.299%
clk_test (port)  clk_test         105      1,714.6     0.098%
clk_test         clk_test (port)  46       751.2       0.043%
Total                             1,581    25,817.1    1.480%
===============  ===============  =======  ==========  ======
