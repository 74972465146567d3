========================================
r07 Long-wire Limit in the Route Repair
========================================

Commit fcb5da5 added ``-max_wire_length 50`` to the route stage's
``repair_design`` and 10 ps of setup margin to its ``repair_timing``, to
clear the two long data nets and the 1.7 ps setup miss of r06. It ran on the
clock-tree database of r06, which has the same content, on 8 threads.

.. code-block:: text

   [INFO RSZ-0034] Found 535 slew violations.
   [INFO RSZ-0037] Found 1629 long wires.
   [INFO RSZ-0038] Inserted 2557 buffers in 1951 nets.

.. list-table::
   :header-rows: 1

   * - After global route and repair
     - r06
     - r07
   * - Setup WNS / TNS at SS (ps)
     - +1.1 / 0.0
     - -9.2 / -264.9
   * - Hold WNS at SS / FF (ps)
     - +25.6 / +5.5
     - +22.8 / +7.7
   * - Overflow total / maximum
     - 0 / 0
     - 0 / 0

The limit applies to every net, so repair found 1,629 wires over it besides
the transitions that its 30% margin catches, and buffered 1,951 nets, most
of which met their transition. Setup lost about 10 ps at global route. The run
was stopped during detailed routing and the change was taken back (commit
5564616), so the flow is again that of r06. A repair of the two nets needs a
limit that follows the extracted transition of each net, on the routed
database. The transitions of r07 were not measured, and nothing after
global route was checked.
