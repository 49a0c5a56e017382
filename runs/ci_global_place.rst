CI placement
============

The CI flow (make flow-ci) was run on commit a532ff9 in a clean clone. It
synthesizes, builds the floorplan and the power grid, swaps the scan flops,
places globally without the timing-driven and routability passes, stitches
the nine chains by location, and then checks the constraints, the macros and
the supplies in both modes. The whole flow part of CI took 10 minutes, and
the early signoff run and the floorplan check about 4 more.

The first attempt, on commit 22b2c3b, failed in the supply check:

::

   [WARNING PSM-0039] Unconnected instance _120186_/VDD at location (31.081um, 61.014um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   [ERROR PSM-0069] Check connectivity failed on VSS.
   FAIL in func mode

The cells are not legalized at that point, so they do not sit on the M1
followpins and check_power_grid finds them unconnected. The check now runs
with -floorplanning, which checks the grid itself, while a separate loop
still requires every supply pin of every instance to be on VDD or VSS.

::

   chain 0 on core_clk: 1898 flops
   ...
   chain 8 on reg_clk: 83 flops
   PASS in func mode: every name in the constraints matches, no endpoint is unconstrained, the 14 macros are legal, every supply pin is connected
   PASS in shift mode: every name in the constraints matches

The early signoff run on the database of the first attempt (22b2c3b), whose
constraints and placement stage are those of a532ff9:

::

   PASS  placement    2 of 2 items passed, 30 s
   PASS  exceptions   3 of 3 items passed, 188 s
   PASS  constrained  19 of 19 items passed, 188 s
   PASS  sdc          21 of 21 items passed, 189 s
   SIGNOFF PARTIAL ultx (not signed off): 4 passed

and the floorplan check on that database:

::

   PASS utilization              52.03% at the floorplan (cells 13405 um2, macros 18258 um2), target 52%
   PASS aspect                   core 302.13 x 201.42 um, width over height 1.500
   PASS M6 strap share           11.9% of 3147 tracks over the core, limit 20%
   PASS M7 strap share           27.5% of 4721 tracks over the core, limit 30%

Not judged here: timing (the CI placement has no timing-driven pass and the
clocks are ideal), congestion, and legality of the standard cells.
