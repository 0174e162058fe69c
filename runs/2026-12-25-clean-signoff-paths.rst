Worst paths of the clean sign-off
=================================

The worst setup path at the slow corner and the worst hold path at the fast corner of each mode, from the sign-off run of the clean build of commit 2f9eecb (timing/MODE/CORNER/setup.rpt and hold.rpt).
Clock tree buffers are left out of the clock paths; the arrival times include them.

Func setup, slow corner
-----------------------

The path runs from a rotation unit's operand register through a Booth multiplier's partial product sum.

::

   Startpoint: u_solver.g_unit[1].u_rotation.operand_b[10]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_solver.g_unit[1].u_rotation.g_multiplier[0].u_multiplier.high_partial[23]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        3  144.1974    0.1312    0.1109    0.1109 ^ clk_core (in)
        2   48.6177    0.1721    0.3467    0.4576 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        1    5.6182    0.0270    0.1172    1.7708 ^ clkdelay_34/X (sg13g2_buf_8)
        1   17.0641    0.1233    0.2038    1.9746 ^ u_solver.g_unit[1].u_rotation.u_multiplier_gate.u_cell/GCLK (sg13g2_slgcp_1)
        8  167.4525    0.1505    0.1975    2.3295 ^ clksplit_21/X (sg13g2_buf_8)
                       0.0382    0.0015    2.5120 ^ u_solver.g_unit[1].u_rotation.operand_b[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        5  181.2227    1.1430    1.1031    3.6151 ^ u_solver.g_unit[1].u_rotation.operand_b[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        6   26.3767    0.4820    0.7557    4.3709 v _159965_/X (sg13g2_xor2_1)
        4   16.6456    0.3129    0.3837    4.7546 ^ _160015_/Y (sg13g2_nor2_1)
        8   37.5826    0.2464    0.3687    5.1233 ^ place20404/X (sg13g2_buf_1)
        1    5.5598    0.1368    0.1716    5.2949 v _192441_/Y (sg13g2_a22oi_1)
        3   17.5685    0.2761    0.2909    5.5859 ^ _192443_/Y (sg13g2_xnor2_1)
        1    5.5019    0.1499    0.2352    5.8211 ^ _192445_/Y (sg13g2_xnor2_1)
        2   13.4866    0.2154    0.2995    6.1205 ^ _192447_/X (sg13g2_xor2_1)
        2    7.4243    0.1599    0.2265    6.3471 ^ _192449_/Y (sg13g2_xnor2_1)
        2   11.2949    0.1950    0.2369    6.5840 ^ _192451_/Y (sg13g2_xnor2_1)
        2    8.9999    0.1740    0.2272    6.8111 ^ _192453_/Y (sg13g2_xnor2_1)
        3   15.4312    0.1133    0.1568    6.9679 v _192457_/Y (sg13g2_nand2_2)
        2   10.3067    0.0498    0.1839    7.1518 v _192517_/X (sg13g2_and2_2)
        1    6.1274    0.1298    0.1386    7.2904 ^ _192519_/Y (sg13g2_xnor2_1)
        2   11.6863    0.0553    0.0870    7.3774 v _192521_/Y (sg13g2_inv_2)
        2    7.2534    0.0462    0.0586    7.4360 ^ _192525_/Y (sg13g2_nand2_2)
        3   16.6923    0.1332    0.2176    7.6536 ^ _192527_/Y (sg13g2_nor2b_2)
        1    5.0028    0.0784    0.1347    7.7883 v _192529_/Y (sg13g2_nand2b_1)
        2   13.3136    0.2474    0.2567    8.0451 ^ _192533_/Y (sg13g2_o21ai_1)
        1    4.4513    0.0986    0.1465    8.1915 v _192647_/Y (sg13g2_nand2_1)
        2   11.6607    0.0953    0.1215    8.3130 ^ _192653_/Y (sg13g2_nand2_1)
        1    5.4286    0.0791    0.1121    8.4251 v _192773_/Y (sg13g2_nand2_1)
        3   17.1771    0.0831    0.0934    8.5185 ^ _192780_/Y (sg13g2_nand2_2)
        1    6.5594    0.1310    0.1591    8.6775 v _192981_/Y (sg13g2_nand3_1)
        2   11.0429    0.0668    0.0950    8.7726 ^ _192991_/Y (sg13g2_nand2_2)
        1    2.9854    0.0552    0.0814    8.8539 v _193026_/Y (sg13g2_nand2_1)
        2   10.1731    0.0832    0.0930    8.9469 ^ _193032_/Y (sg13g2_nand2_1)
        2    7.8446    0.0975    0.1254    9.0722 v _193044_/Y (sg13g2_nand2_1)
        2   11.1326    0.0968    0.1269    9.1991 ^ _193046_/Y (sg13g2_nand2b_1)
        1    3.9475    0.0659    0.1148    9.3140 v _193048_/Y (sg13g2_nand2b_1)
        1    6.8096    0.0679    0.0810    9.3950 ^ _193052_/Y (sg13g2_nand2_1)
        1    4.6525    0.1098    0.1798    9.5748 ^ _193054_/X (sg13g2_xor2_1)
                       0.1098    0.0003    9.5751 ^ u_solver.g_unit[1].u_rotation.g_multiplier[0].u_multiplier.high_partial[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           9.5751   data arrival time

                                 8.3330    8.3330   clock clk_core (rise edge)
                                 0.0000    8.3330   clock source latency
        3  144.1974    0.1312    0.1003    8.4333 ^ clk_core (in)
        2   48.6177    0.1704    0.3137    8.7470 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
                       0.0343    0.0014   10.3170 ^ u_solver.g_unit[1].u_rotation.g_multiplier[0].u_multiplier.high_partial[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.0670   clock uncertainty
                                 0.0436   10.1106   clock reconvergence pessimism
                                -0.3462    9.7644   library setup time
                                           9.7644   data required time
   -------------------------------------------------------------------------------------
                                           9.7644   data required time
                                          -9.5751   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1893   slack (MET)

Func hold, fast corner
----------------------

A factor bank's write data against the memory's 0.358 ns hold time, with the bank clocked 0.013 ns ahead of the launching register.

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
        3  114.5892    0.0398    0.0440    0.0440 ^ clk_core (in)
        2   49.9497    0.0735    0.1304    0.1744 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        2   71.6229    0.0307    0.0571    0.4685 ^ max_length38183/X (sg13g2_buf_8)
        1    6.7422    0.0119    0.0443    0.6754 ^ clkdelay_39/X (sg13g2_buf_8)
        1   20.0795    0.0594    0.0847    0.7602 ^ u_solver.g_unit[1].u_rotation.u_write_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0169    0.0022    0.8994 ^ u_solver.g_unit[1].u_rotation.write_data[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        3   53.7455    0.1455    0.2072    1.1065 ^ u_solver.g_unit[1].u_rotation.write_data[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    3.4721    0.0355    0.0633    1.1698 v _233256_/Y (sg13g2_nand2_1)
        1    3.6942    0.0253    0.0316    1.2014 ^ _233257_/Y (sg13g2_nand3_1)
        1   43.3600    0.0642    0.0780    1.2794 ^ place17320/X (sg13g2_buf_2)
                       0.0870    0.0062    1.2857 ^ u_solver.u_bank1.u_macro/A_DIN[8] (RM_IHPSG13_1P_256x48_c2_bm_bist)
                                           1.2857   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        3  114.5892    0.0398    0.0486    0.0486 ^ clk_core (in)
        2   49.9497    0.0756    0.1441    0.1927 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        1   55.5878    0.0256    0.0521    0.8755 ^ clkmacro_49/X (sg13g2_buf_8)
                       0.0435    0.0105    0.8861 ^ u_solver.u_bank1.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
                                 0.0500    0.9361   clock uncertainty
                                -0.0442    0.8919   clock reconvergence pessimism
                                 0.3583    1.2503   library hold time
                                           1.2503   data required time
   -------------------------------------------------------------------------------------
                                           1.2503   data required time
                                          -1.2857   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0354   slack (MET)

Shift setup, slow corner
------------------------

The worst shift path is the core reset pin's recovery check on clk_test, which the 40 ns test clock leaves with more than 23 ns to spare.

::

   Startpoint: rst_core_n (input port clocked by clk_test)
   Endpoint: u_align.act_address[4]$_DFF_PN0_
             (recovery check against rising-edge clock clk_test)
   Path Group: asynchronous
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_test (rise edge)
                                 0.0000    0.0000   clock source latency
        4  157.6213    0.1416    0.1242    0.1242 ^ clk_test (in)
        2   48.6177    0.1721    0.3568    0.4810 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        1   18.1274    0.1302    0.2174    1.9510 ^ u_solver.g_unit[1].u_rotation.u_advance_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0407    0.0044    2.3274 ^ u_solver.g_unit[1].u_rotation.vector_ordinal[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                10.0000   12.3274 ^ input external delay
        1    3.3646    0.0333    0.0046   12.3320 ^ rst_core_n (in)
        1    4.5636    0.0651    0.5950   12.9269 ^ hold39345/X (sg13g2_dlygate4sd3_1)
        4  206.6877    0.3385    0.3558   13.2827 ^ input38882/X (sg13g2_buf_4)
        1    6.3878    0.0973    0.2437   13.5264 ^ _287682_/Y (sg13g2_nand2b_1)
        1    4.4831    0.0557    0.0859   13.6123 v _287684_/Y (sg13g2_nand2b_2)
        2  233.1455    0.3135    0.2930   13.9052 v place20522/X (sg13g2_buf_4)
        3   95.0761    0.6145    0.7761   14.6813 ^ _287686_/Y (sg13g2_inv_1)
        6  217.8318    0.1167    0.3508   15.0321 ^ place19898/X (sg13g2_buf_16)
        8  153.8545    0.1455    0.3470   15.3791 ^ place19726/X (sg13g2_buf_8)
        7   56.5636    0.3637    0.4228   15.8019 ^ place19725/X (sg13g2_buf_1)
        7   46.6331    0.3022    0.4267   16.2286 ^ place19719/X (sg13g2_buf_1)
        7   42.4393    0.2762    0.3893   16.6179 ^ place19718/X (sg13g2_buf_1)
        8   60.8034    0.3900    0.4641   17.0820 ^ place19717/X (sg13g2_buf_1)
                       0.3901    0.0056   17.0876 ^ u_align.act_address[4]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                          17.0876   data arrival time

                                40.0000   40.0000   clock clk_test (rise edge)
                                 0.0000   40.0000   clock source latency
        4  157.6213    0.1416    0.1124   40.1124 ^ clk_test (in)
        2   48.6177    0.1704    0.3228   40.4352 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
                       0.0341    0.0014   42.0513 ^ u_align.act_address[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -1.2000   40.8513   clock uncertainty
                                 0.0000   40.8513   clock reconvergence pessimism
                                -0.3456   40.5058   library recovery time
                                          40.5058   data required time
   -------------------------------------------------------------------------------------
                                          40.5058   data required time
                                         -17.0876   data arrival time
   -------------------------------------------------------------------------------------
                                          23.4181   slack (MET)

Shift hold, fast corner
-----------------------

::

   Startpoint: u_solver.g_unit[0].u_rotation.g_element[9].stored_i[8]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_test)
   Endpoint: u_solver.g_unit[0].u_rotation.g_element[10].stored_q[13]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_test)
   Path Group: clk_test
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_test (rise edge)
                                 0.0000    0.0000   clock source latency
        4  128.1076    0.0421    0.0526    0.0526 ^ clk_test (in)
        2   49.9497    0.0735    0.1378    0.1904 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        1   20.7001    0.0616    0.0897    0.7229 ^ u_solver.g_unit[0].u_rotation.g_element[9].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0186    0.0020    0.8715 ^ u_solver.g_unit[0].u_rotation.g_element[9].stored_i[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2    9.2947    0.0316    0.1326    1.0041 v u_solver.g_unit[0].u_rotation.g_element[9].stored_i[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.0317    0.0004    1.0045 v u_solver.g_unit[0].u_rotation.g_element[10].stored_q[13]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           1.0045   data arrival time

                                 0.0000    0.0000   clock clk_test (rise edge)
                                 0.0000    0.0000   clock source latency
        4  128.1076    0.0421    0.0581    0.0581 ^ clk_test (in)
        2   49.9497    0.0756    0.1524    0.2105 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
        1    8.3749    0.0125    0.0492    0.7503 ^ clkdelay_22/X (sg13g2_buf_8)
        1   19.8072    0.0592    0.0930    0.8433 ^ u_solver.g_unit[0].u_rotation.g_element[10].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0205    0.0015    1.0154 ^ u_solver.g_unit[0].u_rotation.g_element[10].stored_q[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.0654   clock uncertainty
                                -0.0598    1.0055   clock reconvergence pessimism
                                -0.0951    0.9104   library hold time
                                           0.9104   data required time
   -------------------------------------------------------------------------------------
                                           0.9104   data required time
                                          -1.0045   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0941   slack (MET)
