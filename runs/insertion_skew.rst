Insertion delay and crossing skew, func mode
============================================

Excerpts of ``build/flat/func_slow/latency.txt`` and ``build/flat/func_fast/latency.txt``,
written by ``scripts/flat_timing.tcl`` (``make flat-timing``) on the top routed with the flow
of commit 8d41c2a (the fourth route, with the band columns) and the partition
of commit b857032. This is not the release run. The shift mode's reports, in
``build/flat/shift_*/latency.txt``, hold ``clk_f`` and ``pclk`` only and meet
their limits too.

Slow corner
-----------

.. code-block:: text

   # Clock latency of register clock pins from the top's ports, func at slow, ps (mean of early and late)
   group    clock    registers least    mean     most     limit   
   top      clk_f    54        491.6    494.4    496.9    590.0   
   top      clk_h    578       439.8    484.4    511.8    700.0   
   top      clk_q    1343      437.8    478.7    499.1    700.0   
   top      pclk     185       259.5    264.1    269.0    -       
   u_path0  clk_f    2989      417.8    432.2    450.4    590.0   
   u_path0  clk_h_p0 785       422.2    437.9    454.8    700.0   
   u_path0  clk_q_p0 1307      437.1    447.9    460.1    700.0   
   u_path1  clk_f    2989      415.9    430.3    448.5    590.0   
   u_path1  clk_h_p1 785       420.3    436.0    452.9    700.0   
   u_path1  clk_q_p1 1307      435.2    446.0    458.2    700.0   
   u_path2  clk_f    2989      421.8    436.2    455.4    590.0   
   u_path2  clk_h_p2 785       427.0    442.8    459.6    700.0   
   u_path2  clk_q_p2 1307      441.9    452.8    465.0    700.0   
   u_path3  clk_f    2989      415.3    429.7    448.9    590.0   
   u_path3  clk_h_p3 785       420.5    436.3    453.1    700.0   
   u_path3  clk_q_p3 1307      435.4    446.3    458.5    700.0   
   u_path4  clk_f    2989      434.8    449.2    468.3    590.0   
   u_path4  clk_h_p4 785       439.9    455.7    472.5    700.0   
   u_path4  clk_q_p4 1307      454.8    465.7    477.9    700.0   
   u_path5  clk_f    2989      428.8    443.2    462.4    590.0   
   u_path5  clk_h_p5 785       434.0    449.8    466.6    700.0   
   u_path5  clk_q_p5 1307      448.9    459.8    472.0    700.0   
   u_path6  clk_f    2989      425.0    439.4    458.6    590.0   
   u_path6  clk_h_p6 785       430.2    445.9    462.8    700.0   
   u_path6  clk_q_p6 1307      445.1    456.0    468.2    700.0   
   u_path7  clk_f    2989      441.9    456.3    475.4    590.0   
   u_path7  clk_h_p7 785       447.1    462.8    479.6    700.0   
   u_path7  clk_q_p7 1307      461.9    472.8    485.0    700.0   
   
   # Skew inside each placement, all its registers (limit 80.0 ps)
   u_path0  skew 42.4
   u_path1  skew 42.4
   u_path2  skew 43.2
   u_path3  skew 43.2
   u_path4  skew 43.1
   u_path5  skew 43.2
   u_path6  skew 43.2
   u_path7  skew 43.2
   
   # Skew at the crossings between the top and each placement, capture less launch latency on the worst paths through its pins (limit 100.0 ps)
   u_path0  crossing skew 57.7 over 488 paths
   u_path1  crossing skew 59.6 over 488 paths
   u_path2  crossing skew 52.9 over 488 paths
   u_path3  crossing skew 59.4 over 488 paths
   u_path4  crossing skew 40.0 over 488 paths
   u_path5  crossing skew 45.9 over 488 paths
   u_path6  crossing skew 49.7 over 488 paths
   u_path7  crossing skew 32.9 over 488 paths

Fast corner
-----------

.. code-block:: text

   # Clock latency of register clock pins from the top's ports, func at fast, ps (mean of early and late)
   group    clock    registers least    mean     most     limit   
   top      clk_f    54        283.3    292.1    295.4    590.0   
   top      clk_h    578       267.4    293.5    316.6    700.0   
   top      clk_q    1343      261.4    288.4    305.3    700.0   
   top      pclk     185       169.8    173.6    177.9    -       
   u_path0  clk_f    2989      265.3    275.5    286.3    590.0   
   u_path0  clk_h_p0 785       264.4    280.3    292.2    700.0   
   u_path0  clk_q_p0 1307      276.1    284.2    293.0    700.0   
   u_path1  clk_f    2989      263.2    273.4    284.2    590.0   
   u_path1  clk_h_p1 785       262.3    278.2    290.2    700.0   
   u_path1  clk_q_p1 1307      274.0    282.1    290.9    700.0   
   u_path2  clk_f    2989      264.0    274.1    284.9    590.0   
   u_path2  clk_h_p2 785       263.3    279.2    291.2    700.0   
   u_path2  clk_q_p2 1307      275.1    283.1    291.9    700.0   
   u_path3  clk_f    2989      257.4    267.5    278.3    590.0   
   u_path3  clk_h_p3 785       256.7    272.6    284.6    700.0   
   u_path3  clk_q_p3 1307      268.5    276.5    285.3    700.0   
   u_path4  clk_f    2989      267.7    277.8    288.6    590.0   
   u_path4  clk_h_p4 785       267.0    282.9    294.9    700.0   
   u_path4  clk_q_p4 1307      278.8    286.8    295.6    700.0   
   u_path5  clk_f    2989      261.5    271.7    282.4    590.0   
   u_path5  clk_h_p5 785       260.9    276.8    288.7    700.0   
   u_path5  clk_q_p5 1307      272.6    280.7    289.5    700.0   
   u_path6  clk_f    2989      257.8    268.0    278.8    590.0   
   u_path6  clk_h_p6 785       257.2    273.1    285.1    700.0   
   u_path6  clk_q_p6 1307      269.0    277.0    285.8    700.0   
   u_path7  clk_f    2989      264.8    275.0    285.8    590.0   
   u_path7  clk_h_p7 785       264.2    280.1    292.1    700.0   
   u_path7  clk_q_p7 1307      276.0    284.0    292.8    700.0   
   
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
   u_path0  crossing skew 30.8 over 488 paths
   u_path1  crossing skew 32.9 over 488 paths
   u_path2  crossing skew 31.8 over 488 paths
   u_path3  crossing skew 38.4 over 488 paths
   u_path4  crossing skew 28.1 over 488 paths
   u_path5  crossing skew 34.3 over 488 paths
   u_path6  crossing skew 37.9 over 488 paths
   u_path7  crossing skew 30.9 over 488 paths
