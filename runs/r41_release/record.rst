=================================================
r41 Release 1.3: make signoff-940, Release Bars
=================================================

1. Run
======

``make -j2 signoff-940 NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran in a
fresh clone of commit a3fc03d whose ``build/`` was an empty folder, from
07:03 to 09:05 (121 minutes, status 0). It built the base from RTL to GDS
with the hash rows of release 1.3, the changed base from the base's final
database, the next stepping's revision from the changed base, and the
hand-off views of the two revisions, each timing view in a session of its
own corner. It ran ``signoff run --release`` on ``signoff/sooke_ft.toml``,
``signoff/sooke_ft_fix.toml`` and ``signoff/sooke_ft_eco.toml``, every own
check on the three final databases, the hash check, and the reset check on
the patched RTL and on the changed base's netlist. No other run shared the
machine. The speed grade was not built.

The table below gives the stages' times, from the build folder's file
times and the routing lock's log (``route.lock.log``).

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
   * - Base, RTL to GDS (routing 07:14 to 07:52)
     - 07:03
     - 07:53
   * - Sign-off and own checks of the base, beside the revisions' build
     - 07:53
     - 08:14
   * - Changed base (change and routing 07:54 to 08:14, finish)
     - 07:54
     - 08:16
   * - Next stepping's revision (repair and routing 08:17 to 08:39, swaps,
       finish) and hand-off views
     - 08:17
     - 08:43
   * - Sign-off of both revisions, own checks, hash and reset checks, side
       by side
     - 08:43
     - 09:05

The changed base is shown below; ``layout_eco.png`` shows the next
stepping's revision.

.. image:: layout.png

2. Verdicts
===========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, release bars applied
     - Checks
   * - ``sooke_ft`` (base)
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``sooke_ft_fix`` (changed base)
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``sooke_ft_eco`` (next stepping)
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff_base.txt``, ``signoff_fix.txt`` and ``signoff_eco.txt`` hold each
run's check lines. In the ``record`` check every one of the 58 recorded
figures equals its value from the development run r40 (``figures.txt``,
written by ``scripts/release_figures.py``), and every other item of
``figures.txt`` (slack and transition per mode and corner, clock-pin
transition, power, goals, frozen items) is the same as in r40.
``own_checks.txt`` holds the own checks' result lines, which equal r40's
line for line, and the clock tree report of the changed base equals
r40's byte for byte.

3. Release 1.3 against release 1.2
==================================

The figures are those of the table in the record of run r40. The changed
base's setup at SS rose from +3.9 to +5.0 ps and the next stepping's from
+2.3 to +4.0 ps. Hold at FF beyond the uncertainty fell from +6.4 to
+4.5 ps in the changed base and rose from +0.6 to +1.7 ps in the next
stepping. The changed base's worst data transition rose from 105.1 to
118.7 ps against its 120 ps limit, and the next stepping's is 89.9 ps
against 90 ps. Power rose by 0.08 to 0.09 mW in each revision, which keeps
both revisions within 0.1 mW of release 1.1, the goal of their sign-off
configurations.

4. Not checked
==============

The speed grade was not built or signed off. Its database of run r38 holds
the hash rows of release 1.2. The base's hand-off views are not written,
since the base does not tape out.
