ECO of the register crossing (release 1.2)
==========================================

The core side of the register crossing kept its orphan flag after an access that a ring reset
cut, so the next access got no acknowledge and the core took the same held request again (review
row E1). The fix is two lines of RTL, carried as ``eco/cmu_reg_crossing.patch``: the flag is
cleared when a response arrives or no access runs, and set only while an access runs and the core
sees the ring in reset. The frozen RTL, testbench and scripts are unchanged, so the flow still
builds release 1.1, and ``make eco`` applies the change to release 1.1's final database of the
top. The figures below come from the release run of 1.2 (``make signoff`` from a clean checkout
of commit e822458, 2026-12-27), where the flow rebuilt release 1.1 and the ECO stage took under a
minute.

Derivation
----------

The patched RTL's top is synthesized as in the flow. ``flow/top/eco_change.py`` then compares
every register and macro data pin of that netlist with the released top's routed netlist, each
as a function of the register outputs and ports that feed it, with ``scan_en`` and
``test_mode`` at 0. Random signatures of 256 patterns found one input that differs,
``u_crossing.core_orphan$_DFF_P_/D``. Its new cone is matched node by node against the routed
nets, by truth table over its five leaves (the core reset stage, busy, the flag itself, the
ring-up synchronizer and the fabric's response valid). A node that exists in the routed netlist
takes the net whose driver lies nearest the register. What is left needs a cell, and a cell of
the old cone that the change frees takes a needed cell of its own kind in place, keeping its
input nets where a swap of like pins allows. The list that the stage applies, as written:

.. code-block:: text

   # endpoint u_crossing.core_orphan$_DFF_P_/D
   # truth table over the leaves, first leaf lowest: before 15051100, after 11010000
   reuse _19371_ OA222x2_ASAP7_75t_L A1=eco_or4x1_3_y A2=_11620_ B1=_11619_ B2=_11621_ C1=_11620_ C2=_11621_ Y=_11622_
   reuse _19370_ AND3x1_ASAP7_75t_L A=_02950_ B=_05406_ C=net8600 Y=_11621_
   reuse _19368_ INVx1_ASAP7_75t_L A=eco_or4x1_3_y Y=_11619_
   add eco_or4x1_3 OR4x1_ASAP7_75t_L A=net8031 B=net8276 C=_02113_ D=_02958_ Y=eco_or4x1_3_y
   remove _19367_ OA211x2_ASAP7_75t_L

The OR4 takes the inverted core reset, the response, the inverted ring-up and the inverted busy.
The OA211 that computed the old set term drives nothing afterwards and is removed rather than
tied off, so no dead gate keeps loading live nets. Its removal is the one exception of the
[frozen] table of ``signoff/genil_cmu_eco.toml``.

Placement and routing
---------------------

``flow/top/eco_apply.tcl`` reads release 1.1's final database, applies the list, and places the
OR4 on the nearest run of filler sites in a row beside the cells that it drives. It landed at
(194.184, 304.290) um, 0.54 um from its loads, in place of four fillers, and no other cell moved.
The nets that gained or lost a pin lost their wires, and incremental global and detailed routing
connected them again. Fill then closed the removed OA211's sites, and the stage wrote the
database, DEF, netlists, SDC and parasitics as the flow's final stage does.

.. code-block:: text

   eco_cells_added 1 eco_or4x1_3
   eco_cells_reused 3 _19371_,_19370_,_19368_
   eco_cells_removed 1 _19367_
   eco_fillers_removed 4 FILLER_1127_3596,FILLER_1127_3598,FILLER_1127_3600,FILLER_1127_3602
   eco_nets_rerouted 10 _11619_,eco_or4x1_3_y,_02113_,_02950_,net8031,net8276,_02958_,_11354_,net8600,net2979
   router_violations 0
   wiring_faults 0

The sign-off command's [frozen] check counts 11 changed nets, these ten and the removed
``_11618_``. A comparison of the NETS sections of release 1.1's and the ECO's final DEF (23,459
nets each) gave the same eleven, so the router moved no wire of any other net, and their
SPECIALNETS sections, the supply grid, are identical.

Sign-off of the ECO
-------------------

``signoff/genil_cmu_eco.toml`` holds the top's locked limits unchanged, names the patched RTL and
testbench (``designs/genil_cmu_eco.json``), compares equivalence with the patched RTL's
synthesized netlist, and holds the ECO to a [frozen] table against release 1.1's final DEF. Its
whole run in the release run of 1.2 printed:

.. code-block:: text

   SIGNOFF OPEN genil_cmu (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 253 s
           note: placement: frozen.except allows 1 changes
   figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=11

Ports, pin shapes, pin order, outline, clock tree and placement are kept, with the OA211 as the
one listed exception. Every goal of the configuration passes: 1 cell added (at most 1), 1 removed
(at most 1), 0 moved (at most 0), 11 nets changed (at most 11), setup +42.2 ps and hold +6.7 ps
(at least release 1.1's +42.1 and +6.7 ps). The DRC row is the sign-off command's fault that
release 1.1 lists too, with the same 3,870 M4.W.3 markers. Equivalence of the routed netlist with
the synthesized patched RTL proved 3,031 registers and 676 outputs, and the project's own check
proved the ECO's routed netlist equal to the patched RTL. Every testbench run passes on the RTL,
and in gate-level simulation on the patched RTL's synthesized netlist and on the ECO's netlist,
from three random starts and from all ones (``gatesim`` 24 of 24), ``ring_resets,access_once``
included.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure of the top
     - release 1.1 (a57813e)
     - release 1.2 (e822458)
   * - setup at SS, hold at FF, sign-off command
     - +42.2 ps, +6.7 ps
     - +42.2 ps, +6.7 ps
   * - flat timing, setup and hold
     - +6.2 ps, +8.0 ps
     - +6.2 ps, +8.0 ps
   * - flat timing, partition crossings
     - +26.9 ps, +12.4 ps
     - +27.2 ps, +12.0 ps
   * - power, BIST with all engines running
     - 506.0 mW
     - 506.0 mW
   * - static drop, sign-off command, VDD and VSS
     - 0.94%, 0.92%
     - 0.94%, 0.92%
   * - static drop at the landings, VDD and VSS
     - 1.469%, 1.379%
     - 1.469%, 1.379%
   * - synthesized cells, placed cells
     - 10,883, 19,752
     - 10,867 (the patched RTL), 19,752
   * - wire length
     - 247,294 um
     - 247,307 um
   * - coverage, mutants
     - 98.3% / 97.1%, 29 of 30 and 18 of 20
     - 98.3% / 97.1%, 29 of 30 and 18 of 20, the same three survivors

A one-off comparison of every endpoint's worst slack, in the flow's timer at SS for setup and FF
for hold on each database's own parasitics, separates the paths that the ECO touches from the
rest. The 137 endpoints in the fan-out of the ten rerouted nets moved by up to -6.7 ps in setup
(``u_crossing.core_rdata``, through the response valid, 340.7 ps left) and -1.9 ps in hold (the
flag itself, 25.1 ps left), and their worst slacks are 124.0 ps and 18.7 ps. Outside that
fan-out, 270 setup endpoints read up to 0.9 ps less (the least slack among them is 76.7 ps) and
130 up to 1.1 ps more, and 59 hold endpoints up to 0.2 ps less (12.1 ps the least) and 91 up to
0.3 ps more. The worst setup and hold of the top, +15.8 ps and +8.0 ps in that timer, did not
move. The cause of the small shifts outside the fan-out, most likely the new wires' coupling to
neighbouring wires, was not traced further, so the goal holds for the worst paths but not for
every path of the top taken alone. The comparison's script was a probe and is not part of the
project.

Own checks on the ECO's top
---------------------------

``make signoff`` ran every own check on the ECO's top and the patched RTL. All pass except the
drop share, which misses as in release 1.1 (signoff/pending): ``make eco-test-frozen`` (the new
test fails on the frozen RTL with 20 errors), the four-state reset check on the patched RTL and
netlists, equivalence of both levels' routed netlists, the floorplan check, flat timing in all 15
sessions, clock-pin slew in all 27 runs (52.6 ps and 51.8 ps at SS), the scan shift through all
72 chains, the nested DRC (all 3,870 markers on memory supply pins in the partitions) and the
Vt count (23.6% and 9.2%). Run record *Release run of 1.2* gives the lines.

Not done
--------

- A spare-cell or metal-only variant was not possible, since release 1.1 holds no spare cells.
- The testbench tells two executions from one by the answer time at the pins, because the bench
  may not reach inside the design (test notes, *Register accesses across resets*).
