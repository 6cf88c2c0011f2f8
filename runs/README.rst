Runs
====

Each row is one run of the flow on the RTL of the commit named. Placement
timing is at SS with ideal clocks, placement parasitics and the functional
constraints (5% derates, 28 ps setup and 8 ps hold uncertainty). Hold is
before any hold repair, which belongs to the clock tree stage. From the clock
tree on, timing is the flow's own report with both corners loaded: setup at
SS, hold as the worse of SS and FF, with propagated clocks and, once routed,
extracted parasitics. The rows that name sign-off give its figures instead.
Cells count every standard cell and macro in the database, taps included
and filler left out. DRC is the router's marker count. Overflow and DRC do
not apply before routing. Runs use 8 threads unless the table says
otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS / TNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2), utilization
   * - place-1
     - working tree before ``d2204be``
     - detailed placement
     - -65.5
     - -1,157.8
     - -7.0 / -357.6
     - n/a
     - n/a
     - 48,125
     - 19,015, 56%
   * - place-2
     - ``d2204be``
     - detailed placement
     - -46.8
     - -754.1
     - -6.8 / -368.0
     - n/a
     - n/a
     - 48,956
     - 19,148, 57%
   * - place-3
     - ``f42fb3d`` (clean clone, CI test command)
     - detailed placement
     - -75.7
     - -2,632.4
     - -6.8 / -362.2
     - n/a
     - n/a
     - 49,731
     - 19,212, 57%
   * - place-4
     - ``95e5c23`` (4 threads; a clean clone at ``354cc28`` with 4 threads
       gave the same figures)
     - detailed placement with setup repair
     - +0.8
     - 0.0
     - -6.8 / -362.2
     - n/a
     - n/a
     - 49,735
     - 19,212, 57%
   * - place-5
     - ``47f2edf`` (clean clone, CI test command, 4 threads; new power grid)
     - detailed placement with setup repair
     - -0.5
     - -1.0
     - -6.8 / -336.6
     - n/a
     - n/a
     - 49,613
     - not counted
   * - cts-1
     - flow of ``47f2edf``, RTL of ``354cc28``
     - clock tree, setup and hold repair at SS and FF
     - +1.0
     - 0.0
     - +2.4 / 0.0
     - n/a
     - n/a
     - not counted
     - 20,140, 60%
   * - groute-1
     - the same
     - global route and repair
     - -4.4
     - -4.4
     - +5.0 / 0.0
     - 0
     - n/a
     - not counted
     - not counted
   * - route-1
     - ``0bdbb3d``
     - detailed route and finish; sign-off of the layout before the ECO
     - +6.2
     - 0.0
     - -4.2 / -45.8
     - 0
     - 0
     - 56,874
     - not counted
   * - route-2
     - ``9696346``
     - detailed route and finish; the ECO's detailed route did not end
     - +15.7
     - 0.0
     - -9.1 / -108.3
     - 0
     - 0
     - 57,186
     - not counted
   * - groute-2
     - ``04a2e1b``
     - global route and repair with 20 ps of hold margin; stopped
     - -2.7
     - -4.5
     - +14.9 / 0.0
     - 0
     - n/a
     - 63,614
     - not counted
   * - route-3
     - ``047ecfb``, from an empty folder
     - detailed route and finish
     - +15.4
     - 0.0
     - -5.0 / -11.0
     - 0
     - 0
     - 57,094
     - 20,426, 60%
   * - route-3, ECO 1
     - ``29d73ca``
     - ECO, whole sign-off run and own scripts
     - +15.3 (sign-off)
     - 0.0 (sign-off)
     - -12.4 / -17.1 (sign-off, FF)
     - 0
     - 0
     - 57,316
     - 20,449, 60%
   * - route-3, ECO 2
     - ``e6491a6``
     - ECO, whole sign-off run and own scripts
     - +15.4 (sign-off)
     - 0.0 (sign-off)
     - +4.2 / 0.0 (sign-off, FF)
     - 0
     - 0
     - 57,315
     - 20,449, 60%
   * - closure-1
     - working tree on ``c3ddb3d``: a fixed die of 211.302 x 169.020 um, the
       earlier synthesis
     - clock tree; stopped to add the chain order and then at EST-0104
     - +0.5 (placement)
     - 0.0
     - +12.8 / 0.0 (placement)
     - n/a
     - n/a
     - 49,358
     - not counted
   * - closure-2
     - working tree before ``ecaadef`` (one-pass synthesis, frozen die,
       chains in tree order, SRAM leaf buffers)
     - global route and repair
     - +43.3
     - 0.0
     - +0.1 / 0.0
     - 0
     - n/a
     - not counted
     - not counted
   * - closure-3
     - ``ecaadef`` (tree stage of 8 threads, global route of 4)
     - global route and repair
     - +45.1
     - 0.0
     - +5.1 / 0.0
     - 0
     - n/a
     - not counted
     - not counted
   * - final
     - ``aeadd40``, clean clone, from an empty folder
     - detailed route and finish
     - +38.7
     - 0.0
     - +1.3 / 0.0
     - 0
     - 0
     - 50,984
     - 19,779, 59%
   * - final, ECO
     - ``3d8a482`` in the same folder (ECO script only)
     - ECO (nothing to repair), whole sign-off run and own scripts
     - +38.7 (sign-off)
     - 0.0 (sign-off)
     - +0.8 / 0.0 (sign-off, FF)
     - 0
     - 0
     - 50,984
     - 19,779, 59%

   * - final-2
     - ``85624a7``, clean clone, from an empty folder
     - detailed route and finish
     - +53.5
     - 0.0
     - +2.2 / 0.0
     - 0
     - 0
     - 50,644
     - 19,746, 59%
   * - final-2, ECO
     - ``9e32fbc`` in the same folder (ECO script comments only)
     - ECO (nothing to repair), whole sign-off run and own scripts
     - +53.5 (sign-off)
     - 0.0 (sign-off)
     - +2.2 / 0.0 (sign-off, FF)
     - 0
     - 0
     - 50,644
     - 19,746, 59%
   * - lanes3
     - ``85624a7`` with ``LANES=3``, clean clone, 4 threads
     - detailed route and finish (no ECO, no sign-off)
     - +65.1
     - 0.0
     - -0.3 / -0.3
     - 0
     - 0
     - 50,044
     - 19,627, 59%
   * - saturation-1
     - ECO scripts of ``e459d7e`` on final-2's layout after its ECO
     - saturation ECO, whole-database detailed route, finish, sign-off
       (28 passed; ``nets_rerouted`` 22,819 over its goal of 1,064)
     - +52.7 (sign-off, SS)
     - 0.0
     - +1.4 / 0.0 (sign-off, FF)
     - 0
     - 0
     - 51,026
     - 19,788, 59%
   * - saturation-held
     - ``86c85de``, the changed nets routed alone with every other net held
     - detailed route of the changed nets only (three tries, none clean)
     - n/a
     - n/a
     - n/a
     - n/a
     - 81 after 13 passes, best try
     - n/a
     - n/a
   * - saturation-2
     - ECO scripts of ``ac9869f`` on final-2's layout after its ECO (route
       rounds 1 to 3 by make, round 4 outside make with the same command)
     - saturation ECO, incremental detailed route, finish; sign-off's
       ``frozen`` and goals (``nets_rerouted`` 1,063, goal 1,064) and its
       timing runs before the run was stopped
     - +52.6 (sign-off timing run, SS)
     - 0.0
     - +2.5 / 0.0 (sign-off timing run, FF)
     - 0
     - 0
     - 51,026
     - 19,788, 59%
   * - saturation-clean
     - ``e4f2a2d`` (clean clone; its 1.0 stages built there first at
       ``2de5747`` from an empty build folder)
     - ``make signoff SIGNOFF_FLAGS=--record``: release 1.0's sign-off
       (28 passed) and own scripts, the saturation ECO from synthesis to
       GDS, its sign-off (29 passed)
     - +52.6 (sign-off, SS)
     - 0.0
     - +2.5 / 0.0 (sign-off, FF)
     - 0
     - 0
     - 46,844 placed
     - 19,788, 59%
   * - release-1.1
     - clean clone: release 1.0's stages at ``ece5099`` from an empty
       build folder, the rest at ``0d6da48``
     - ``make signoff SIGNOFF_FLAGS=--release``: release 1.0's sign-off
       (29 passed) and own scripts, the saturation ECO from synthesis to
       GDS with one route round, its sign-off (30 passed) and own scripts;
       views of both layouts
     - +52.6 (sign-off, SS)
     - 0.0
     - +2.5 / 0.0 (sign-off, FF)
     - 0
     - 0
     - 46,844 placed
     - 19,788, 59%
   * - rel22
     - clean clone: release 1.0's stages at ``9c3c7c4`` from an empty build
       folder, sign-off at ``3f9760f``
     - ``make signoff-release-1.0 SIGNOFF_FLAGS=--release`` with the
       outline goal of 35,139 to 35,140 um2 (29 passed) and own scripts
     - +53.5 (sign-off, SS)
     - 0.0
     - +2.2 / 0.0 (sign-off, FF)
     - 0
     - 0
     - 50,644
     - 19,746, 59%

