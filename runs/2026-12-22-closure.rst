Closure at the frozen outline
=============================

route-3 (``e6491a6``) passed sign-off with a die of 1.2447:1, a clock tree
that the ECO still edited, and 5,569 hold delay cells. This record covers the
runs that fixed those at their causes and the whole run on the result:
closure-1 to closure-3 in a working tree, and final, ``make signoff
SIGNOFF_FLAGS=--record`` with 8 threads on a clean clone of ``aeadd40`` in an
empty build folder. Its ECO failed twice (below), and the ECO, sign-off and
own scripts ran again in the same folder at ``0b41e2d`` and ``3d8a482``,
which changed only the ECO script and its settings section; the content
stamps reran no other stage.

Outline
-------

The floorplan used to size the core from each synthesis, so any netlist
change moved the die. The die is now a constant of the flow settings, 209.574
x 167.670 um (1.24992:1, 35,139 um2), with the 2.16 um core margin around a
core of 205.254 x 163.350 um on the site and row grid. The netlist of the
one-pass ABC synthesis below starts at 53.97% in it. ``make check-floorplan``
holds the die to those constants and its ratio to 1.25 within 0.05%, and its
demonstration fails on another die. The bump sites, and with them sign-off's
power sources, did not move, since the same 50 um grid still fits inside
the smaller core.

The grid no longer gets supply pins where its straps reach the die edge
(``pdngen -dont_add_pins``). The abstract of route-3 carried 104 VDD and 102
VSS stubs there besides the 24 bump pads.

Synthesis
---------

ABC's speed script recovered area in five rounds and turned the prefix
trees of the wide adds into chains of 22 cells, which placement then closed
with SLVT. One mapping pass keeps them (runs/2026-12-22-adders.rst). Placed
WNS went from +0.5 to +133.4 ps at SS with ideal clocks, SLVT from 145 cells
to none, and the placed cells from 49,417 to 46,258 (taps and macros
included, route-3 against final).

Clock tree
----------

The tree stage now ends with the final tree. Three changes did it.

Scan chains in tree order. route-3's chains were cut by placement before
the tree existed, and 7,705 of its 10,676 links joined flops on different
leaves. Every link that carried a delay cell was one of those, many with the
capture flop clocked earlier, probably because the 5% derate on the leaves'
unshared clock path is not given back to hold (not checked path by path). The tree stage now sorts the flops by
their path of tree nets from the root, cuts the 16 chains from that order
with the same lengths, and stitches them again; synchronizer pairs stay
together and the ring chain keeps its lockup latch. Links between leaves
fell to 1,022, and the scan delay cells at global route from 3,137 to 13.

Delay buffers above the late gated registers. On this floorplan the tree
builder padded the gated branches of the DFT cells with delay buffers, and
the latest register came out at 353.4 ps at SS with a skew of 88.5 ps
(closure-2). The tree stage takes out the delay buffer nearest above the
latest register until it lies within 340 ps, which leaves 10 ps for routing.
Four came out:

.. code-block:: text

   latest register on clk: transform.dft.cells[11].accumulator[32]$_DFF_P_/CLK, 371.5 ps after the clock pin at SS
   delay buffer delaybuf_0_clk taken out
   ...
   latest register on clk: output_reorder.lane_0.ram_write_data[54]$_DFF_P_/CLK, 339.7 ps after the clock pin at SS
   delay buffers taken out: 4

SRAM clock leaf buffers. Each of the 12 SRAM and register file clock pins
gets a buffer of its own beside the pin, fed from the tree net above its
nearest register leaf that clocks it nearest the target: 30 ps before the
registers' mean arrival at SS, but no more than 60 ps before the latest
register. A second pass moves a pin one net up where the wire to its buffer
made it late. The ECO no longer changes a clock net, and says so in its log.
These buffers go in a session of their own (``flow/cts_sram.tcl``), because
OpenROAD keeps the parasitics of a net that ``remove_buffers`` destroys, and
a new net that reuses its slot stopped repair with EST-0104.

.. list-table:: ``clk`` insertion and skew at SS (FF), ps
   :header-rows: 1

   * - stage
     - route-3
     - closure-2
     - final
   * - tree, before repair
     - 274.7 to 325.7, 51.0 (189.1 to 223.7, 34.5)
     - 265.0 to 353.4, 88.5 (180.6 to 238.1, 57.5)
     - 265.0 to 322.8, 57.8 (180.6 to 218.4, 37.8)
   * - global route
     - 288.1 to 340.9, 52.8 (199.3 to 237.4, 38.1)
     - 276.6 to 369.9, 93.3 (189.4 to 251.8, 62.5)
     - 276.5 to 337.8, 61.3 (189.2 to 231.8, 42.5)
   * - routed, own script
     - 269.3 to 322.2, 52.9 (182.4 to 218.2, 35.8)
     - not routed
     - 230.4 to 319.8, 89.5 (158.1 to 216.4, 58.4)

