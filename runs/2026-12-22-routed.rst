First routed runs and sign-off
==============================

Three runs went through detailed routing, all with 8 threads. route-1
routed the RTL of the first pass, and sign-off judged its layout before the
ECO, to find out what sign-off would still reject. Its findings went into
the flow and, with the fanout fixes in the RTL, into route-2, whose build
was lost while its ECO was being routed. route-3 ran ``make signoff`` end to
end on the flow and RTL as they landed.

route-1: first detailed route
-----------------------------

RTL and flow of ``0bdbb3d``, with the detailed-route workaround for the
``clk`` pin. The clock tree and global route came out better than in
groute-1, because the ``layer_tlast`` reset fix changed synthesis enough to
move the gated branches:

.. code-block:: text

   Global route, repaired, global route parasitics
   worst slack max 2.9
   worst slack min 2.9
   clk       ss  sinks  9636  insertion  261.0 to  327.9 ps, mean  297.0, skew  66.9 ps
   clk       ff  sinks  9636  insertion  183.1 to  228.9 ps, mean  205.7, skew  45.8 ps

Global routing had no overflow. Detailed routing converged in seven
iterations and 64 minutes, with a peak of 25.1 GB:

.. code-block:: text

   Number of violations = 18401.   (iteration 0)
   Number of violations = 3200.
   Number of violations = 2341.
   Number of violations = 79.
   Number of violations = 4.
   Number of violations = 4.
   Number of violations = 0.

Extraction in two-corner sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The finish stage's first report read hold -47.2 ps with a TNS of
-13,552 ps, and ``clk`` insertion of only 154 to 214 ps at SS. The stage had
run ``extract_parasitics`` straight into a session with both corners, and
the wires reached neither corner in full. Written to SPEF and read back with
``read_spef -corner`` for each corner, the same database reads:

.. code-block:: text

   worst slack max 6.2
   worst slack min -4.2
   tns min -45.8
   clk       ss  sinks  9636  insertion  229.6 to  296.2 ps, mean  264.8, skew  66.6 ps
   clk       ff  sinks  9636  insertion  157.1 to  207.2 ps, mean  180.3, skew  50.1 ps

The finish and ECO stages now do this (``flow/routed_common.tcl``). An ECO
on the first figures would have added thousands of hold cells that nothing
needed.

Sign-off before the ECO
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -D layout=final`` judged the routed layout before the ECO.
Routing, antennas, DRC (on 72 of the 357 windows that the deck samples),
LVS, power, IR drop and gate-level simulation passed; their only fail was
the stale pending row. What sign-off rejected:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst output_reorder.lane_3.ram_write_data[104]$_DFF_P_/D 0.3361 ns (at most 0.32)
   fail port_buffers: 17 ports meet logic with no buffer or pad between: layer_tready, ring_in_valid, scan_in[0], ...
   fail hold/func/FF: -0.004169 ns, input_window.write_data_b[20]$_DFF_P_/QN to input_window.ram_b0.ram/wd_in[20]; 43 of 20904 endpoints miss
   fail hold/shift/SS: -0.080119 ns, scan_in[0] to descriptor_fifo.port_data[39]$_DFF_P_/SI; 12 of 20909 endpoints miss
   fail slew/func/TT: 63.815 ps (at most 60), descriptor_fifo.port_data[122]$_DFF_P_/CLK; 5 of 9791 pins over

Each went into the flow:

- The ports are buffered at placement now (472 buffers), and the ECO buffers
  every input that still meets logic, which is ``scan_en``, held by case
  analysis and so left out by ``buffer_ports``.
- The functional constraints leave the scan inputs' hold untimed, while
  shift mode times it from the mean clock arrival. The ECO now times those
  paths as shift mode does before its repair, and then reads the same
  -81 ps as sign-off.
