Hold delay cells by endpoint class
==================================

Hold is repaired with the kit's delay cells from the clock tree stage on,
and route-3 (flow and RTL of ``e6491a6``) ends its ECO with 5,569 of them in
53,097 standard cells, all ``HB4xp67_ASAP7_75t_L``. ``make hold-cells``
(``flow/hold_cells.tcl`` as committed in ``e734171``) follows each delay cell
forward through buffers, inverters and other delay cells to the endpoints it
serves and back to the driver that starts its chain. It then counts the cell
under the first class that matches: scan (a scan flop's ``SI``, or a chain
from ``scan_in``), SRAM (an input of a ``fakeram_256x128`` or a
``fakeregfile_64x64``), input port, output port, and register to register.

We ran it with 4 threads on four databases of route-3, each timed with the
parasitics of its own stage: the placement estimate for ``7_cts.odb``, the
global route guides saved in ``8_global_route.odb``, and the finish and ECO
SPEF for ``final.odb`` and ``eco_final.odb``. Each run took 46 to 78
seconds. For the global route database, the timing read back from the
guides gave the same worst hold slack (+3.2 ps) and clock arrivals as the
flow's own report of that stage.

Classes
-------

.. list-table::
   :header-rows: 1

   * - class (delay cells)
     - clock tree
     - global route
     - routed
     - after the ECO
   * - scan
     - 2,889
     - 3,137
     - 3,137
     - 3,265
   * - SRAM, ``fakeram_256x128``
     - 1,107
     - 1,268
     - 1,268
     - 1,268
   * - SRAM, ``fakeregfile_64x64``
     - 243
     - 252
     - 252
     - 252
   * - input port
     - 282
     - 286
     - 286
     - 287
   * - output port
     - 0
     - 0
     - 0
     - 0
   * - register to register
     - 308
     - 407
     - 407
     - 497
   * - total, equal to the HB* instances
     - 4,829
     - 5,350
     - 5,350
     - 5,569
   * - area (um2)
     - 492.9
     - 546.0
     - 546.0
     - 568.4
   * - endpoints served
     - 5,351
     - 5,667
     - 5,667
     - 5,888
   * - cells shared between classes
     - 698
     - 819
     - 819
     - 823

Scan takes 59% of the cells. Most shared cells drive both the next scan
input and a functional load of the same flop, which is either a register
(422 after the ECO) or the write data of an SRAM (389). Those count as
scan, so the SRAM classes hold fewer cells than the SRAM inputs take.
From the routed layout to the ECO, scan grew by 128 cells, register to
register by 90 and the input ports by one, which together are the ECO's
219 cells. No delay cell serves an output port. From the report after the
ECO:

.. code-block:: text

   class                            delay cells   area um2  endpoints
   scan                                    3265     333.23       3120
   sram fakeram_256x128                    1268     129.41       1096
   sram fakeregfile_64x64                   252      25.72        152
   input port                               287      29.29        281
   output port                                0       0.00          0
   register to register                     497      50.72       1239
   total                                   5569     568.37       5888

Scan links and clock leaves
---------------------------

Every scan link that carries a delay cell joins two flops on different
clock leaf nets, and none of the 2,971 links within one leaf carries one.
Skew here is the capture flop's clock arrival minus the launch flop's,
midway between early and late as in the flow's clock report. The routed
layout gives:

.. code-block:: text

   launch and capture on the same leaf net: 0, on different leaf nets: 2984
   skew at FF                               2984 links  min  -18.7  p5   -9.2  median    3.8  mean    3.9  p95   15.3  max   26.1 ps
   skew at SS                               2984 links  min  -25.3  p5  -12.5  median    4.9  mean    6.2  p95   26.3  max   41.0 ps

and the layout after the ECO, with the links between different leaves that
carry no delay cell for comparison:

