================================================
r10 SRAM Clock Chains Ending at the Macro Pins
================================================

In r06 the counter banks' clock pins reached 93 to 119 ps of transition at
SS, because the last buffer of each SRAM clock chain stood up to 40 um short
of the pins and drove that wire with the macro's 50 fF of clock pins. This
run (flow of commit b69c097, RTL of commit 08d7dae, 8 threads) moved every
buffer of a chain one segment towards the macro, so that the last one sat
at the pins and the first one a segment away from its branch buffer.

The clock tree itself closed as before, but global route showed the cost.
The branch buffers that feed the chains now drove the first 40 um of wire on
top of their own subtrees, and their delay rose from about 40 ps to 116 ps.
Their registers launched late, and the route stage read -109.1 ps of setup
at SS and -42.1 ps of hold at FF before repair. Its setup repair then
stopped on an incremental global-route fault:

.. code-block:: text

   worst slack max -109.1
   worst slack min -42.1
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (295, 226) usage=65535 limit=3300

The launch clock of the worst path, at global route, is in
``launch_clock_SS.txt`` (``clkbuf_4_15_0_arbiter`` takes 116.1 ps).

.. list-table::
   :header-rows: 1

   * - Global route, before repair
     - r11 (first buffer at the branch, 20 um segments)
     - r10 (last buffer at the pins, 40 um segments)
   * - Setup WNS at SS (ps)
     - -60.8
     - -109.1
   * - Hold WNS at FF (ps)
     - -5.5
     - -42.1

The change was taken back. Each chain again starts beside its branch
buffer, and the segments are 20 um (``sram_clock_segment``), so that the
last buffer drives at most 20 um to the pins. That is run r11. Nothing after
the failed repair was run here, and the SRAM pin transitions of r10 were not
measured.
