Run final-2: sign-off with the project's own scripts passing
============================================================

Run final passed sign-off, but two of the project's own scripts failed on it:
the ``clk`` skew at SS was 89.5 ps against 80, and one register drove 25
loads against 24. Run final-2 fixes both at their causes and is the run that
release 1.0 rests on. It is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
on a clean clone of ``85624a7`` in an empty build folder, with the ECO,
sign-off and own scripts run again in the same folder at ``9e32fbc``, which
changed only comments and a report title in the ECO script. The content
stamps reran no other stage.

The detailed route was stopped once after about 35 minutes, when a second
run in the same process group was killed, and make started it again from the
global route database. The figures below are those of the second start.

Causes and fixes
----------------

Fanout. In run final ``antenna_input.half_register.replica[0].stage[0]``
drove 25 loads. The one-pass ABC mapping reads that copy of the input half
in 24 gates of the window and the sequencer, and the scan input of the next
flop makes 25. The sequencer now has a third copy of its own (``00e9ce6``,
whose message gives that reason). The fanout script now finds 22 as the
largest fanout.

Clock skew. In run final the last pass of the tree stage moved the register
file's ``wclk`` buffer two tree levels up and did not time it again, and
the flow's clock report left the SRAM pins out, so the stage never saw
that pin at 230.4 ps. Each move of an SRAM leaf buffer is now timed at once
on fresh parasitics and undone unless the pin comes nearer its target
without going earlier than the latest register less the skew limit and half
the guard (``a465164``). The stage ends by timing every register and SRAM
clock pin and fails if the skew is over 80 ps. In final-2 the three passes
moved eight of the 12 buffers one net up and refused every other move. The
buffer of ``ram_high``'s ``wclk`` stayed in the first pass and moved in the
second, after six other buffers had moved (the cause of the 21 ps between
the two timings was not traced):

.. code-block:: text

   sram_clock_buffer_0 stays on clknet_3_2_0_clk_regs: on clknet_1_0_0_clk_regs it would be at 258.9 ps
   sram_clock_buffer_2 moves up to clknet_1_0_0_clk_regs, now at 266.4 ps
   ...
   sram_clock_buffer_0 moves up to clknet_1_0_0_clk_regs, now at 280.0 ps
   ...
   sram_clock_buffer_6 stays on clknet_1_0_0_clk_regs: on clknet_0_clk_regs it would be at 229.7 ps
   ...
   clk registers and SRAM pins at SS: 280.3 to 339.2 ps, skew 58.9 ps

The own clock tree script then gives 60.2 ps at SS and 53.5 ps at FF on the
extracted layout.

Sign-off and own scripts
------------------------

Sign-off ends in ``SIGNOFF PASS amalthea_ulbf: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, and the project's own
scripts in ``own checks passed: scan-shift reset-x clock-tree vt-share
fanout latency``:

.. code-block:: text

   scan_shift: all 16 chains of 668 to 669 flops shift through build/checks/eco_final/netlist.v
   reset_x: no control output is X after either reset, in 3 runs
   clk        10542       7.2     252.2     312.4      60.2  antenna_input.skid.port_word[64]$_DFF_P_/CLK
   check_clock_tree: build/amalthea_ulbf/eco_final.odb meets the clock tree limits at SS
   clk        10542       3.9     167.8     221.3      53.5  antenna_input.skid.port_word[64]$_DFF_P_/CLK
   check_clock_tree: build/amalthea_ulbf/eco_final.odb meets the clock tree limits at FF
   check_vt: SLVT share 3.93% is within 28%
   check_fanout: no register output drives more than 24 loads (largest 22)
   latency: 13 cycles for every RE, within 15

