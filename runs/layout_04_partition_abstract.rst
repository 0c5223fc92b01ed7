Partition abstract at the pin edges
===================================

Level ``genil_cmu``, stage route, 2026-12-25.

On the first routed abstract of the partition, the top's detailed route kept 89 violations. 85
were M4 spacing between a top wire and the partition, at the west edge of ``u_part0`` and
``u_part1`` (x = 6.048 um)::

    violation type: Metal Spacing
        srcs: net:net12 inst:u_part0
        bbox = (6.0480, 33.2880) - (6.1320, 33.3120) on Layer M4

The abstract writer grows the partition's own wires before it merges them.
Near the edge, the stubs that enter the pins merged into one obstruction from x = 0 to 0.061 um
over 8 um of height, which covered the pins themselves.

The abstract is now built from obstructions alone. Signal and supply wires are left out, since
the obstructions stand for them, and shapes are written as drawn. M4 stays open for a micron at
the east and west edges only on the tracks of the pins, with a free track on either side:

.. list-table::
   :header-rows: 1

   * - abstract
     - top router violations
     - worst
   * - grown wires, M4 open for 1 um along the edges
     - 89
     - M4 spacing at the partition pins
   * - drawn wires and supply rails, strips 0.024 um from the pins
     - 3,819
     - M4 spacing at the pins, and M2 and M3 at the edges, where the rails reached 9 nm past the
       outline
   * - obstructions only, strips one track from the pins
     - 1
     - M4 spacing between the two source table banks

The last marker came from the floorplan. The two banks stood back to back 0.028 um apart, and
their M4 obstructions, 167 um long, need more. They are now 0.46 um apart, and the top routes
with no violation.