- The five slow clock pins sit on two leaves that span the descriptor port
  registers along the west edge, at 79.4 and 77.4 ps at SS. Clock slews at
  typical are about 0.8 of those at SS, so the ECO splits every leaf slower
  than 68 ps at SS, moving the farther half of its sinks to a copy of the
  leaf buffer.
- The data slew and the hold misses at FF are left to the ECO's repair.

Other figures of this run: IR drop 1.49% on VDD and 2.47% on VSS, power
123.1 mW at TT on the workload (88.4 mW of it in the SRAM models), 44,662
synthesized cells, setup slack +6.2 ps at SS.

route-2: frozen RTL, ECO not finished
-------------------------------------

RTL of the freeze (fanout fixes, skid buffer, reset trees) with the flow
changes above, at ``9696346``. Up to the finish stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS / TNS (ps)
     - ``clk`` skew SS / FF (ps)
   * - clock tree, placement parasitics
     - +4.3
     - -1.0
     - 57.0 / 40.2
   * - global route, repaired
     - +3.2
     - +2.9
     - 57.2 / 41.4
   * - routed and extracted
     - +15.7
     - -9.1 / -108.3
     - 59.9 / 45.3

Detailed routing ended with no markers. The ECO then found 268 hold
endpoints, inserted 225 delay cells, split two clock leaves, buffered
``scan_en`` and routed 457 nets again. Its detailed route reported about
1.4 million markers at 80% of its first iteration after 12 minutes, at
29.6 GB, and the build was lost before it ended. So route-2 has no sign-off
run. Two lessons went into the flow:

- Hold was repaired at global route with 5 ps of margin, and routing took
  12 ps of it. The margin must be there before detailed routing, so that
  the ECO has little to route.
- ``scan_en`` and the scan inputs' shift-mode hold were first handled in
  the ECO. The port buffer is now inserted at placement, and the clock tree
  and global route stages time the scan inputs' hold as shift mode does.

groute-2: 20 ps of hold margin everywhere
-----------------------------------------

The first try at that margin repaired hold at global route with 20 ps on
every endpoint. It was stopped at the start of detailed routing:

.. code-block:: text

   [INFO RSZ-0046] Found 7988 endpoints with hold violations.
   worst slack max -2.7
   worst slack min 14.9

The delay cells went from 4,829 to 11,870, and the block from 52,269 to
59,396 placed cells, against the 50,000 or so that it is sized for. Most of
those endpoints had never missed after routing. The routed losses of
route-1 were at the SRAM write data, so the extra margin is now confined to
the SRAMs: during the repair at global route, the 12 SRAM clock pins get a
hold uncertainty of 23 ps in place of 8, which OpenSTA applies to every
check at their inputs. That found 647 endpoints and took 210 delay cells
(52,876 placed cells), with setup +0.7 ps and hold +3.2 ps at global route.

route-3: ``make signoff`` end to end
------------------------------------

Flow of ``047ecfb`` up to the finish stage, on the RTL of the freeze, from
an empty build folder. Synthesis to placement took 7.5 minutes, the clock
tree 2.3, global route 3.8 and detailed route 57.6 (peak 25.5 GB), with no
overflow and no router marker left:

.. code-block:: text

   Number of violations = 19093.   (iteration 0)
   Number of violations = 3030.
   Number of violations = 2343.
   Number of violations = 47.
   Number of violations = 2.
   Number of violations = 2.
   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS / TNS (ps)
     - ``clk`` SS insertion, skew (ps)
     - ``clk`` FF insertion, skew (ps)
   * - clock tree, placement parasitics
     - +0.6
     - -1.4 / -6.9
     - 273.6 to 323.9, 50.4
     - 187.3 to 221.8, 34.5
   * - global route, repaired
     - +0.7
     - +3.2 / 0.0
     - 288.1 to 340.9, 52.8
     - 199.3 to 237.4, 38.1
   * - routed and extracted
     - +15.4
     - -5.0 / -11.0
     - 254.4 to 308.5, 54.1
     - 171.8 to 214.1, 42.3

