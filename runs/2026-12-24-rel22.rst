Run rel22: release 1.0 rebuilt and signed off with the fixed outline
===================================================================

The locked limits now hold the die area to 35,139 to 35,140 um2, the area
of the 209.574 x 167.670 um die that every layout has used, in place of a
ceiling of 35,715 um2. The rate run of the testbench also grew to six cases.
Neither changes a flow stage, so we rebuilt release 1.0's layout on the new
machine from an empty build folder and ran its sign-off with the release
bars.

Run
---

A clean clone of ``9c3c7c4`` ran ``make eco-saturation THREADS=8`` from an
empty build folder. Once release 1.0's final layout was written
(``eco_final.odb``), the clone moved to ``3f9760f`` and that make was
stopped in the saturation ECO's netlist comparison, since its route could
not finish within the session. ``make signoff-release-1.0 THREADS=8
SIGNOFF_FLAGS=--release`` then ran in the same folder. It synthesized
again, because a comment in ``rtl/ulbf_antenna_input.v`` changed, and the
netlist came out the same, so no later stage ran.

.. list-table::
   :header-rows: 1

   * - stage
     - run rel22 (s)
     - run final-2 (s)
   * - global placement
     - 467
     - 150
   * - clock tree, two sessions
     - 119 + 1,258
     - 43 + 435
   * - global route
     - 397
     - 131
   * - detailed route
     - 8,819 (0 markers after the last pass)
     - 4,056
   * - finish, ECO, ECO finish
     - 218, 201, 230
     - 103, 92, 94

This machine is two to three times as slow as the one that ran final-2,
like the machine of run release-1.1.

Sign-off
--------

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS amalthea_ulbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals give ``die_area_um2`` 35,139.27 (at least 35,139, at most
35,140) and ``prb_lane_cycles`` 384. Every figure is that of final-2: WNS
+53.5 ps at SS in ``func``, hold +22.7, +9.4 and +2.2 ps at SS, TT and FF,
46,462 placed cells, 0 router and DRC markers in the sampled windows, IR
drop 2.47% and power 123.8 mW. Gate-level runs passed all 24 items on the
synthesized and final netlists with the six rate cases. Coverage was 99.3%
of lines and 95.1% of branches, and mutants 29 of 30 and 16 of 20.
Sign-off's ``rtl_simulation_s`` was 11.1 s while other stages of the run
shared the machine.

The project's own scripts on the same layout printed ``own checks passed:
scan-shift reset-x clock-tree vt-share fanout latency``. Sign-off and own
scripts together took 3,187 s.

Not run
-------

The saturation ECO (release 1.1) was not rebuilt or signed off in this run.
Its layout keeps release 1.0's outline (its ``[frozen]`` table holds the
outline), and its last sign-off is run release-1.1's. No views were written.
