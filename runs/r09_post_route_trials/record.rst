==========================================
r09 Post-route Repair on a Routed Database
==========================================

The two misses of r06 had to be repaired on extracted parasitics, after
detailed routing, with only the repaired nets routed again. The stage
(``flow/post_route.tcl``) was tried three times on the routed database of
r06 (flow of commit 62be0a3, RTL of commit 403716f). Each trial added the
same repair: 303 buffers, 14 resized cells, and 590 nets whose pins changed,
of which 287 had wires to remove. Unchanged cells stayed locked during
legalization, which moved 317 cells by at most 18.3 um.

1. Trials
=========

The table below gives the detailed router's first pass in each trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - Wires kept
     - Guides kept
     - Markers at 30% / 60% / end of the first pass
   * - 1, extraction in the repair session
     - unchanged nets
     - every net
     - 744,303 / 1,187,306 / not reached (stopped at 70%, 24 GB)
   * - 2, extraction in the repair session
     - unchanged nets
     - changed nets only
     - 744,360 / 1,187,528 / 1,918,417, then connectivity errors on
       unchanged nets
   * - 3, extraction in a session of its own
     - unchanged nets
     - every net
     - 907 / 1,415 / 2,442, then 1,739 at half of the second pass

In trial 2 the track assignment saw only the changed nets (3,596 vertical
and 2,711 horizontal wires against 224,560 and 166,073 in trial 1), yet the
markers in the first pass were the same to within 0.02%. They therefore did
not come from the nets that were routed again, but from the wires that were
kept. Both trials had run ``extract_parasitics`` on the routed database in
the session that then routed it. The finish stage already writes its
database before extraction, because the extractor drops the router's
patches from the database in memory. The router then met every unchanged
net without its patches. Without guides (trial 2) it also dropped the
unchanged nets' wires and reported them open:

.. code-block:: text

   Completing 30% with 744360 violations.
   Completing 60% with 1187528 violations.
   Completing 100% with 1918417 violations.
   Error: checkConnectivity break, net net20351

An earlier attempt on the database of r04, whose script was not kept, reached
1.68 million markers in its first pass, and its log shows the same order:
extraction, repair, then the router in one session.

2. Fix
======

Extraction now runs in a session of its own (``flow/extract.tcl``), which
writes the SPEF and never the database, and the repair session reads that
SPEF. Trial 3 then stayed near 2,000 markers, which is normal for the first
passes of this design. It was stopped in the second pass to free memory for
the flow run r11, so its end and its timing were not reached here. The
stage's own result is that of r11.

The router still assigns tracks for every net that has a guide (224,560 and
166,073 wires in trial 3), so the stage costs about as much time and memory
as the detailed route of the route stage, not that of the changed nets
alone. The router's log for each trial is in ``trial1_router.txt`` to
``trial3_router.txt``.
