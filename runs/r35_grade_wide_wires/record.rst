=================================================
r35 Speed Grade: Wide Root Wires, Stopped in Route
=================================================

1. Aim
======

Run r34 left two clock pins over the 90 ps limit, on the root's net, a
2.3 ps hold miss at FF behind input ports, and 29.72 mW of standard-cell
power. This run, at commit aa8296f, took three changes from the
placement stage on:

* the root's and the centre buffers' nets with a non-default rule of twice
  each layer's width and spacing (``create_ndr``, ``assign_ndr`` in the
  tree script), to halve their wire resistance;
* every repair to an 84 ps transition target (``slew_margin`` 7 against
  90 ps), the changed base's own target, in place of 76.5 ps;
* the post-route repair reading the constraints again once the extracted
  parasitics are in, so that the port budgets' mean clock arrival is the
  one that sign-off measures.

2. Results
==========

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - 48,884 cells against 49,516 with the 76.5 ps target; setup +10.6 ps,
       utilization 54.0%
   * - Clock tree, after repair
     - setup +8.1 ps at SS, hold +17.8 / +4.0 ps at SS / FF, 570 clock
       buffers, 1,464 hold buffers (1.5% of the cell area), cell area
       7,411.4 um2 against r34's 7,480.8 um2
   * - Global route
     - 0 overflow, 550,150 um
   * - Detailed route
     - stopped by hand after 55 minutes (r34: 24.4) at the 23rd
       iteration, with 15 violations left, all of the router's ``Rect
       Only`` rule on M4, M5 and M6 (3, 9 and 3)

The wide wires meet the default-width vias and wires at their pins in
shapes that are not rectangles, which the kit's layers forbid, and the
router did not clear them in 20 iterations. The run was stopped, and its
post-route repair, sign-off and figures were not reached.

3. Finding
==========

Wide wires are not used. The next run places the root three quarters of
the way from the clock pin to the middle of the regions instead of
halfway, which shortens the root's net to the west centre buffers from
about 80 um to about 60 um and lengthens the port's net, which has a single
load. It keeps the other two changes of this run.
