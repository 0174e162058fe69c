Worst paths of the clean build
==============================

The worst setup and hold path of each mode from the sign-off run of the clean build of commit 4bcd6bb (timing/MODE/CORNER/setup.rpt and hold.rpt).
Clock tree buffers are left out of the clock paths; the arrival times include them.

Func setup, slow corner
-----------------------

::

   Startpoint: u_solver.u_back.row_norm[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_solver.g_unit[0].u_rotation.operand_a[19]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        3  144.1479    0.1310    0.1110    0.1110 ^ clk_core (in)
        2   48.4126    0.1832    0.3471    0.4581 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
                       0.0328    0.0011    2.2495 ^ u_solver.u_back.row_norm[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   10.7018    0.0822    0.3544    2.6039 v u_solver.u_back.row_norm[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        8   33.9564    0.1824    0.2521    2.8560 v fanout35290/X (sg13g2_buf_1)
        7   24.2552    0.1768    0.2337    3.0897 ^ _248143_/Y (sg13g2_inv_1)
        6   24.7944    0.1665    0.2672    3.3569 ^ place21730/X (sg13g2_buf_1)
        3  133.6238    0.8445    0.7401    4.0970 ^ place21729/X (sg13g2_buf_1)
        3  145.0410    0.9199    0.9355    5.0325 ^ fanout38991/X (sg13g2_buf_1)
        2  120.8273    0.7660    0.8553    5.8878 ^ fanout39308/X (sg13g2_buf_1)
       12  179.6186    1.1361    1.0771    6.9649 ^ fanout39397/X (sg13g2_buf_1)
        8   46.0991    0.3010    0.6245    7.5895 ^ place21728/X (sg13g2_buf_1)
        1    3.2573    0.0834    0.1470    7.7364 v _248604_/Y (sg13g2_nor2_1)
        2   11.1602    0.1822    0.1965    7.9329 ^ _248606_/Y (sg13g2_a21oi_1)
        1    4.7598    0.0754    0.1771    8.1100 ^ _248608_/Y (sg13g2_nand2b_1)
        2   12.0249    0.1580    0.1546    8.2645 v _248610_/Y (sg13g2_o21ai_1)
        2   54.8034    0.8470    0.7587    9.0233 ^ _248843_/Y (sg13g2_o21ai_1)
        1    3.8622    0.1548    0.1992    9.2224 v _248855_/Y (sg13g2_nor2_1)
        1    3.4681    0.1030    0.1467    9.3692 ^ _248857_/Y (sg13g2_a21oi_1)
        1  122.4273    0.7755    0.6593   10.0285 ^ place17817/X (sg13g2_buf_1)
                       0.7781    0.0390   10.0674 ^ u_solver.g_unit[0].u_rotation.operand_a[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          10.0674   data arrival time

                                 8.3330    8.3330   clock clk_core (rise edge)
                                 0.0000    8.3330   clock source latency
        3  144.1479    0.1310    0.1004    8.4334 ^ clk_core (in)
        2   48.4126    0.1700    0.3141    8.7474 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        1   17.2572    0.1248    0.1858    9.8586 ^ u_solver.g_unit[0].u_rotation.u_multiplier_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0430    0.0039   10.3883 ^ u_solver.g_unit[0].u_rotation.operand_a[19]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.1383   clock uncertainty
                                 0.0436   10.1819   clock reconvergence pessimism
                                -0.5268    9.6551   library setup time
                                           9.6551   data required time
   -------------------------------------------------------------------------------------
                                           9.6551   data required time
                                         -10.0674   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.4123   slack (VIOLATED)

Func hold, fast corner
----------------------

::

   Startpoint: u_solver.g_unit[1].u_rotation.write_data[8]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_solver.u_bank1.u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        3  114.5504    0.0391    0.0447    0.0447 ^ clk_core (in)
        2   49.7885    0.0733    0.1310    0.1756 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        1   20.0795    0.0594    0.0847    0.7630 ^ u_solver.g_unit[1].u_rotation.u_write_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0168    0.0021    0.9032 ^ u_solver.g_unit[1].u_rotation.write_data[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        3   60.5031    0.1626    0.2175    1.1207 ^ u_solver.g_unit[1].u_rotation.write_data[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    3.3716    0.0354    0.0668    1.1875 v _233256_/Y (sg13g2_nand2_1)
        1    3.8699    0.0258    0.0319    1.2194 ^ _233257_/Y (sg13g2_nand3_1)
        1   43.3302    0.0642    0.0782    1.2976 ^ place17320/X (sg13g2_buf_2)
                       0.0870    0.0062    1.3038 ^ u_solver.u_bank1.u_macro/A_DIN[8] (RM_IHPSG13_1P_256x48_c2_bm_bist)
                                           1.3038   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        3  114.5504    0.0391    0.0494    0.0494 ^ clk_core (in)
        2   49.7885    0.0782    0.1447    0.1941 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        1   55.6305    0.0256    0.0521    0.8804 ^ clkmacro_49/X (sg13g2_buf_8)
                       0.0436    0.0106    0.8909 ^ u_solver.u_bank1.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
                                 0.0500    0.9409   clock uncertainty
                                -0.0456    0.8953   clock reconvergence pessimism
                                 0.3584    1.2537   library hold time
                                           1.2537   data required time
   -------------------------------------------------------------------------------------
                                           1.2537   data required time
                                          -1.3038   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0501   slack (MET)

Shift setup, slow corner
------------------------

::

   Startpoint: rst_core_n (input port clocked by clk_test)
   Endpoint: u_solver.u_vectoring.stage[10]$_DFF_PN0_
             (recovery check against rising-edge clock clk_test)
   Path Group: asynchronous
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_test (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.1574    0.0248    0.0034    0.0034 ^ clk_test (in)
        3  208.1939    0.3410    0.3186    0.3220 ^ input38848/X (sg13g2_buf_4)
        2   48.4126    0.1832    0.5227    0.8447 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        1   19.5366    0.1390    0.2381    2.3407 ^ u_solver.g_unit[0].u_rotation.g_element[0].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0343    0.0003    2.6958 ^ u_solver.g_unit[0].u_rotation.g_element[0].stored_exponent[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                10.0000   12.6958 ^ input external delay
        1    4.5442    0.0350    0.0063   12.7020 ^ rst_core_n (in)
        1    3.9537    0.0620    0.5925   13.2945 ^ hold39320/X (sg13g2_dlygate4sd3_1)
        4  209.6865    0.3402    0.3308   13.6253 ^ input38882/X (sg13g2_buf_4)
        1    6.3900    0.1989    0.2498   13.8751 ^ _287682_/Y (sg13g2_nand2b_1)
        1    4.5373    0.0736    0.1111   13.9862 v _287684_/Y (sg13g2_nand2b_2)
        2  237.5015    0.3198    0.3076   14.2938 v place20522/X (sg13g2_buf_4)
        3   89.4713    0.5816    0.7444   15.0382 ^ _287686_/Y (sg13g2_inv_1)
        6  223.5994    0.1175    0.3426   15.3807 ^ place19898/X (sg13g2_buf_16)
        8  155.0323    0.2590    0.4957   15.8765 ^ place19756/X (sg13g2_buf_4)
        7  110.2580    0.6944    0.7069   16.5834 ^ place19748/X (sg13g2_buf_1)
        7   43.8852    0.2867    0.4943   17.0777 ^ place19745/X (sg13g2_buf_1)
        8   64.7316    0.4141    0.4853   17.5630 ^ place19744/X (sg13g2_buf_1)
                       0.4142    0.0040   17.5670 ^ u_solver.u_vectoring.stage[10]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                          17.5670   data arrival time

                                40.0000   40.0000   clock clk_test (rise edge)
                                 0.0000   40.0000   clock source latency
        1    5.1574    0.0248    0.0031   40.0031 ^ clk_test (in)
        3  208.1939    0.3410    0.2882   40.2913 ^ input38848/X (sg13g2_buf_4)
        2   48.4126    0.1700    0.4729   40.7642 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
                       0.0390    0.0010   42.2419 ^ u_solver.u_vectoring.stage[10]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -1.2000   41.0419   clock uncertainty
                                 0.0000   41.0419   clock reconvergence pessimism
                                -0.3542   40.6877   library recovery time
                                          40.6877   data required time
   -------------------------------------------------------------------------------------
                                          40.6877   data required time
                                         -17.5670   data arrival time
   -------------------------------------------------------------------------------------
                                          23.1207   slack (MET)

Shift hold, fast corner
-----------------------

::

   Startpoint: u_solver.u_vectoring.diag_row_part[7]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_test)
   Endpoint: u_solver.g_unit[0].u_rotation.held_diag_row_part[7]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_test)
   Path Group: clk_test
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_test (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.3147    0.0106    0.0014    0.0014 ^ clk_test (in)
        3  167.6729    0.1074    0.0873    0.0887 ^ input38848/X (sg13g2_buf_4)
        2   49.7885    0.0733    0.2234    0.3122 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
                       0.0156    0.0010    0.9550 ^ u_solver.u_vectoring.diag_row_part[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        3   56.8215    0.1263    0.2028    1.1578 v u_solver.u_vectoring.diag_row_part[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.1272    0.0081    1.1659 v u_solver.g_unit[0].u_rotation.held_diag_row_part[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           1.1659   data arrival time

                                 0.0000    0.0000   clock clk_test (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.3147    0.0106    0.0015    0.0015 ^ clk_test (in)
        3  167.6729    0.1074    0.0965    0.0981 ^ input38848/X (sg13g2_buf_4)
        2   49.7885    0.0782    0.2470    0.3450 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        1   21.3454    0.0627    0.1019    1.0263 ^ u_solver.g_unit[0].u_rotation.u_held_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0165    0.0012    1.1721 ^ u_solver.g_unit[0].u_rotation.held_diag_row_part[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.2221   clock uncertainty
                                -0.0329    1.1893   clock reconvergence pessimism
                                -0.1168    1.0725   library hold time
                                           1.0725   data required time
   -------------------------------------------------------------------------------------
                                           1.0725   data required time
                                          -1.1659   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0935   slack (MET)