Routing took 8 ps of hold from the worst endpoint, against 12 in route-2,
and left far fewer endpoints behind (TNS -11.0 against -108.3 ps).

ECO, first version
~~~~~~~~~~~~~~~~~~

The ECO found 212 hold endpoints, with the scan inputs timed as in shift
mode, inserted 220 delay cells and split two clock leaves, and routed 441
nets again. Its detailed route first reported 627,657 markers at 30% of
the first pass, at 28.7 GB. The stage had extracted parasitics in its own
session before the edits, and extraction drops the router's patches on
every net. It now reads the finish stage's SPEF of the same database
instead, and the same edits then routed clean:

.. code-block:: text

   Number of violations = 816.   (iteration 0, 14 minutes)
   Number of violations = 553.
   Number of violations = 537.
   Number of violations = 11.
   Number of violations = 2.
   Number of violations = 2.
   Number of violations = 0.
   ECO route markers: 0

The ECO took 47 minutes, 40 of them in detailed routing, since the
router's first pass covers the whole die. The whole sign-off run on its
layout took 16 minutes:

.. code-block:: text

   SIGNOFF FAIL amalthea_ulbf (not signed off): 19 passed; failed: gatesim, routing, antenna, power, ir, drc, lvs, parasitics; open: slack, clocks

The eight failed checks passed every item and failed only on their stale
pending rows, which are now gone. What is still open:

.. code-block:: text

   fail hold/func/FF: -0.012417 ns (at least 0), descriptor_tdata[28] to descriptor_fifo.skid.port_word[28]$_DFF_P_/D; 3 of 22702 endpoints miss, by 0.01706 ns in all
   fail hold/func/TT: -0.000435 ns (at least 0), descriptor_tdata[28] to descriptor_fifo.skid.port_word[28]$_DFF_P_/D; 1 of 22702 endpoints miss
   fail slew/func/TT: 78.279 ps (at most 60), descriptor_fifo.skid.port_word[28]$_DFF_P_/CLK; 3 of 10692 pins over

The shift mode gave the same three lines. All three come from the ECO's
own leaf split. The two slow leaves were slow because each carried the
clock pins of a register file, which the tree stage hangs on the nearest
leaf. Once their farther half moved to the copy, the registers left on the
leaves read 16 ps of clock slew at SS. The copy drove both register file
pins and six descriptor port registers with 58 fF and 72 to 92 ps of slew
at SS. In the flow's report it clocked those registers 46 ps after the mean
arrival at FF, from which their input ports are timed. The ECO now moves
only the SRAM clock pins of a slow leaf to the copy, placed beside them.

The project's own scripts passed on this layout: the scan shift through
all 16 chains, the four-state reset run, the clock tree at SS and FF, the
SLVT share (4.36%), the register fanout (largest 21) and the transform
latency (13 cycles on the routed netlist and the RTL).

ECO, second version
~~~~~~~~~~~~~~~~~~~

With ``e6491a6`` the ECO ran again on the same routed database. It moved the
two pins of each register file to their own copy of the leaf buffer, found
the same 212 hold endpoints, inserted 219 delay cells and routed 440 nets
again, clean after seven passes (49 minutes in all, peak 28.0 GB). The
flow's report after the ECO:

.. code-block:: text

   worst slack max 15.4
   worst slack min 4.2
   clk       ss  sinks 10539  insertion  255.0 to  304.6 ps, mean  280.3, skew  49.5 ps
   clk       ff  sinks 10539  insertion  173.1 to  206.5 ps, mean  190.5, skew  33.4 ps

Sign-off of that layout, in both modes at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - TNS (ps)
   * - func
     - SS
     - +15.4
     - +15.1
     - 0
   * - func
     - TT
     - +233.1
     - +8.0
     - 0
   * - func
     - FF
     - +285.1
     - +4.2
     - 0
   * - shift
     - SS
     - +765.0
     - +12.7
     - 0
   * - shift
     - TT
     - +818.9
     - +8.0
     - 0
   * - shift
     - FF
     - +848.3
     - +4.2
     - 0

