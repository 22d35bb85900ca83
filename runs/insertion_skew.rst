Insertion delay and crossing skew, func mode
============================================

Excerpts of ``build/flat/func_slow/latency.txt`` and ``build/flat/func_fast/latency.txt``,
written by ``scripts/flat_timing.tcl`` (``make flat-timing``) on the top routed with the flow
of commit 6264fd9 (the third route, with the ECO stage) and the partition of
commit b857032. This is not the release run. The shift mode's reports, in
``build/flat/shift_*/latency.txt``, hold ``clk_f`` and ``pclk`` only and meet
their limits too.

Slow corner
-----------

.. code-block:: text

   # Clock latency of register clock pins from the top's ports, func at slow, ps (mean of early and late)
   group    clock    registers least    mean     most     limit   
   top      clk_f    54        474.9    481.6    491.4    590.0   
   top      clk_h    578       448.2    475.3    490.3    700.0   
   top      clk_q    1343      433.0    475.9    501.1    700.0   
   top      pclk     185       247.9    251.7    256.6    -       
   u_path0  clk_f    2989      419.7    434.1    452.3    590.0   
   u_path0  clk_h_p0 785       424.1    439.9    456.7    700.0   
   u_path0  clk_q_p0 1307      439.0    449.9    462.1    700.0   
   u_path1  clk_f    2989      417.5    431.8    450.1    590.0   
   u_path1  clk_h_p1 785       421.8    437.6    454.4    700.0   
   u_path1  clk_q_p1 1307      436.7    447.6    459.8    700.0   
   u_path2  clk_f    2989      423.2    437.6    456.8    590.0   
   u_path2  clk_h_p2 785       428.4    444.1    460.9    700.0   
   u_path2  clk_q_p2 1307      443.3    454.1    466.3    700.0   
   u_path3  clk_f    2989      439.2    453.6    472.8    590.0   
   u_path3  clk_h_p3 785       444.4    460.1    476.9    700.0   
   u_path3  clk_q_p3 1307      459.3    470.2    482.4    700.0   
   u_path4  clk_f    2989      433.1    447.5    466.7    590.0   
   u_path4  clk_h_p4 785       438.3    454.1    470.9    700.0   
   u_path4  clk_q_p4 1307      453.2    464.1    476.3    700.0   
   u_path5  clk_f    2989      423.9    438.3    457.4    590.0   
   u_path5  clk_h_p5 785       429.0    444.8    461.6    700.0   
   u_path5  clk_q_p5 1307      443.9    454.8    467.0    700.0   
   u_path6  clk_f    2989      419.1    433.5    452.6    590.0   
   u_path6  clk_h_p6 785       424.3    440.0    456.8    700.0   
   u_path6  clk_q_p6 1307      439.1    450.0    462.2    700.0   
   u_path7  clk_f    2989      437.0    451.4    470.6    590.0   
   u_path7  clk_h_p7 785       442.2    457.9    474.7    700.0   
   u_path7  clk_q_p7 1307      457.1    468.0    480.2    700.0   
   
   # Skew inside each placement, all its registers (limit 80.0 ps)
   u_path0  skew 42.4
   u_path1  skew 42.3
   u_path2  skew 43.2
   u_path3  skew 43.1
   u_path4  skew 43.2
   u_path5  skew 43.2
   u_path6  skew 43.2
   u_path7  skew 43.2
   
   # Skew at the crossings between the top and each placement, capture less launch latency on the worst paths through its pins (limit 100.0 ps)
   u_path0  crossing skew 56.9 over 488 paths
   u_path1  crossing skew 59.2 over 488 paths
   u_path2  crossing skew 52.7 over 488 paths
   u_path3  crossing skew 36.6 over 488 paths
   u_path4  crossing skew 42.7 over 488 paths
   u_path5  crossing skew 52.0 over 488 paths
   u_path6  crossing skew 56.8 over 488 paths
   u_path7  crossing skew 38.8 over 488 paths

Fast corner
-----------

.. code-block:: text

   # Clock latency of register clock pins from the top's ports, func at fast, ps (mean of early and late)
   group    clock    registers least    mean     most     limit   
   top      clk_f    54        281.6    285.4    289.9    590.0   
   top      clk_h    578       263.2    283.3    296.4    700.0   
   top      clk_q    1343      257.8    288.2    310.5    700.0   
   top      pclk     185       161.8    165.1    169.2    -       
   u_path0  clk_f    2989      267.4    277.6    288.3    590.0   
   u_path0  clk_h_p0 785       266.5    282.3    294.3    700.0   
   u_path0  clk_q_p0 1307      278.2    286.3    295.1    700.0   
   u_path1  clk_f    2989      265.2    275.4    286.1    590.0   
   u_path1  clk_h_p1 785       264.3    280.1    292.1    700.0   
   u_path1  clk_q_p1 1307      276.0    284.0    292.9    700.0   
   u_path2  clk_f    2989      265.3    275.5    286.3    590.0   
   u_path2  clk_h_p2 785       264.7    280.6    292.6    700.0   
   u_path2  clk_q_p2 1307      276.5    284.5    293.3    700.0   
   u_path3  clk_f    2989      271.7    281.9    292.7    590.0   
   u_path3  clk_h_p3 785       271.1    287.0    299.0    700.0   
   u_path3  clk_q_p3 1307      282.8    290.9    299.7    700.0   
   u_path4  clk_f    2989      266.3    276.5    287.2    590.0   
   u_path4  clk_h_p4 785       265.6    281.5    293.5    700.0   
   u_path4  clk_q_p4 1307      277.4    285.4    294.2    700.0   
   u_path5  clk_f    2989      257.6    267.7    278.5    590.0   
   u_path5  clk_h_p5 785       256.9    272.8    284.8    700.0   
   u_path5  clk_q_p5 1307      268.7    276.7    285.5    700.0   
   u_path6  clk_f    2989      253.7    263.8    274.6    590.0   
   u_path6  clk_h_p6 785       253.0    268.9    280.9    700.0   
   u_path6  clk_q_p6 1307      264.8    272.8    281.6    700.0   
   u_path7  clk_f    2989      261.8    271.9    282.7    590.0   
   u_path7  clk_h_p7 785       261.2    277.0    289.0    700.0   
   u_path7  clk_q_p7 1307      272.9    280.9    289.8    700.0   
   
   # Skew inside each placement, all its registers (limit 80.0 ps)
   u_path0  skew 28.6
   u_path1  skew 28.6
   u_path2  skew 28.6
   u_path3  skew 28.6
   u_path4  skew 28.6
   u_path5  skew 28.6
   u_path6  skew 28.6
   u_path7  skew 28.6
   
   # Skew at the crossings between the top and each placement, capture less launch latency on the worst paths through its pins (limit 100.0 ps)
   u_path0  crossing skew 27.7 over 488 paths
   u_path1  crossing skew 29.9 over 488 paths
   u_path2  crossing skew 29.5 over 488 paths
   u_path3  crossing skew 23.1 over 488 paths
   u_path4  crossing skew 28.5 over 488 paths
   u_path5  crossing skew 37.2 over 488 paths
   u_path6  crossing skew 41.2 over 488 paths
   u_path7  crossing skew 33.0 over 488 paths