.. code-block:: text

   launch and capture on the same leaf net: 0, on different leaf nets: 3110
   skew at FF                               3110 links  min  -17.4  p5  -10.7  median    3.7  mean    3.4  p95   15.2  max   25.6 ps
   skew at SS                               3110 links  min  -29.4  p5  -15.6  median    4.2  mean    5.3  p95   26.2  max   40.6 ps
     other leaf, without delay cells        4594 links  min  -26.5  p5  -14.1  median   -0.5  mean   -2.3  p95    2.3  max   13.6 ps

Some delayed links have the capture clock up to 19 ps earlier, so the
midway skew does not explain them alone. Hold compares the late capture
clock with the early launch clock, and between two leaves the 5% derates
on the branches after their common point are not given back by the
reconvergence credit. We take that to be what these links pay for, but it
was not traced path by path.

The chains are ordered by placement before the tree exists. Of the 10,676
links between consecutive members of the 16 chains, 7,705 join different
leaf nets. At FF after the ECO, 720 go from a later-clocked leaf to one
clocked more than 10 ps earlier and 714 the other way, which leaves the
capture flop later. The one link that crosses between ``ring_clk`` and
``clk``, at the lockup latch of chain 9, is left out of the skews. Chain by
chain, after the ECO:

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - links
     - 668
     - 667
     - 667
     - 667
     - 667
     - 667
     - 667
     - 667
     - 667
     - 668
     - 668
     - 668
     - 667
     - 667
     - 667
     - 667
   * - on different leaves
     - 540
     - 502
     - 521
     - 475
     - 534
     - 507
     - 528
     - 520
     - 527
     - 519
     - 492
     - 499
     - 385
     - 383
     - 379
     - 394
   * - launch later by more than 10 ps
     - 16
     - 108
     - 99
     - 36
     - 61
     - 75
     - 46
     - 31
     - 30
     - 22
     - 28
     - 46
     - 17
     - 30
     - 17
     - 58
   * - with delay cells
     - 395
     - 180
     - 153
     - 211
     - 199
     - 207
     - 174
     - 193
     - 203
     - 163
     - 342
     - 277
     - 67
     - 106
     - 121
     - 119

SRAM inputs
-----------

The hold slack at FF was taken at the 1,260 data, address and control pins
of the ten SRAMs. The 128 ``wmask_in`` pins of the register files are tied
high and are not timed. At global route, and then routed:

.. code-block:: text

   all 1260 pins: worst 20.2 ps, p1 22.3, p5 28.4, median 40.2
   all 1260 pins: worst 16.8 ps, p1 20.8, p5 24.6, median 34.9

The routed layout loses slack against global route mostly at the write data
of the ``input_window`` RAMs:

.. code-block:: text

   Hold slack lost at FF since 8_global_route (build/checks/8_global_route/sram_hold.tsv), 1260 pins
   worst 19.1 ps, p99 13.3, p95 10.3, mean 5.0, median 5.4, pins losing more than 5 ps 690
   mean loss from the clocks 2.1 ps, from the data path 2.5 ps, from the rest 0.4 ps
   largest losses (slack before and after, loss from the clocks and the data path):
       19.1 ps  fakeram_256x128    input_window.ram_b0.ram/wd_in[7]       42.2 ->   23.1  clocks   6.3  data  12.7
       18.3 ps  fakeram_256x128    input_window.ram_b1.ram/wd_in[7]       40.2 ->   21.9  clocks   5.4  data  12.7
       17.8 ps  fakeram_256x128    input_window.ram_b0.ram/wd_in[4]       47.6 ->   29.8  clocks   6.3  data  11.3
       17.4 ps  fakeram_256x128    input_window.ram_b0.ram/wd_in[19]      51.3 ->   34.0  clocks   2.5  data  14.7
       17.0 ps  fakeram_256x128    input_window.ram_b1.ram/wd_in[4]       46.1 ->   29.1  clocks   5.5  data  11.4

The ten largest losses are all at ``wd_in`` bits 2, 4, 7, 19 and 35 of
``input_window.ram_b0`` and ``ram_b1``, and come mostly from a faster data
path (10 to 15 ps) with 1.7 to 6.3 ps from the clocks.

