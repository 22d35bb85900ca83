Partition placement at 1228.8 MHz
=================================

``dpd_path`` was placed at the slow corner (SS, 0.63 V, 100 C) with scan flops
swapped in at the floorplan, the divider's clock gates, 5% derates on cells and
nets, 25 ps of setup uncertainty and ideal clocks, by ``make place-path``. Both
runs used a strip of 100 rows (27 um) sized to 58% from the synthesized cell
area.

The first run, on the RTL of commit dbc52c8, missed by 272 ps. Every failing
path ran from a register through a time-shared operand select into one half of
a 16 by 18 product, with 25 to 33 stages:

.. code-block:: text

   slack    stages arrival  required clock  start -> end
   -271.6   31     1031.3   759.7    clk_f  u_input_c/history[113] -> u_mac_c/g_slow.u_lane/product_low[0][23]
   -229.2   32     990.1    760.9    clk_f  cycle[1] -> u_gain_c/g_tap[0].g_slow.u_step/product_low[23]
   -176.1   21     923.0    746.9    clk_h  u_mac_a/g_fast.u_real/acc_carry[0] -> u_mac_a/word[7]

Repair could not close this and added 14,718 buffers (utilization 71.5%). The
cause was in the RTL, so it was fixed there (commit 6b186a3): every multiplier
now starts from registered operands, reduces its Booth rows to carry-save form
in one stage and adds them in the next, and the MAC's final adder has its own
stage. The extra stages come out of the alignment delay, so the latency is
still 40 ``clk_f`` cycles and the bench is unchanged.

The second run met timing at placement with no SLVT cells:

.. code-block:: text

   slack    stages arrival  required clock  start -> end
   51.1     15     699.8    750.9    clk_f  u_gain_a/g_fast.g_tap[0].u_inner/product_carry[15] -> u_gain_a/g_fast.g_tap[0].u_inner/result[17]
   59.2     12     700.9    760.1    clk_q  u_envelope_b/square_in_phase -> u_envelope_b/history[5]

=====================  ===============  ===============
figure                 run 1 (dbc52c8)  run 2 (6b186a3)
=====================  ===============  ===============
synthesized cells      47,714           40,360
placed cells           58,428           39,222
repair buffers         14,718           1,835
utilization            71.5%            62.0%
WNS ``clk_f``          -271.6 ps        +51.1 ps
WNS ``clk_h``          -176.1 ps        +130.8 ps
WNS ``clk_q``          -110.4 ps        +59.2 ps
TNS                    -83,947 ps       0
SLVT share             8.1%             0%
=====================  ===============  ===============

Not checked at this stage: hold (no clock tree yet), routing, and any corner
but the slow one.
