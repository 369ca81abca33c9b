Link transmit window
====================

The transmit data must reach the ltx pins no more than 0.35 ns before the
ltx_clk edge and no more than 0.1 ns after it, once the 0.05 ns hold
and 0.3 ns setup uncertainties are taken off the 0.4 ns window. On the
sign-off layout of commit b0db975 the data led the clock by 0.12 to 0.27 ns,
so hold at the slow corner had only 0.03 ns and setup over 0.2 ns. The
forwarding cell was a single sg13g2_dlygate4sd3_1 ahead of the port
buffer.

The lead grows with the corner's delays (0.11 ns fast, 0.27 ns slow), so
the shorter clock branch had to take about 0.1 ns off at the slow corner
while leaving the fast corner's setup side above 0.1 ns. Swapping cells in
a timing session on the routed database gave the size of each candidate
(slow corner: sg13g2_dlygate4sd3_1 0.62 ns, sd2 0.32 ns, sd1 0.24 ns). Three
chains were then built through the whole flow from synthesis to detailed
route, each in its own build folder with the RTL changed, and timed after
extraction with one corner a session:

.. list-table::
   :header-rows: 1

   * - Forwarding chain ahead of buf_4
     - Worst hold, slow (ns)
     - Worst setup, fast (ns)
     - Worst of all corners (ns)
   * - sg13g2_dlygate4sd3_1 (before)
     - 0.029
     - 0.173
     - 0.029
   * - sd2 then sd1
     - 0.149
     - 0.127
     - 0.127
   * - sd1 then sd1
     - 0.230
     - 0.086
     - 0.065
   * - sd1 then sd1, buf_1 at the pin
     - 0.206
     - 0.096
     - 0.093

The pair sd2 then sd1 keeps both sides above 0.1 ns at every corner and
balances the slow corner's two sides (0.149 and 0.154 ns), so it went into
``psync_clock_forward``. The clock-tree stage now places every cell of the
forwarding chain in one row from the ltx_clk pin inward and keeps them all
untouched.

Arrivals at the pins before and after (ns, from the smp_clk edge at its
port with the source latency of the SDC, no derates; hold and setup are the
window's slacks with the derates). Before is the layout of b0db975, after
the layout of the chosen chain. Both were extracted by the router's own
extraction, which differs from the sign-off extraction by a few tens of
picoseconds at the ports.

::

    ====== =========== ===== ===== ======= ===== ===== ===== ===== ======= ===== =====
    Corner Pin         rise  fall  ltx_clk hold  setup rise  fall  ltx_clk hold  setup
    ====== =========== ===== ===== ======= ===== ===== ===== ===== ======= ===== =====
    slow   ltx_data[0] 1.900 1.873 2.128   0.033 0.264 1.900 1.873 2.012   0.154 0.154
    slow   ltx_data[1] 1.901 1.874 2.128   0.034 0.263 1.898 1.871 2.012   0.153 0.155
    slow   ltx_data[2] 1.896 1.869 2.128   0.030 0.269 1.893 1.867 2.012   0.149 0.161
    slow   ltx_data[3] 1.895 1.869 2.128   0.029 0.270 1.895 1.869 2.012   0.151 0.159
    slow   ltx_frame   1.913 1.884 2.128   0.044 0.251 1.898 1.871 2.012   0.153 0.156
    typ    ltx_data[0] 1.199 1.185 1.347   0.150 0.207 1.201 1.187 1.274   0.228 0.136
    typ    ltx_data[1] 1.200 1.186 1.347   0.151 0.206 1.200 1.187 1.274   0.227 0.137
    typ    ltx_data[2] 1.197 1.183 1.347   0.148 0.210 1.197 1.184 1.274   0.225 0.141
    typ    ltx_data[3] 1.196 1.183 1.347   0.147 0.211 1.199 1.185 1.274   0.226 0.139
    typ    ltx_frame   1.207 1.192 1.347   0.156 0.199 1.200 1.186 1.274   0.227 0.138
    fast   ltx_data[0] 0.803 0.793 0.909   0.208 0.179 0.805 0.794 0.856   0.264 0.127
    fast   ltx_data[1] 0.804 0.793 0.909   0.208 0.178 0.804 0.794 0.856   0.264 0.128
    fast   ltx_data[2] 0.802 0.791 0.909   0.207 0.180 0.802 0.792 0.856   0.262 0.130
    fast   ltx_data[3] 0.801 0.791 0.909   0.206 0.181 0.803 0.793 0.856   0.263 0.129
    fast   ltx_frame   0.808 0.797 0.909   0.212 0.173 0.804 0.794 0.856   0.264 0.128
    ====== =========== ===== ===== ======= ===== ===== ===== ===== ======= ===== =====

The project's transmit-skew check gives the same picture (slow -0.167,
typical -0.103, fast -0.072 ns worst data-to-clock skew after, against
-0.272, -0.171 and -0.122 before). It prints one arrival for all five pins
at each corner, where the timer's paths above differ by up to 18 ps
between pins; that difference was not traced.

The whole sign-off run on the rebuilt layout (runs/signoff-closure.rst)
timed the window with the sign-off extraction. Its slacks per pin (ns):

============  ==========  ==========  ==========  ==========  ==========  ==========
Pin           slow hold   slow setup  typ hold    typ setup   fast hold   fast setup
============  ==========  ==========  ==========  ==========  ==========  ==========
ltx_data[0]   0.155       0.153       0.227       0.138       0.262       0.130
ltx_data[1]   0.155       0.152       0.227       0.138       0.263       0.130
ltx_data[2]   0.151       0.158       0.225       0.141       0.262       0.131
ltx_data[3]   0.152       0.156       0.225       0.140       0.262       0.131
ltx_frame     0.154       0.154       0.226       0.139       0.263       0.130
============  ==========  ==========  ==========  ==========  ==========  ==========

Both sides keep at least 0.130 ns at every corner. The slow corner is
balanced within 2 ps, and the typical and fast corners lean towards hold,
because the data's lead shrinks with the faster cells.
