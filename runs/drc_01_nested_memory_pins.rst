Partition DRC and the top's M4.W.3 markers
==========================================

Level ``cmu_partition``, sign-off DRC alone (``--only drc``) on the layout of commit 56891a3, with
its second M5 set, 2026-12-26. The top's figures are from its second whole run on the same layout.

The top's second whole run found 3,552 markers of M4.W.3 (an M4 shape narrower than 481 nm whose
vertical width is an even multiple of 24 nm) in its DRC sample, all inside the partitions. The
partition had no DRC run of its own on that grid. Its run passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 284 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 48 of the die's 240 windows; --seed draws others

Every top marker is a pair of vertical edges 0.312 um apart and 0.096 um long. In partition
coordinates they repeat every 1.8 um across the memories, in groups matching the macro grid's M5
straps (0.312 um). A window of the top's sample holds, at such a marker, only three M4 shapes, each
0.312 x 0.096 um: the M4 pads of the macro grid's VIA45 on the memory's M4 supply rail. The rail
itself is missing. The top's note reads:

.. code-block:: text

   note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram_256x128

So the top's DRC fills only its own memories with their LEF pins, and leaves the memories inside
the partition's GDS empty. There the pad stands alone and breaks M4.W.3, while in the partition's
own DRC it merges into the 8.3 um rail. The second M5 set changed nothing here; the macro grid's
wide M5 straps and their vias came with it.

The pad is 0.096 um high because it covers the rail, and M5 may not be wider than 0.48 um
(M5.W.2), so no strap of the grid can give a pad that the rule accepts on its own. The item stays
in signoff/pending as a fault of the sign-off command. ``make drc-nested`` (scripts/drc_nested.py)
holds every M4.W.3 marker of the top's last run to a supply pin of a memory inside a partition,
and fails on one anywhere else:

.. code-block:: text

   nested drc: 3552 markers of M4.W.3, 3696 memory supply pins inside the partitions
   PASS nested drc: all 3552 markers lie on supply pins of memories inside the partitions

Not run: the partition's whole run on this grid. The next whole runs, on the layout of the
closure, repeat both DRCs.
