Inner histogram column and its pins
===================================

Level ``cmu_partition``, stage route, 2026-12-25.

The first detailed route of the partition stopped with 1,117 violations after four rounds, and
the router reported that they sat at pins and obstructions and would not move. Global route had no overflow, and setup was -2.4 ps with hold +5.3 ps there. All but
a few markers lay on one vertical line, the west edge of the inner column of histogram macros
(x = 43.2 um), where their 234 pins each stand on M4:

.. list-table::
   :header-rows: 1

   * - rule
     - layer
     - markers
   * - metal spacing
     - M4
     - 470
   * - short
     - M4
     - 212
   * - end-of-line keepout
     - M4, M5, M6
     - 259
   * - cut spacing and cut short
     - V4, V5
     - 60

The outer column, whose pins face the port logic at the west edge, had none. The router reached
the inner pins from M5 and M6 above them, since the M4 tracks west of them were taken by wires
that climb to M6 to cross the column, and the stacked vias of neighbouring pins then collided.

Other router seeds and settings left 967 to 1,117 markers. Two floorplans were then routed from
the same netlist:

.. list-table::
   :header-rows: 1

   * - floorplan
     - setup at global route
     - hold at global route
     - router violations
   * - inner column 7.8 um further east, pins west
     - -17.4 ps
     - -5.0 ps
     - 1,179, all at the column's new west edge
   * - inner column mirrored, pins east
     - -1.7 ps
     - +9.6 ps
     - 0

The inner column is now placed mirrored (MY), so that its pins face the middle of the block,
where the estimators and pacers leave room for the histogram logic. The outer column stays R0.

Not done here: ``scripts/check_floorplan.py`` still expects every histogram macro with its pins
on the west, and the plan says so too. Both need the change before that check can pass.
