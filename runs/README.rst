====
Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner for hold, in ps.
Placement figures use ideal clocks; routed figures are the flow's own, on
its extracted parasitics. The record of each run is in the file
named in the first column. The RTL freeze is recorded in
``rtl_freeze.rst``.

``r14_dsfec_power.rst`` is release 1.5's power report, an exact copy of
``views/dsfec_power.rst`` at 7ce5233 as ``scripts/power_breakdown.py``
wrote it, kept as the reference that later power reports are compared
with.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``r01_synthesis.rst``
     - a317f22
     - synthesis, 32 lanes
     - +2 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 5,559 + 545 macros
   * - ``r02_placement.rst``
     - a317f22
     - detailed placement
     - +131.0
     - 0
     - +3.2
     - not routed
     - not routed
     - 6,705 with macros
   * - ``r03_clock_tree_and_route.rst``
     - 57f27f9
     - routed, GDS
     - +84.6
     - 0
     - +8.2 (shift)
     - 11 edges (adjusted)
     - 0
     - 6,773
   * - ``r04_m7_tracks.rst``
     - 503f7f4
     - routed, GDS
     - +71.6
     - 0
     - +12.9
     - 17 edges (adjusted)
     - 0
     - 6,780
   * - ``r05_first_signoff.rst``
     - 9d39c06
     - whole sign-off, FAIL (crossings, drc, record)
     - +85.9
     - 0
     - +12.7
     - n/a
     - 6,141 (grid vias)
     - 6,174 (sign-off's cell area)
   * - ``r06_grid_vias.rst``
     - 726d58a
     - routed, sign-off drc, grid, ir, routing
     - +72.4 (flow)
     - 0
     - +6.2 (shift, flow)
     - 7 edges (adjusted)
     - 0
     - 6,771
   * - ``r07_signoff_pass.rst``
     - 57dbd8e
     - whole sign-off, PASS
     - +76.1
     - 0
     - +11.6
     - 6 edges (adjusted)
     - 0
     - 6,194 (sign-off's cell area)
   * - ``r08_closure_release.rst``
     - 3efdfe6
     - whole sign-off from a clean checkout, PASS; release run
     - +86.3
     - 0
     - +2.4 (shift), +12.5 (func)
     - 5 edges (adjusted)
     - 0
     - 6,149 (sign-off's cell area)
   * - ``r09_mesh_grid_release.rst``
     - 323e50b
     - M8/M9 mesh grid, hold repair after routing; whole sign-off from a
       clean checkout; release run
     - +91.1
     - 0
     - +12.5 (both modes)
     - 0 edges (first global route)
     - 0
     - 6,154 (sign-off's cell area)
   * - ``r10_eco_release.rst``
     - 0032352
     - release 1.2: ECO of 25 gates on the routed release 1.1 block, 67
       nets rerouted; whole sign-off of both releases from a clean
       checkout, 1.1 PASS and 1.2 OPEN (``equiv``); release run of 1.2 FAIL
       on ``equiv``
     - +91.1
     - 0
     - +12.5 (both modes)
     - not routed again globally; 0 router violations
     - 0
     - 6,156 (sign-off's cell area)
   * - ``r11_eco_netlist.rst``
     - 92dd05f
     - release 1.2: the change written once and applied to the synthesised
       netlist too, which the sign-off's ``equiv`` now holds the ECO to;
       whole sign-off of both releases from a clean checkout, both PASS;
       release run of 1.2 PASS
     - +91.1
     - 0
     - +12.5 (both modes)
     - not routed again globally; 0 router violations
     - 0
     - 6,156 (sign-off's cell area)
   * - ``r12_spares_base.rst``
     - 4241579
     - release 1.3: layout from RTL with release 1.2's function, 54 spare
       clusters (702 cells), ring pins over the ring's flops and a buffer
       fixed at every port pin; whole sign-off from a clean checkout PASS;
       release run PASS
     - +128.0
     - 0
     - +11.8 (func), +13.3 (shift)
     - 0 edges (first global route)
     - 0
     - 6,250 (sign-off's cell area)
   * - ``r13_metal_eco.rst``
     - 78c5453
     - release 1.4: metal-only ECO on release 1.3's routed block, seven
       spares taken, 17 nets routed on M2 to M5 with every other net held,
       eight masks changed; whole sign-off of both releases from a clean
       checkout, both PASS; release run of 1.4 PASS
     - +128.0
     - 0
     - +11.8 (func)
     - not routed again globally; 0 router violations
     - 0
     - 6,250 (sign-off's cell area)
   * - ``r14_power_base.rst``
     - 7ce5233
     - release 1.5: layout from RTL with release 1.4's function, clock
       gates on the macros and on four register groups, release 1.3's
       abstract, setup repaired with the reserve load; power 48.2 to
       31.6 mW, logic 12.7 to 10.7 mW; whole sign-off from a clean checkout
       SIGNOFF PASS (29 checks); release run PASS (30)
     - +143.7
     - 0
     - +11.7 (func), +11.2 (shift)
     - 0 edges (first global route)
     - 0
     - 5,996 (sign-off's cell area)
   * - ``r15_grade.rst``
     - a578e1e to 87a39d8
     - release 1.6, step one: the 1010.88 MHz grade's function (start level
       18, status 4 cycles later), the bench of both grades, the cycle count,
       the 855.36 MHz grade proved equal to release 1.5's RTL; trial of the
       grade at 0.98923 ns through placement and the clock tree
     - +83.7 placed, +53.5 after the clock tree
     - 0
     - +3.5 placed, +14.9 after the clock tree (FF)
     - not routed
     - not run
     - 6,782 after the clock tree (the stage's design area)
   * - ``r16_grade_release.rst``
     - 3b61808
     - release 1.6: the 1010.88 MHz grade laid out at 0.98923 ns inside
       release 1.3's abstract, every floor met on the first layout (reserve
       +75.2 ps, hold +11.6 ps), 32.046 mW; the status timing bench; whole
       sign-off from a clean checkout
       SIGNOFF PASS (29 checks); release run PASS (30)
     - +125.3
     - 0
     - +11.6 (func and shift)
     - 1 edge (first global route)
     - 0
     - 6,195 (sign-off's cell area)
   * - ``r17_reset_mend.rst``
     - 144d557
     - release 1.7: the FIFO's and ring toggles' reset handling mended,
       laid out anew with a strong driver on the macros' gate net;
       development build only, no clean-checkout run
       SIGNOFF PASS (29 checks)
     - +127.0
     - 0
     - +11.0
     - 0 edges
     - 0
     - 6,141 (sign-off's cell area)
   * - ``r18_fifo_holds.rst``
     - c89c3d7
     - release 1.8: the FIFO's holds numbered so that every core reset has
       its own, laid out anew; SIGNOFF PASS from a clean checkout (28
       checks) and in ``make release`` (30 checks)
     - +121.5
     - 0
     - +11.1
     - 0 edges
     - 0
     - 6,097 (sign-off's cell area)