.. list-table:: timing, sign-off (ps)
   :header-rows: 1

   * - mode and corner
     - final, setup / hold
     - final-2, setup / hold
   * - ``func`` SS
     - +38.7 / +25.7
     - +53.5 / +22.7
   * - ``func`` TT
     - +270.9 / +12.0
     - +242.4 / +9.4
   * - ``func`` FF
     - +315.3 / +0.8
     - +297.9 / +2.2
   * - ``shift`` SS
     - +736.6 / +2.3
     - +774.2 / +5.0
   * - ``shift`` TT
     - +804.7 / +4.2
     - +825.0 / +7.7
   * - ``shift`` FF
     - +840.6 / +0.8
     - +853.0 / +2.2

TNS is 0 in every mode and corner of both runs. The worst setup path of
final-2 at SS runs inside the layer select, from ``word_beams[3]`` to
``shifted_word[30]``, and the worst hold path at FF from the row scheduler's
``prb_layers[1]`` to the layer select's ``layers[1]``.

.. list-table:: other figures
   :header-rows: 1

   * - figure
     - final
     - final-2
   * - die
     - 209.574 x 167.670 um, 35,139 um2
     - the same
   * - starting utilization
     - 53.97%
     - 53.96%
   * - placed standard cells (sign-off), hold delay cells
     - 46,802, 2,583
     - 46,462, 2,278
   * - ``clk`` insertion and skew, own script, SS
     - 230.4 to 319.8 ps, 89.5 ps
     - 252.2 to 312.4 ps, 60.2 ps
   * - ``clk`` insertion and skew, own script, FF
     - 158.1 to 216.4 ps, 58.4 ps
     - 167.8 to 221.3 ps, 53.5 ps
   * - clock slew at TT (sign-off)
     - 41.7 ps
     - 50.7 ps
   * - largest register fanout (own script)
     - 25
     - 22
   * - SLVT share (own script)
     - 3.92%
     - 3.93%
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
   * - static IR drop, VDD and VSS
     - 1.50%, 2.47%
     - 1.50%, 2.47%
   * - power at TT on the workload (estimate)
     - 123.9 mW, 88.4 in the SRAM models
     - 123.8 mW, 88.4 in the SRAM models
   * - DRC on the sampled windows
     - 0 (181,446 stock markers not judged)
     - 0 (181,841 stock markers not judged)

.. list-table:: time and peak memory of each stage, 8 threads
   :header-rows: 1

   * - stage
     - final
     - final-2
   * - synthesis
     - 39 s, 451 MB
     - 34 s, 440 MB
   * - floorplan, scan, power grid
     - 64 s, 1,267 MB
     - 59 s, 1,276 MB
   * - global placement
     - 191 s, 1,084 MB
     - 150 s, 1,084 MB
   * - placement
     - 137 s, 2,044 MB
     - 121 s, 2,036 MB
   * - clock tree, two sessions
     - 86 s + 147 s, 1,609 MB
     - 43 s + 435 s, 1,627 MB
   * - global route
     - 262 s, 2,222 MB
     - 131 s, 2,226 MB
   * - detailed route
     - 3,930 s, 24,103 MB
     - 4,056 s, 24,139 MB
   * - finish
     - 101 s, 2,884 MB
     - 103 s, 2,889 MB
   * - ECO
     - 88 s, 2,553 MB
     - 92 s, 2,555 MB
   * - ECO finish
     - 94 s, 2,885 MB
     - 94 s, 2,888 MB

The second session of the tree stage now times each SRAM leaf buffer move on
fresh parasitics, which is most of its 435 s. Sign-off took about 16 minutes
and the own scripts about 5.

With the pending list emptied (``eff1347``), ``signoff run
signoff/amalthea_ulbf.toml --release`` on the same build ends in
``SIGNOFF PASS amalthea_ulbf: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. Its ``record`` check found the 16 figures of the
run within its tolerance of those in ``runs/signoff.csv``.

Hold delay cells
----------------

