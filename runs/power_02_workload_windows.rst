Power of both workloads over their windows
==========================================

Both levels, sign-off power runs (``--only power``) of commit a75c512 on the closure run's
layouts (commit 4520da9), 2026-12-26. Each run took a copy of the level's configuration with
only the ``[power]`` mode, run and window changed.

The closure run measured BIST over the whole BIST run, from the start's Update-DR to done, and
the traffic figure came from the whole ``test=workload`` run, most of which is start-up, table
initialization and readout (review row B2). The testbench now prints the bounds of the cycles in
which all 43 BIST engines run (``bist_all_start_ns`` 10664, ``bist_all_end_ns`` 11505) and of a
10,000-cycle phase in which every port is valid (``traffic_start_ns`` 4087, ``traffic_end_ns``
11186).

.. list-table::
   :header-rows: 1

   * - workload and window
     - mode
     - partition
     - of it in memories
     - top's own cells
     - top with four partitions
   * - BIST, all engines running (841 ns)
     - ``mbist``
     - 119.0 mW
     - 90.8 mW
     - 31.5 mW
     - 507.5 mW
   * - traffic, all-port phase (7,099 ns)
     - ``func``
     - 113.9 mW
     - 90.7 mW
     - 32.8 mW
     - 488.2 mW
   * - BIST, whole run (closure run, for comparison)
     - ``mbist``
     - 118.1 mW
     - 90.5 mW
     - 31.4 mW
     - 503.9 mW

The memories draw the same in both, since the command counts each at its Liberty power plus the
specification's figure. The partition's logic draws 28.2 mW under BIST against 23.2 mW under
traffic. Its clock tree draws 9.7 mW against 8.1 mW, because the BIST engines and every memory
interface run in each cycle, while under traffic the clock gates of idle pipelines stay closed.
Only the top's own cells draw more under traffic, by 1.2 mW. BIST over its all-engines window is
the heavier workload of both levels and of each rail, and both configurations take it.

Not measured: the top with its partitions in one run, since a run with ``--only`` counts the
partitions only at what their Liberty views state. The column with four partitions adds the
partition's figure four times to the top's own cells.