Records of the runs that decided something:

- ``2026-12-22-rtl-bring-up.rst``: first simulations of the whole block, the
  window rule and the steady-state rate.
- ``2026-12-22-placement.rst``: synthesis, floorplan and placement, the cell
  count that sets LANES, and the setup repair at placement.
- ``2026-12-22-first-pass.rst``: the power grid, the clock tree and global
  route, the project's own scripts on the clock-tree database, and the
  detailed routing that had not finished then.
- ``2026-12-22-routed.rst``: the routed runs, the ECO, the whole sign-off
  run and the project's own scripts on the routed layout.
- ``2026-12-22-hold-classes.rst``: route-3's hold delay cells by the class
  of endpoint they serve, the scan links' clock leaves and the SRAM hold
  loss from global route to the routed layout.
- ``2026-12-22-adders.rst``: why the wide adds came out as chains, and the
  one-pass synthesis that keeps their prefix trees.
- ``2026-12-22-closure.rst``: the frozen outline, the tree stage that ends
  with the final tree, the hold delay cells by class, run final with its
  ECO, sign-off, own scripts and view checks.
- ``2026-12-23-final-2.rst``: the fanout and clock skew fixes, run final-2
  with its sign-off and own scripts, the hold delay cells by class, the
  ECO's parasitics, the LANES 3 run and the view checks.
