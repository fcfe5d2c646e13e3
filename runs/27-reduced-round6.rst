Run 27: the reduced revision with ECO round 6
=============================================

Run 27 builds the reduced revision at commit c5e70c5, which adds ECO round 6,
from run 26's work folders: a fresh clone whose build folder holds copies of
run 26's base and reduced work folders. The stage hashes of the reduced
floorplan, tree, global route and route matched ("inputs unchanged"), and
``make finish VARIANT=reduced FLOW_CORES=12`` ran the ECO stage (rounds 1 to
6) and the finish stage again. The sign-off command
(``make signoff-run VARIANT=reduced SIGNOFF_CORES=10``) and the own checks
(``make -k own-checks VARIANT=reduced``) then ran side by side. This is not a
clean-checkout build: the base is run 26's, made at commit 4008b6b, whose
eco.tcl has no round 6. Round 6 would find no violation on that base, whose
final check_antennas found none, but the base has not been built at c5e70c5.

Rounds 1 to 5 gave the same counts as run 26's reduced revision. Round 6:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   ECO: round 6 added 1 diodes
   ECO: round 6 routes 1 nets again
   [INFO ANT-0002] Found 0 net violations.
   ANTENNA: 0 nets within 10% of a limit after the last route

Sign-off:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 58 s
   PASS  lvs          12 of 12 items passed, 697 s
   PASS  drc          3 of 3 items passed, 1667 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN gcr-reduced (not signed off): 29 passed; open: goals

Setup +0.173 ns and hold +0.020 ns. Every check of the sign-off
command passes, and only the throughput goal stays open under its pending row.

The own checks: scan shift and the X check pass, the floorplan check passes
23 of 23, and the pin match finds 376 kept pins in place and 24 south pins
243.14 um higher with 0 mismatches. The strict antenna deck gives 12 markers,
down from 22, all on one gate at (1942.52, 1753.62) um: the deck's report
gives it a Metal1 ratio of 0.91 and a Metal2 ratio of 222.13, so a cumulative
223.04 against 200. check_antennas with the 10% margin found no net within
180 after round 6, so on this net the flow and the deck disagree by more than
the gate's own Metal1; the cause was not found in this session. The strict
deck's report carries each marker's ratios, which scripts/antenna_report.py
does not print yet.