``make hold-cells`` on the layout after the ECO counts the delay cells by
the class of endpoint they serve (record "Hold delay cells by endpoint
class"):

.. list-table:: delay cells on the routed layout
   :header-rows: 1

   * - class
     - route-3
     - final
     - final-2
   * - scan
     - 3,137
     - 13
     - 13
   * - SRAM (256x128)
     - 1,268
     - 1,174
     - 1,044
   * - register file (64x64)
     - 252
     - 63
     - 121
   * - input port
     - 286
     - 350
     - 446
   * - register to register
     - 407
     - 983
     - 654
   * - total
     - 5,350
     - 2,583
     - 2,278

The route-3 column counts its global route database, which held 5,350 of
the 5,569 delay cells that its routed layout ended with. The 12 SRAM and register file clock pins of final-2 are
clocked 18.9 to 26.2 ps before the registers' mean at SS and 8.0 to 15.0 ps
at FF, and the 1,260 SRAM input pins have at least 7.9 ps of hold slack
(median 30.3 ps). The 13 scan delay cells serve 5 links from a ``scan_in``
port and 8 links between leaves, none across clocks. The standard cells
without taps went from 42,032 at placement to 46,462 on the routed layout,
the 2,278 delay cells and the clock tree's buffers among them.

ECO parasitics
--------------

The ECO's log warns ``EST-0027 no estimated parasitics. Using wire load
models.`` A trial on final-2's routed database with a 5 ps hold margin (the
ECO script stopped after its repair, at ``85624a7``) showed where that
applies. The warning comes from ``repair_design``, which runs before any net
has changed, and its table ends with no net repaired. ``repair_timing``
sets the routed parasitics as its source on a routed database, and each of
the 39 nets that it changed for its 15 hold buffers was routed again by the
incremental global router and estimated from that route (the estimator's
debug line ``net ... para is estimated for GR or DR``). Its estimate of the
worst hold slack after the repair was +5.1 ps. The committed ECO therefore
times every net that it changes from global-route parasitics already, and
only its comments said otherwise (fixed in ``9e32fbc``).

Estimating the whole session from the global routes
(``estimate_parasitics -global_routing`` before the SPEF is read again) does
not work on the routed database. Its guides miss pins (1,001 warnings
``EST-0026 Missing route to pin``), and ``repair_design`` then stops:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_64974_/Y' and net 'transform.dft.cells\[2\].halves\[1\].single.wide\[20\]' at grid (130815, 15675): found route to 1 pins, expected 2

The trial did not route its 15 buffers, so the global-route estimate of
those nets was not compared with extraction. On the global route database
of the same run, a hold repair with a 20 ps margin stopped in the incremental
router with ``GRT-0183 heap underflow during 3D maze routing`` on the port
net ``descriptor_tdata[106]``, a fault of this OpenROAD version that a later
version recovers from. An ECO that adds cells can meet it too.

``detailed_route`` in this OpenROAD version has no option that confines it
to a region or to a list of nets (its options are those of ``help
detailed_route``), so the ECO's route of changed nets was not confined. In
final-2 the ECO changed no net and did not route.

LANES 3
-------

The same flow ran at LANES 3 (``make finish LANES=3 THREADS=4`` on a clean
clone of ``85624a7``), on the frozen die. Its detailed route was stopped
once with the first start of final-2's and started again.

