Run 37: the antenna repair inside an incremental session
========================================================

Run 37 builds commit 83bde54 from a fresh clone with an empty build folder
(``make signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6``), the
first run with the global route's full reroute after a refused antenna repair
(GRT-0045). It stopped in the global route stage on the same error.

Stage times (start in UTC, 26 December):

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Time
   * - synthesis, floorplan
     - 01:45
     - 74 s, 62 s
   * - placement
     - 01:48
     - 576 s
   * - tree
     - 01:57
     - 226 s
   * - global route
     - 02:01
     - 4,876 s, stopped on GRT-0045

The stage repeated run 36 to the line: -4.39 and -1.69 ns before repair, 9,644
hold endpoints, setup repaired to +0.209 ns and hold to +0.040 ns at 1.4% more
area, with the same legalization figures. The hold repair took 3,123 s here
against 2,460 s in run 36, with other jobs on the machine. The incremental
reroute after the repairs again ended with congestion and the antenna repair
refused to run. The wrapper then closed the session and routed the block in
full, which ended with 9 gcells of overflow (8 on Metal5, 1 on Metal3) and
5,866,927 um of wire, opened a new session, and the repair was refused again::

  [ERROR GRT-0045] Run global_route before repair_antennas.
  ANTENNA: global route again in full after: GRT-0045
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  [ERROR GRT-0045] Run global_route before repair_antennas.

Cause
-----

repair_antennas runs only where grt::have_routes (or have_detailed_routes) is
true. On the flow's gcd example for the kit, with the routing layers derated
by 93% so that the route ends with overflow, a session of its own read:

.. list-table::
   :header-rows: 1

   * - Step
     - have_routes
     - repair_antennas
   * - global_route -allow_congestion, overflow left
     - 1
     - runs (outside a session)
   * - global_route -start_incremental
     - 0
     - GRT-0045
   * - global_route -end_incremental -allow_congestion
     - 1
     - runs

Without overflow, the repair also runs inside a session, which is why every
run before 36 passed this step. Release 1.2.2's reduced ECO revision (run 30)
was rescued by the full reroute because that route ended without overflow; run
37's did not.

Change
------

After this run (commit 9d44c87) flow/global_route.tcl's wrapper closes the
session, repairs outside it with -allow_congestion, and opens a session again
for the legalization and reroute that follow. The full reroute stays only for
a router that has no routes even once the session is closed. Outside a
session the repair legalizes its diodes and reroutes their nets itself: on the
gcd example with the cumulative limits lowered by 97% it put in 1,187 diodes
and 6 jumpers in three iterations and left no violation, and without
-allow_congestion it stopped on GRT-0232 after the first 579 diodes. Run 38
builds the fix from an empty build folder.
