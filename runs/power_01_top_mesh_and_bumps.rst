Top supply mesh and bumps
=========================

Level ``genil_cmu``, flow to final and sign-off power and drop runs (``--only power,ir``) on
experiment layouts of the closure, 2026-12-26. Each partition was stated at a fixed power
(``macro_mw.cmu_partition``), since no partition run judged these GDS files.

The second whole run of the top read 7.6% on VDD and 5.0% on VSS once each partition drew its
105.5 mW, against a share of 2.0% (now 1.5%). Its grid had 1.6 um straps on M8 and M9, 50 um apart
a rail, with each rail's bumps on a 50 um grid of their own, 104 in all (review rows P1 to P3).

We replaced it in three steps, each judged by a power and drop run:

.. list-table::
   :header-rows: 1

   * - grid
     - workload, power
     - VDD
     - VSS
   * - second whole run: M8/M9 1.6 um at 50 um a rail, M7 at 10.8 um, 104 bumps
     - traffic, 452 mW
     - 7.6%
     - 5.0%
   * - M8/M9 mesh of 2 um straps 6 um apart a rail, 28 bumps a rail on one centred chessboard, M7 at 10.8 um
     - traffic, 452 mW
     - 1.73%
     - 1.63%
   * - the same with M7 every 5.4 um a rail
     - BIST, 510 mW
     - 1.55%
     - 1.46%
   * - the same with the partition's supply pins cut into pieces centred on the landings
     - BIST, 510 mW
     - 0.61%
     - 0.66%

With the mesh, the M8 and M9 losses fell to a third of the total. Most of what stayed was on
the partitions' own M6 pins: the drop analysis draws a hardened block's current at the centre of
each pin shape, so each 115 um strap took its whole current (about 9.6 mA) at its middle. The
segments from the nearest landings carried it:

.. code-block:: text

   M6 268.164,281.72 - 273.024,281.72   1.54 mA
   M6 273.024,281.72 - 273.564,281.72   8.05 mA
   worst node u_part3 (273.149, 306.473)   10.88 mV

The top's M7 now stands at fixed places in the partition's coordinates (``flow/bands.tcl``), and
the partition's abstract gives each M6 supply strap as pieces of one landing pitch centred on the
landings, so each piece takes its share where the top's M7 meets it. The floorplan stops if the
mirrored copies would see other landings, and ``flow/landings.py`` checks the routed grid: 428
VDD and 448 VSS landings on each of the four copies.

The mesh is derived in the plan, section *Power*. Its hand estimate of 5.5 mV (0.79%) for the
spreading from the bumps stands above the measured 0.61 to 0.66%, which includes it.

Flow of the last experiment: top +15.0 ps setup at SS, +10.3 ps hold at FF, no router violation,
M7 power straps take a fifth of the M7 tracks. Not checked here: DRC of the new mesh, which the
closure's whole run covers.