By group of pins, the write data lose most on average (8.5 ps at
``input_window.ram_a0``, 7.2 at ``output_reorder.ram_3``, 4.1 to 6.5 at the
other fakeram RAMs). Most of the register files' address and enable pins
gain slack, up to 8.2 ps on average at the ``waddr_in`` of ``ram_high``.
The 15 ps of extra hold uncertainty that global route repair gives the
SRAM inputs covers the 99th percentile of the loss but not the worst pins.
Those had 40 to 51 ps at global route and keep 22 to 34 ps, so none came
near zero. After the ECO the worst SRAM slack is 16.7 ps. The register
files gain another 2 to 4 ps (``ram_high``) and 14 to 16 ps (``ram_low``)
on average, because the ECO put their clock pins on a copy of the leaf
buffer, which reaches them 2 to 4 ps (``ram_high``) and 13 ps
(``ram_low``) earlier at FF.

The SRAM clock pins are clocked later than the mean register. Arrivals
against the mean of ``clk`` (280.0 ps at SS and 190.3 ps at FF routed,
280.3 and 190.5 after the ECO):

.. list-table::
   :header-rows: 1

   * - pin
     - routed, SS (ps)
     - routed, FF (ps)
     - after the ECO, SS (ps)
     - after the ECO, FF (ps)
   * - ``descriptor_fifo.ram_high.ram/wclk``
     - +23.2
     - +16.1
     - +20.3
     - +13.9
   * - ``descriptor_fifo.ram_high.ram/rclk``
     - +23.9
     - +16.9
     - +19.4
     - +13.1
   * - ``descriptor_fifo.ram_low.ram/wclk``
     - +27.7
     - +23.1
     - +15.7
     - +9.9
   * - ``descriptor_fifo.ram_low.ram/rclk``
     - +28.5
     - +23.8
     - +16.6
     - +10.7
   * - ``input_window.ram_a0.ram/clk``
     - +14.4
     - +11.6
     - +14.3
     - +11.5
   * - ``input_window.ram_a1.ram/clk``
     - +15.6
     - +12.3
     - +15.4
     - +12.1
   * - ``input_window.ram_b0.ram/clk``
     - +9.6
     - +6.7
     - +9.5
     - +6.5
   * - ``input_window.ram_b1.ram/clk``
     - +12.0
     - +8.1
     - +11.8
     - +8.0
   * - ``output_reorder.ram_0.ram/clk``
     - +9.1
     - +6.9
     - +9.0
     - +6.8
   * - ``output_reorder.ram_1.ram/clk``
     - +12.4
     - +11.7
     - +12.3
     - +11.6
   * - ``output_reorder.ram_2.ram/clk``
     - +11.0
     - +9.4
     - +10.9
     - +9.3
   * - ``output_reorder.ram_3.ram/clk``
     - +10.5
     - +8.3
     - +10.4
     - +8.2

At global route the fakeram clock pins were 2.1 to 9.8 ps after the mean
at FF, and routing moved them 2.5 to 5.8 ps later against it.

Bad input
---------

``make hold-cells-demo`` on ``eco_final.odb`` disconnects the output of the
first delay cell and passes only if the script fails on the copy:

.. code-block:: text

   checks_demo: the output of hold4632 (HB4xp67_ASAP7_75t_L) is left floating
   FAIL hold4632 (HB4xp67_ASAP7_75t_L) drives no endpoint
   FAIL hold4633 (HB4xp67_ASAP7_75t_L) has no driver behind its input
   FAIL 5567 delay cells classified, against 5569 HB* instances
   hold-cells-demo: the check failed on the bad input, as it should

What was not checked
--------------------

The skews use the midway arrivals, not the late and early arrivals that a
hold check compares. The loss of SRAM slack is split into clocks, data path
and the rest (hold time, uncertainty, reconvergence credit) from the worst
path to each pin, and that path can start at another flop in each stage.
SRAM slack was taken at FF only. The script does not judge any of these
figures, and it fails only on cells that it cannot classify or count.
