Run r19: repeaters placed along the routed path (stopped)
=========================================================

Run r19 kept run r17's layout up to the detailed route and ran the engineering change stage of commit 7bfdaa3:
where a signal repeater's place on the straight line from its driver fell inside a macro, the repeater went to
the same share of the net's routed path, at the nearest point outside every macro and its halo, and no repeater
was chained into a macro. It answered the last slow pin of run r18, a repeater that legalizing had moved out of an
SRAM to beside its load. ``make -j3 signoff THREADS=6 "SIGNOFF_ARGS=--record -v"`` ran from a checkout of commit
7bfdaa3 with r17's stage databases to the detailed route.

Of the first round's 72 repeaters, ten had a straight-line place inside an SRAM, for example:

.. code-block:: text

   eco: net29440: straight-line place (1972.7, 297.5) inside a macro, 1130.0 um routed path, placed at (1654.4, 488.5)
   eco: net16248: straight-line place (1413.9, 1167.7) inside a macro, 1448.0 um routed path, placed at (1484.2, 855.9)

.. list-table:: The stage's own extraction after each round, r18 and r19
   :header-rows: 1

   * - round
     - r18 (commit b1c7c88)
     - r19 (commit 7bfdaa3)
   * - 1
     - setup +0.116 ns, hold -0.009 ns, 58 slew misses, 0 clock pins over 0.2 ns
     - setup +0.351 ns, hold +0.012 ns, 34 slew misses, 4 clock pins over 0.2 ns
   * - 2
     - setup -0.033 ns, hold +0.035 ns, 12 slew misses
     - setup -0.019 ns, hold +0.031 ns, 14 slew misses
   * - 3
     - setup +0.043 ns, hold +0.043 ns, 2 slew misses (one pin, both modes)
     - stopped

The third round stopped in its ``repair_design`` after two repeaters and the shedding of one delay buffer ahead of
the ``stg_lo`` clock pin:

.. code-block:: text

   Signal 11 received
    2# sta::dbNetwork::net(sta::Term const*) const
    3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    4# rsz::RepairDesign::repairDriver(...)

Its cause was not traced: r18's third round ran the same shedding and repair without fault, and the new code only
chooses where a repeater stands. With no time left in the session for a second start, the stage went back to
r18's (commit 741581c). The route-following place is the next change to try on the slow pin; whether it or the
shedding leaves the resizer's network in the state that crashed is open.