The flow's report counts registers only, and gives 247.7 to 302.2 ps (54.6
ps) at SS on the routed layout of final. The own script also counts the 12
SRAM clock pins, and there the register file's ``wclk`` comes first at
230.4 ps, 39.8 ps before the registers' mean of 270.2 ps (sign-off). The
second and last pass moved its buffer one tree net up, to
``clknet_1_0_0_clk_regs``, and nothing timed it after the move. The SS skew
of 89.5 ps fails the 80 ps limit, and is listed in signoff/pending. The
passes must end with a timing of every pin, a move must be bounded by the
skew it leaves, and the flow's clock report should count the SRAM pins.

Hold delay cells
----------------

``make hold-cells`` counts the delay cells by the endpoint class they serve
(runs/2026-12-22-hold-classes.rst). At global route:

.. list-table:: delay cells at global route
   :header-rows: 1

   * - class
     - route-3
     - closure-2
     - final
   * - scan
     - 3,137
     - 18
     - 13
   * - SRAM (256x128)
     - 1,268
     - 1,546
     - 1,174
   * - register file (64x64)
     - 252
     - 140
     - 63
   * - input port
     - 286
     - 393
     - 350
   * - register to register
     - 407
     - 1,606
     - 983
   * - total
     - 5,350
     - 3,703
     - 2,583

The SRAM inputs still take about one delay cell each. The fakeram models
ask for 50 ps of hold at every corner, and with the constraints' 8 ps and
the 15 ps added during the global route repair that is more than the SRAM
clock can gain inside the skew window. The 15 ps stays: it covers the
99th percentile of the loss that route-3 measured from global route to the
routed layout (13.3 ps, worst 19.1). Register to register grew because the
one-pass synthesis has shorter short paths, and in closure-2 also because of
the late gated branches.

The routed layout of final has the same 2,583 delay cells (detailed routing
adds none), 13 scan, 1,174 SRAM, 63 register file, 350 input port and 983
register to register; its ECO added none. route-3 ended with 5,569.

LANES
-----