Clock slew is now at most 47.9 ps at TT, and the ``make signoff`` run
failed only on the two pending rows that it had made stale:

.. code-block:: text

   SIGNOFF FAIL amalthea_ulbf (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row amalthea_ulbf:slack: remove the row
   fail pending/*: nothing fails under the pending row amalthea_ulbf:clocks: remove the row

With the rows removed, ``make signoff`` ran again on the same layout
(nothing was rebuilt):

.. code-block:: text

   SIGNOFF PASS amalthea_ulbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks passed: scan-shift reset-x clock-tree vt-share fanout latency

The ``record`` check compared the run's figures with ``runs/signoff.csv``,
which the run before had written, and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3, ECO 1
     - route-3, ECO 2
   * - hold WNS at FF (ps)
     - -12.4 (3 endpoints)
     - +4.2
   * - clock slew at TT (ps)
     - 78.3 (3 pins)
     - 47.9
   * - ``clk`` skew at SS, own script (ps)
     - 59.2
     - 52.9
   * - ``clk`` insertion at SS, own script (ps)
     - 269.3 to 328.5
     - 269.3 to 322.2
   * - placed cells, sign-off
     - 53,098
     - 53,097

Other sign-off figures of this layout: IR drop 1.50% on VDD and 2.47% on
VSS, 125.7 mW at TT on the workload (88.4 mW of it in the SRAM models, so
an estimate), no DRC error in the 75 windows of 374 that the deck sampled
(188,363 markers in 17 rules that stock blocks break too, not judged), LVS
traced with no open and no short (the kit has no LVS deck, so no device
was extracted), and antennas not judged, since the kit has no antenna
rules. The project's scripts passed again: the chains, the reset run, the
clock tree (``clk`` 269.3 to 322.2 ps and 52.9 ps of skew at SS, 182.4 to
218.2 ps and 35.8 ps at FF, SRAM clock pins included), SLVT 4.36%, fanout
at most 21 and a latency of 13 cycles.

Own scripts on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the project's scripts has a target in ``flow/checks.mk`` that
builds a bad input from the real one and passes only when the script fails
on it. All six were run on a copy of the layout after the first ECO:

.. code-block:: text

   FAIL chain 5: 667 cycles inverted, expected 668 upright
   FAIL compute_first: X on antenna_tready in 1561 cycles from clk cycle 35
   FAIL clk: skew 183.2 ps from transform.scheduler.next_offsets[0]$_DFF_P_/CLK to sequencer.job_output_slot[0]$_DFF_P_/CLK, over 80 ps
   FAIL SLVT is 95.63% of the standard cells, over 28%
   FAIL compute_reset_tree.tree.replica\[0\].stage\[0\]$_DFF_P_/QN drives 59 loads, over 24
   FAIL latency is not the same for every RE: 10, 11, 13 cycles

The bad inputs are a scan chain with one flop bypassed, a skid buffer whose
count loses its reset, a clock leaf buffer swapped for a delay cell, every
LVT cell swapped for its SLVT twin, the reset tree's copies merged into
one, and a row scheduler that fixes the first word of each RE at 0.

Hand-off views and CI
~~~~~~~~~~~~~~~~~~~~~

``make views`` at ``167f914`` wrote the views of route-3's layout after the
ECO in 3.3 minutes. Both Liberty models read back in OpenSTA, and the
abstract LEF read back in OpenROAD with a 210.708 x 169.29 um outline and
478 pins (476 signal ports, VDD and VSS). Nothing else checked them.

``.ci/run`` on a clean clone with an empty HOME and 4 threads passed all 8
steps at ``e6491a6`` (17.6 minutes) and at ``167f914`` (17.7 minutes).