.. list-table:: LANES 3 against LANES 4 (final-2)
   :header-rows: 1

   * - figure
     - LANES 3
     - LANES 4
   * - synthesized cells (Yosys)
     - 41,018
     - 41,951
   * - starting utilization
     - 53.52%
     - 53.96%
   * - placed cells, taps and macros included
     - 45,366
     - 46,214
   * - placed WNS and hold WNS at SS, ideal clocks
     - +119.3 ps, +13.0 ps
     - +127.6 ps, +13.0 ps
   * - ``clk`` registers and SRAM pins after the tree stage, SS
     - 280.8 to 337.6 ps, 56.8 ps
     - 280.3 to 339.2 ps, 58.9 ps
   * - global route WNS and hold WNS
     - +60.8 ps, +4.8 ps
     - +60.0 ps, +4.7 ps
   * - routed WNS and hold WNS, extracted, before the ECO
     - +65.1 ps, -0.3 ps (TNS -0.3 ps)
     - +53.5 ps, +2.2 ps
   * - router markers
     - 0
     - 0
   * - routed standard cells without taps, hold delay cells among them
     - 45,862, 2,480
     - 46,462, 2,278
   * - ``clk`` insertion and skew on the routed layout, flow's report, SS
       and FF
     - 239.6 to 294.5 ps, 54.9 ps; 164.1 to 205.7 ps, 41.6 ps
     - 239.4 to 296.8 ps, 57.4 ps; 159.5 to 209.8 ps, 50.3 ps
   * - SLVT share of the routed layout
     - 4.12%
     - 3.93%
   * - detailed route, time and peak memory
     - 7,559 s with 4 threads beside other runs, 22,732 MB
     - 4,056 s with 8 threads, 24,139 MB

The LANES 3 run stopped after the finish stage, so its ECO, which would
repair the 0.3 ps hold miss, sign-off and the own scripts were not run on
it. On the routed layout LANES 3 has 600 standard cells fewer than LANES 4,
so it comes no nearer the 50,000 cells that the block was sized for, and
LANES stays at 4. It also has 202 more hold delay cells. At the
frozen die it also starts at 53.52%, outside the 54% within 0.1 point that
``make check-floorplan`` holds.

Views
-----

``make views`` ran on final-2's layout after the ECO at ``9e32fbc``, and
``make check-views`` at ``eff1347`` passed every part:

.. code-block:: text

   check_views_lef: SIZE 209.574 x 167.67, 476 signal pins on their edges and reachable (free for at least 0.016 um from the outline, at clk), 24 supply pins at the bump sites
   check_views_gds: outline 209.574 x 167.67 and 500 pin shapes of 478 pins match the LEF on M4, M5, M9
   check_views_netlist: 46472 instances and 10692 flops as in the block less taps and fill, 16 chains of 10692 flops with scan_en at 1 connected
   check_views_liberty: the model meets every budget and agrees with the block at SS
   check_views_liberty: the model meets every budget and agrees with the block at FF
   check_views_sdc: the netlist, SDC and SPEF views time func as the block does at ss and ff
   check_views_sdc: the netlist, SDC and SPEF views time shift as the block does at ss and ff
   check_four_instances: the four instances meet setup and hold at SS
   check_four_instances: the four instances meet setup and hold at FF
   view checks passed: check-views-lef check-views-gds check-views-netlist check-views-liberty check-views-sdc check-views-chip

The Liberty models agree with the block's port timing within 0.9 ps at SS
and 0.8 ps at FF (``antenna_tready`` setup at both). The SDC check is new:
OpenSTA reads the netlist view, each mode's SDC view and the SPEF view with
the kit's Liberty files, and its worst setup and hold slack at SS and FF
equal the block's own timing of the database to 0.01 ps (``func`` SS
+53.50 and +22.74 ps, FF +297.93 and +2.24 ps), with the same count of
unconstrained endpoints (0 in ``func``, 8,951 in ``shift`` in both). On a
copy of the functional SDC view with a 1200 ps ``clk`` it fails as it
should:

.. code-block:: text

   FAIL func ss max: worst slack 312.50 ps in the views and 53.50 ps in the block

``make check-views-demo`` at ``eff1347`` damaged each view of final-2 in
turn, the functional SDC view among them, and ended in ``every view check
failed on its bad input, as it should``.

The four instances also met setup and hold at SS and FF with the 40.426 um
channel that the bump grid's 250 um pitch gives (``CHIP_SPACING=40.426``).

What was not checked
--------------------

- The global-route estimate of the nets that an ECO changes was not
  compared with their extracted parasitics, since no ECO with new cells was
  routed.
- The first start of the detailed route was stopped, as above. The second
  start ran from the same global route database with the same settings.