LANES stays at 4. The final layout has 46,802 standard cells, under the
50,000 the block was sized for, and LANES 3 takes cells away (about 1,000 at
route-3's count), so it cannot come nearer. No routed run at LANES 3 was
made.

ECO
---

The ECO no longer edits the clock tree. Its repair still times the nets it
changes from wire loads (EST-0027), and it now reports timing right after
the repair (``eco_repaired.txt``) beside the extracted report of its finish
stage, so the difference is visible. In final the first ECO found 19
endpoints under its 5 ps hold margin, none below 0, and put in 20 delay
cells. Its detailed route stopped after 9 minutes at a pin that no cell of
the ECO touched:

.. code-block:: text

   [ERROR DRT-1231] Pin transform.dft.cells\[10\].holds\[0\].stored\[20\]$_DFF_P_/SE does not have access point

The second version destroys that pin's net's wires too and routes again. It
routed, but 60 iterations ended at 364 markers (330 metal spacing, 22
shorts, 12 end-of-line and 1 cut spacing, most in the west, in the input
port region) after 78 minutes. The third version repairs hold to 0 ps, on the
routed layout's own SPEF, which sign-off's timing matched in route-3. It
found no endpoint to repair, changed no net and did not route (88 s). The
retry after DRT-1231 stays in the script but has not produced a clean route;
an ECO that does add cells still needs a router confined to its nets, which
``detailed_route`` does not offer, and was not tried.

Final run
---------

Sign-off ends in ``SIGNOFF PASS amalthea_ulbf: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. The project's own scripts
end in ``own checks failed: clock-tree fanout``: scan shift (16 chains of
668 to 669 flops), four-state reset, SLVT share (3.92%) and latency (13
cycles for every RE at 1, 5 and 16 layers) pass. The clock tree fails at SS
as above. The fanout script finds
``antenna_input.half_register.replica[0].stage[0]`` driving 25 loads, over
24: the one-pass synthesis reads that replica bit in 24 gates, where the
earlier mapping used fewer, and buffers do not count. Both stand in
signoff/pending.

.. list-table:: timing, sign-off (ps)
   :header-rows: 1

   * - mode and corner
     - route-3, setup / hold
     - final, setup / hold
   * - ``func`` SS
     - +15.4 / +15.1
     - +38.7 / +25.7
   * - ``func`` TT
     - +233.1 / +8.0
     - +270.9 / +12.0
   * - ``func`` FF
     - +285.1 / +4.2
     - +315.3 / +0.8
   * - ``shift`` SS
     - +765.0 / +12.7
     - +736.6 / +2.3
   * - ``shift`` TT
     - +818.9 / +8.0
     - +804.7 / +4.2
   * - ``shift`` FF
     - +848.3 / +4.2
     - +840.6 / +0.8

TNS is 0 in every mode and corner of both runs.

.. list-table:: other figures
   :header-rows: 1

   * - figure
     - route-3 (``e6491a6``)
     - final
   * - die
     - 210.708 x 169.290 um, 35,671 um2
     - 209.574 x 167.670 um, 35,139 um2
   * - placed standard cells (sign-off), hold delay cells
     - 53,097, 5,569
     - 46,802, 2,583
   * - SLVT share (own script)
     - 4.36%
     - 3.92%
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
   * - static IR drop, VDD and VSS
     - 1.50%, 2.47%
     - 1.50%, 2.47%
   * - power at TT on the workload (estimate)
     - 125.7 mW, 88.4 in the SRAM models
     - 123.9 mW, 88.4 in the SRAM models
   * - clock slew at TT (sign-off)
     - 47.9 ps
     - 41.7 ps
   * - DRC on the sampled windows
     - 0 (188,363 stock markers not judged)
     - 0 (181,446 stock markers not judged)

.. list-table:: time and peak memory of each stage, 8 threads
   :header-rows: 1

   * - stage
     - route-3
     - final
   * - synthesis
     - 69 s
     - 39 s, 451 MB
   * - floorplan, scan, power grid
     - 57 s
     - 64 s, 1,267 MB
   * - global placement
     - 151 s
     - 191 s, 1,084 MB
   * - placement
     - 174 s
     - 137 s, 2,044 MB
   * - clock tree (two sessions in final)
     - 139 s
     - 86 s + 147 s, 1,609 MB
   * - global route
     - 229 s
     - 262 s, 2,222 MB
   * - detailed route
     - 3,453 s, 25,496 MB
     - 3,930 s, 24,103 MB
   * - finish
     - 95 s
     - 101 s, 2,884 MB
   * - ECO
     - 2,965 s, 28,043 MB
     - 88 s, 2,553 MB (the two failed versions took 828 s and 4,662 s,
       26,147 MB)
   * - ECO finish
     - 104 s
     - 94 s, 2,885 MB

route-3's peak memory was recorded only by the router (``DRT-0267``); the
stage runner records it for every stage since ``eb12def``.

CI
--

``.ci/run`` on a clean clone with an empty HOME and 4 threads passed 8 of 8
steps at ``93396ab`` (about 20 minutes) and again at ``ecb6811``, the commit
that added this record.

What was not checked
--------------------

- The SS clock skew and the one register over 24 loads fail the project's
  own scripts, as above.
- No routed run at LANES 3 was made.
- The ECO's detailed route after DRT-1231 did not come out clean, and no
  ECO with new cells has routed in this flow since route-3.
- The ECO's wire-load estimate of changed nets was not compared with
  global-route parasitics, since the final ECO changed no net.
- The clock tree check of the flow (``report_clock_arrivals``) leaves the
  SRAM clock pins out, so the tree stage did not see the skew that the own
  script found.

Views
-----

``make views`` ran on final's layout after the ECO at ``1ad80f0``, with the
Liberty models that carry the block's derate. The first ``make check-views``
printed "Nothing to be done" for its Liberty and chip parts and passed: the
guard in ``flow/views_timing.mk`` against a second inclusion tested the
variable that ``flow/views.mk`` sets before it includes the file, so the
whole fragment was skipped. With its own guard (``79e1cc0``) the Liberty
check failed on one row only:

.. code-block:: text

   FAIL clk: mean arrival 275.4 ps from the model's clock tree paths and 270.2 ps in the block

The check took the midpoint of the model's earliest and latest clock tree
paths as the mean, which the register file pin at 230.4 ps pulls away from
it. The model states its mean (``mean_clock_arrival``), and the check now
reads it (``26b3515``). Every port agreed within 1.2 ps at both corners.
``make check-views`` at ``26b3515`` then passed every part:

.. code-block:: text

   check_views_lef: SIZE 209.574 x 167.67, 476 signal pins on their edges and reachable (free for at least 0.016 um from the outline, at clk), 24 supply pins at the bump sites
   check_views_gds: outline 209.574 x 167.67 and 500 pin shapes of 478 pins match the LEF on M4, M5, M9
   check_views_netlist: 46812 instances and 10691 flops as in the block less taps and fill, 16 chains of 10691 flops with scan_en at 1 connected
   check_views_liberty: the model meets every budget and agrees with the block at SS
   check_views_liberty: the model meets every budget and agrees with the block at FF
   check_four_instances: the four instances meet setup and hold at SS
   check_four_instances: the four instances meet setup and hold at FF
   view checks passed: check-views-lef check-views-gds check-views-netlist check-views-liberty check-views-chip

On a copy of the SS model whose stated mean of ``clk`` was moved 20 ps late,
the check fails as it should (at ``26b3515``):

.. code-block:: text

   FAIL clk: mean arrival 290.2 ps from the model's clock tree paths and 270.2 ps in the block
   check_views_liberty: 1 failures at SS

The message now says "in the model", since the figure no longer comes from
the clock tree paths when the model states it. The SDC and SPEF views are
not checked.