- ``2026-12-23-saturation-eco.rst``: release 1.1's saturation change as a
  functional ECO on final-2's layout, its derivation, run 1 with sign-off,
  the tries at routing the changed nets alone, runs 2, saturation-clean
  and release-1.1, and the slack estimate of the changed registers
  against sign-off's.
- ``2026-12-24-interface-probe.rst``: the reset, port depth, ring and
  settings exchange figures of the interface document, read from the RTL
  and checked with a probe testbench.
- ``2026-12-24-rel22.rst``: release 1.0's layout rebuilt from an empty
  folder on a new machine and signed off with the outline held from both
  sides and the new rate run.
- ``2026-12-24-one-offset-rate.rst``: the rate run at 1, 12 and 13 to 16
  layers, why the block takes 775 cycles per 16 one-offset PRBs at up to
  12 layers at LANES 4, and the figures at LANES 3 to 6.

``place.png`` is the placed layout of place-4, and ``route.png`` the routed
layout of run final-2, as the finish stage draws it
(``flow/stream_gds.py``), reduced to 800 pixels wide with ImageMagick's
``convert -resize 800x -colors 96``. ``route_saturation.png`` is the
layout of run release-1.1 after the saturation ECO, drawn on that run's
layout by ``make eco-image`` (``flow/eco_image.tcl`` and
``flow/place_image.py``) and reduced the same way: the start layout's
cells in light grey, the macros in dark grey and the 420 cells that the
ECO added in magenta, in one cluster north of the die's centre.
``signoff.csv`` holds the figures that
``signoff run --record`` wrote for run final-2; it is generated,
and is written again by ``make signoff SIGNOFF_FLAGS=--record``.
