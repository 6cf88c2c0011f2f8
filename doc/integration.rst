Amalthea-ULBF integration notes
===============================

The chip carries four instances of ``amalthea_ulbf``, one per polarization on
each of two 100 MHz carriers, chained on one register ring. Each instance is
a flat hard macro with its own clock trees, power grid and scan chains. The
chip places it on its bumps, brings both clocks to pins at the south edge and
routes to its pins from the channels around it. The ports and their timing
budgets are listed in the interface document, and the function in the block
specification.

Figures that come from a layout are given for run final-2, the signed-off
layout of release 1.0 (flow of ``85624a7`` with the ECO of ``9e32fbc``),
whose views ``make views`` wrote at ``9e32fbc``. They are sign-off's and the
project's scripts' of that run (runs, record "Run final-2"). Run final-2
passes sign-off and every one of the project's scripts.

Placement
---------

Outline and pins
~~~~~~~~~~~~~~~~

The die is 209.574 x 167.670 um (35,139 um2, 1.2499:1), fixed at RTL freeze
in the flow settings, with its origin at the south-west corner. The core sits
2.16 um inside the outline on every side, so no cell of the block comes
nearer the outline than that. The eight SRAMs fill a band along the north
edge, the two register files sit in the south-west, and the logic fills the
south band next to the pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span (um from the south-west corner)
   * - west
     - ``descriptor_*`` (131)
     - M4
     - y = 2.16 to 41.92
   * - west
     - ``antenna_*`` (135)
     - M4
     - y = 41.92 to 82.84
   * - east
     - ``layer_*`` (139)
     - M4
     - y = 2.16 to 82.84
   * - south
     - ``clk``
     - M5
     - x = 5.15, on the M5 track nearest 3 um inside the core's west edge
   * - south
     - ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, ``scan_in``, ``scan_out`` (70)
     - M5
     - x = 8.16 to 205.25

The north edge has no pins. The pin placer puts each pin somewhere in its
span, and the LEF gives the exact shapes.

Orientation
~~~~~~~~~~~

The block must be placed R0. Any other orientation moves ``clk`` away from
the south-west corner, where the chip's clock spine ends. MY would put it at
the south-east corner, MX at the north-west and R180 at the north-east, and
MY and R180 would also swap the stream pins between the west and east
edges. The four-instance
check (section Register ring) places every instance R0.

Halo
~~~~

We ask for a placement halo of 2 um around the outline, the same keep-out
that the block gives its own macros. The block's pin wiring on M2 to M5
reaches the outline, its M8 straps run to the west and east edges and its M9
straps to the north and south edges. Chip cells and wires must keep the
layer's spacing from the outline on every layer, and the west, east and south
edges need room for the chip's wires to the 476 signal pins.

Bump grid
~~~~~~~~~

The supply pins are M9 pads, each 2 um wide (one M9 strap) and 16 um long in
y, centred on a bump site. The block's grid assumes bumps at a 50 um pitch
for each rail, with the VSS array offset from the VDD array by 25 um in x and
in y. In block coordinates the pad centres are:

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - pads
   * - ``VDD``
     - 25, 75, 125, 175
     - 25, 75, 125
     - 12
   * - ``VSS``
     - 50, 100, 150, 200
     - 50, 100, 150
     - 12

The block must be placed with its origin 25 um west and 25 um south of a VDD
bump site, so that every pad lands on a bump of its own rail. Instances are
then a multiple of 50 um apart. For example, four instances in a row at a
250 um pitch leave 40.4 um between neighbours, and two rows at a 200 um pitch
leave 32.3 um. A chip bump grid with another pitch or offset needs the
block's grid and pads built again.

Routing over the block
----------------------

The chip routes no wire over the block. The block's signals use M1 to M7
across the whole outline, and M8 and M9 carry its power grid only. The
abstract has obstructions on all nine layers, and the chip treats the outline
as blocked on each of them. M8 has horizontal straps 2 um wide, a VDD and a
VSS strap every 5 um, across the full width. M9 has vertical straps 2 um wide across the full height, with VDD
at x = 25 um plus multiples of 10 um and VSS halfway between, and the pads
sit on these straps. The chip's supply therefore reaches the block only
through the bumps above the pads, and the chip's signals pass the block in
the channels beside it.

Power
-----

The block is fed at its pads and nowhere else. Sign-off checks the static IR
drop with the supply applied at three points of each pad (its centre and 6 um
either side), against 3% per rail, and the block uses the whole 3%. Any drop
above the pads, in the bumps, the package or a chip grid, is the chip's and
is not part of that 3%. Power is taken at TT on the workload run of the
testbench, which sends sustained two-offset 16-layer PRBs.

.. list-table::
   :header-rows: 1

   * - figure
     - final-2
   * - power at TT on the workload
     - 123.8 mW (estimate)
   * - of which in the SRAM models
     - 88.4 mW (estimate)
   * - static IR drop on ``VDD``
     - 1.50% (estimate)
   * - static IR drop on ``VSS``
     - 2.47% (estimate)

The kit's ``fakeram_256x128`` and ``fakeregfile_64x64`` are
abstract models with one typical view for every corner and no layout. The
SRAM power is taken from them, so it is an estimate, and so are the total and
the IR drop, which include it.

Clocks
------

``clk`` enters on M5 at the south-west corner, where the chip's clock spine
ends, and ``ring_clk`` on M5 further east along the south edge. Each pin
drives a tree of its own inside the block, built from the pin, so the chip
delivers each clock to its pin and no further. In ``func``, ``clk`` runs at
941 ps and ``ring_clk`` at 10 ns, asynchronous to ``clk``. Every path
between the two domains ends in a synchronizer or in a word that a
synchronized handshake qualifies, so the chip needs no phase relation between
them. ``shift`` is described under Scan.

The port budgets count from the mean arrival of each clock at the block's
registers, after the insertion delay of the block's tree (block
specification, section Clock tree). The chip must clock the neighbours of
each port (antenna source, descriptor source, packer and ring master) that
much later than the block's clock pin, at SS and at FF. In other words, the
chip balances its tree against the mean arrival in the table below.

.. list-table::
   :header-rows: 1

   * - figure
     - final-2
   * - ``clk`` pin centre (x, y)
     - (5.148, 0.042) um
   * - ``ring_clk`` pin centre (x, y)
     - (109.260, 0.042) um
   * - ``clk`` mean register arrival, SS
     - 269.0 ps
   * - ``clk`` mean register arrival, FF
     - 183.5 ps
   * - ``ring_clk`` mean register arrival, SS
     - 135.7 ps
   * - ``ring_clk`` mean register arrival, FF
     - 84.1 ps
   * - ``clk`` insertion and skew, SS
     - 252.2 to 312.4 ps, 60.2 ps
   * - ``clk`` insertion and skew, FF
     - 167.8 to 221.3 ps, 53.5 ps
   * - ``ring_clk`` skew, SS and FF
     - 6.7 ps and 8.1 ps
   * - ``mean_clock_arrival`` of ``clk`` in the Liberty models, SS and FF
     - 262.6 ps and 180.2 ps after the pin
   * - ``mean_clock_arrival`` of ``ring_clk`` in the Liberty models, SS and
       FF
     - 117.4 ps and 75.4 ps after the pin

The pin centres come from the LEF view. The mean arrivals are sign-off's
reference for the budgets (its ``clocks`` check). They count from the clock
source through the ``BUFx4_ASAP7_75t_R`` that drives the pin in the block's
timing, which is why they lie above the figures that the Liberty models
state after the pin. Insertion and skew are from the project's clock tree
script in ``make own-checks`` and include the SRAM clock pins.

Port timing and the Liberty models
----------------------------------

The budgets are listed in the interface document (section Port timing). Each
is the share of the cycle used outside the block, counted from the mean
arrival above, with every input driven by a ``BUFx4_ASAP7_75t_R`` and every
output loaded with 5 fF. The chip must meet them on the neighbours' side with
that drive and at most that load.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - used for
   * - ``amalthea_ulbf_ss.lib``
     - SS
     - setup, and slew at the pins
   * - ``amalthea_ulbf_ff.lib``
     - FF
     - hold

Each model was written in a session of its own corner, so the FF model has
the fast clock-to-output. There is no TT model and no model of ``shift``. A
chip timer should read the models as follows:

* Each clock pin states the mean register arrival after the pin
  (``mean_clock_arrival``) and the late and early arrival of the register
  that sign-off counts the port budgets from. The chip balances its tree
  against the mean and counts the budgets from the reference.
* The setup and hold arcs hold the block's 5% derate (10% on the SRAM
  models) already, so the chip derates only the delays of its own cells and
  wires. Clock-to-output and clock tree arcs are nominal, for the chip to
  derate as it derates its own cells.
* Every signal pin has the kit's 320 ps transition limit, and every output
  a capacitance limit from its output buffer. ``VDD`` and ``VSS`` are power
  and ground pins.
* The SRAM arcs are typical in both models, so any path through an SRAM is
  an estimate.

``rst_n``, ``ring_rst_n``, ``scan_en`` and the scan ports have no budget in
``func``. The resets are asynchronous and each feeds only its own
synchronizer, ``scan_en`` is static, and the scan ports are bounded to one
``clk`` period inside the block with no hold check.

The SDC views are the block's own constraints of ``func`` and ``shift``. The
timer wrote them after the clock tree, with the clocks propagated and the
budgets' reference register named, so that they read in OpenSTA without the
sign-off tool. They describe the block's timing on its own, and the chip
times the block through the Liberty models.

Register ring
-------------

The ring master drives ``ring_in`` of the first instance, each ``ring_out``
drives ``ring_in`` of the next instance, and ``ring_out`` of the last returns
to the master. The instances are addressed by hop count in chain order.

.. list-table::
   :header-rows: 1

   * - instance
     - ``ring_in`` from
     - hop count
   * - first
     - ring master
     - 0
   * - second
     - first instance
     - 1
   * - third
     - second instance
     - 2
   * - fourth
     - third instance
     - 3

A message for an instance leaves the master with that hop count and done at
0, and it comes back with done at 1 and hop at 0 once the instance has acted.
A message with a hop count of 4 or more comes back with done at 0 and its
hop count reduced by 4. For example, a write of shift 5 to the third instance
is the header 0x2400 (hop 2, write, address 0x00) followed by the data word
0x0005. The first two instances pass it with hop 1 and then 0, the third
loads its ``shift`` and sets done, and the header returns as 0x0C00.

Each node passes a word on three ``ring_clk`` cycles after it arrives, so a
message is back at the master 12 cycles after it left, plus any registers the
chip places between instances. A message is two words followed by at least
one idle cycle, which allows at most one message per three cycles.
``tests/run_ring_chain.sh`` runs four chained instances that each take their
own shift (testbench notes, section Own benches).

After a ring reset a node drops every word until it has seen an idle cycle.
It counts an idle cycle that it samples at the 5th ``ring_clk`` edge after
``ring_rst_n`` rises (interface document, section Figures set by the RTL), so
the master keeps ``ring_in_valid`` low through that edge, counted from the
last instance to leave reset, and for one cycle more because the release is
asynchronous. A message sent earlier is dropped at some node and never
returns, and the master sends it again. No node further on can act on it with
a hop count meant for another node.

Four instances on the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views-chip`` builds the four instances from the LEF and Liberty
views alone, chains them on the ring and times them at SS and FF (Hand-off
timing checks, section Four instances on the register ring). It places them
R0 in a row, west to east in ring order, with a 20 um channel between
neighbours and one ``BUFx4_ASAP7_75t_R`` halfway along each hop. On the
views of run final-2 it met setup and hold everywhere, and the hop between
two instances had 350.5 ps of hold slack at SS and 188.8 ps at FF. It
assumes that the chip does the following:

* clocks the neighbours of every port at the block's mean arrival after its
  clock pin, as in the Clocks section,
* delivers ``ring_clk`` to neighbouring instances with less skew than the
  hold slack of the hop between them, less the chip's own margin,
* routes each hop in the channel south of the row and buffers it once
  halfway with a ``BUFx4_ASAP7_75t_R`` or stronger, so that no ``ring_in``
  pin or repeater input sees more than 320 ps of slew,
* meets the budgets of the interface document with the drive and load given
  there, and
* keeps the margin that the Liberty check shows the models lack.

The hold slack of a hop, the slews and the hop lengths that were run are
given in that document (section What the chip must provide). On the frozen
die the bump grid puts neighbours in a row 250 um apart, a channel of
40.426 um. The check run at that channel (``CHIP_SPACING=40.426``) on the
same views met setup and hold at SS and FF, with 263.0 um hops, 366.0 ps and
199.9 ps of hold slack on each hop, and at most 191.5 ps of slew at a
repeater or ``ring_in`` pin.

Resets
------

Each reset is synchronized inside the block and then reaches the registers
synchronously through a tree of replicated registers. The chip can assert
and release ``rst_n`` and ``ring_rst_n`` without regard to the clocks, but
each clock must run while its reset is low. A reset is sampled when it is
held low for two cycles of its clock, and the recovery times in the interface
document (section Figures set by the RTL) hold for a reset of at least 8
cycles. The two resets are independent.

.. list-table::
   :header-rows: 1

   * - reset alone
     - cleared
     - kept
     - seen outside
   * - ``rst_n``
     - datapath, windows, descriptor FIFO, output buffer, counts
     - ring and the ``shift`` setting
     - ``antenna_tready``, ``descriptor_tready`` and ``layer_tvalid`` low, a
       PRB leaving the layer port cut off without ``layer_tlast``, each input
       discarding through its next tlast, and the written shift back before
       the first PRB
   * - ``ring_rst_n``
     - ring node, ``shift`` (to 0) and the status copies on the ring side
     - compute side and its counts
     - ring words dropped, then shift 0 from the next PRB start after the next
       settings exchange

After its reset the compute side starts no PRB until a settings exchange has
completed, and the ring side does not answer while it is in reset. At power
up we therefore bring the block out of reset in this order:

1. Start both clocks with ``scan_en`` at 0, and hold both resets low for at
   least 8 cycles of their clocks.
2. Release ``ring_rst_n``, keep the ring idle as described in the Register
   ring section, then write ``shift`` to each instance and read it back.
3. Release ``rst_n``. The first PRB then uses the written shift.

If ``rst_n`` is released first, the first PRBs use the shift of 0 until the
write has crossed in a later exchange. The packer should be reset with the
compute side of the block, or accept a PRB that ends without ``layer_tlast``
and start again at the next beat.

Scan
----

The block has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. They
hold every flop of the block and one lockup latch, and the SRAMs are not on
them. In ``shift``, ``scan_en`` is 1 and both ``clk`` and ``ring_clk`` carry
the tester's 100 MHz clock, from one source and in phase, since the
constraints of ``shift`` time both pins on the same edge. The port budgets of
``shift`` are in the interface document (section Port timing). The flops
shift on the rising edge from SI to QN, so each flop inverts the scan data.

One chain starts with the ``ring_clk`` flops, which take its ``scan_in`` on
``ring_clk``. It then passes through the lockup latch ``scan_lockup``
(``DLLx1_ASAP7_75t_R``), which is clocked by ``ring_clk`` and passes its
input while that clock is low, and ends in ``clk`` flops. The latch holds the
data for half a shift cycle, which covers the later arrival of ``clk`` inside
the block (the mean arrivals in the Clocks section) and any difference
between the two pins that stays well under 5 ns.

``scan_en`` must be a static 0 in ``func``. It opens every clock gate, so a
pulse in ``func`` scrambles the state of the block. While it is 1 the SRAM
chip enables and the register file port enables are held off. In ``func``
the chip may tie ``scan_in`` to either level, and ``scan_out`` carries no
meaning.

.. list-table::
   :header-rows: 1

   * - figure
     - final-2
   * - scan flops
     - 10,692
   * - chain lengths
     - 668 to 669 flops
   * - chain with the ``ring_clk`` flops
     - chain 9, 162 ``ring_clk`` flops, the lockup latch, then 506 ``clk``
       flops, in clock tree order

The figures come from the scan description that ``make views`` traced from
the layout of run final-2.

Scan description
~~~~~~~~~~~~~~~~

``amalthea_ulbf_scan.txt`` lists each chain from ``scan_in`` to ``scan_out``
in shift order, with instance names as in the netlist view. Lines starting
with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``design NAME``
     - the block, ``amalthea_ulbf``
   * - ``scan_enable PORT VALUE``
     - ``scan_en 1``
   * - ``chains COUNT``
     - 16
   * - ``chain INDEX``
     - starts a chain
   * - ``scan_in PORT``, ``scan_out PORT``
     - the chain's ports
   * - ``length FLOPS``
     - flops in the chain, the latch not counted
   * - ``segment CLOCK FLOPS``
     - the next FLOPS flops are clocked by the port CLOCK
   * - ``flop INSTANCE MASTER``
     - one scan flop
   * - ``lockup INSTANCE MASTER CLOCK``
     - the lockup latch and the clock port that clocks it
   * - ``end``
     - ends the chain

Chain 9 of run final-2 reads:

.. code-block:: text

   chain 9
   scan_in scan_in[9]
   scan_out scan_out[9]
   length 668
   segment ring_clk 162
   flop ring_node.symbol_drop_count[13]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L
   ...
   flop settings_sync.request_synchronizer.second_stage$_DFF_P_ SDFHx1_ASAP7_75t_L
   lockup scan_lockup DLLx1_ASAP7_75t_R ring_clk
   segment clk 506
   flop output_reorder.lane_3.ram_write_data[41]$_DFF_P_ SDFHx1_ASAP7_75t_L
   ...
   flop output_reorder.queue_0.entry[0].data[1]$_DFF_P_ SDFHx1_ASAP7_75t_L
   end

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - checked against
   * - GDS
     - layout of the block, without layout for the ten macros
     - the LEF: outline, and every pin shape with its label
   * - LEF
     - outline, pins, bump pads and obstructions for chip placement and
       routing
     - the frozen die of the flow settings, the pin edges and layers of the
       floorplan, the bump sites of the power grid, and a free path past the
       obstructions to every signal pin
   * - Liberty
     - timing models at SS and FF, each for setup and hold
     - the block's own port timing of the routed layout at both corners
       (``check-views-liberty``), and four instances on the ring
       (``check-views-chip``)
   * - netlist
     - scan-inserted gate-level netlist without taps and fill
     - the block database: cells of each type, and every chain of the scan
       description connected from ``scan_in`` to ``scan_out``
   * - scan description
     - the 16 chains with their ports, flops in shift order, lockup latch,
       segment clocks and ``scan_en`` at 1
     - the block database, whose nets it is traced from, and the chain order
       that the clock tree stage wrote
   * - SDC
     - constraints for ``func`` and for ``shift``
     - the block's own timing of each mode, timed again in OpenSTA alone
       from the netlist, SDC and SPEF views (``check-views-sdc``)
   * - SPEF
     - parasitics of the routed block
     - the same run: every driver with a load has its wires in it
   * - specification and interface
     - function, ports, registers, budgets and reset behaviour
     - the RTL, through the testbench runs and the internal checks
       (testbench notes)
   * - model
     - bit-exact reference model and the test cases written from it
     - its own unit tests and the committed cases, and the RTL through the
       testbench, which compares every layer beat with the model's output

``make views`` writes the views and stops if the traced chains differ from
the chain order that the clock tree stage wrote (``scan_chains.tsv``). ``make check-views`` then runs the checks of the
last column for the GDS, LEF, Liberty, netlist, SDC and SPEF views, each one even after
another has failed, and fails if any of them fails. ``make check-views-demo`` shows each check failing
on a damaged copy of its view.

The views of run final-2 and the result of ``make check-views`` on them are
given in the run record "Run final-2", section Views.

Each Liberty model times the block at its corner as sign-off does, with the
5% derate of the block's constraints. The setup and hold arcs hold that
derate already, so the chip derates only delays (``-cell_delay``) on the
instances. Clock-to-output and clock tree arcs are in nominal terms, for
the chip to derate as it derates its own cells, and each output has two
clock-to-output arcs, the latest path and, marked ``min_delay_flag``, the
earliest, which sets hold. The block was timed with a ``BUFx4_ASAP7_75t_R``
on every input, as the interface document (section Port timing) assumes of
the chip, and each arc counts from the pin with that cell's delay into the
pin taken out again, so the chip's own driver adds it back.

Each clock pin carries three figures in ps after the pin:

.. list-table::
   :header-rows: 1

   * - attribute
     - figure
   * - ``mean_clock_arrival``
     - mean register arrival, to balance the chip's tree against
   * - ``budget_reference_late``
     - late arrival of the register that sign-off counts the port budgets
       from, for setup
   * - ``budget_reference_early``
     - early arrival of the same register, for hold

A chip that counts each budget of the interface document from these two
times every port as the block's sign-off does. ``VDD`` and ``VSS`` are power
and ground pins, every signal pin has the kit's 320 ps transition limit, and
every output a capacitance limit from its output buffer.

The kit's ``fakeram_256x128`` and ``fakeregfile_64x64`` are abstract models
with no layout and one typical timing for all corners. The GDS therefore
holds no layout for the ten macros, and timing figures that rest on them are
estimates.

Release 1.1
-----------

Release 1.1 changes the function only. Every layer sample saturates to
[-32767, 32767], so the chip can negate any sample without overflow, and
``layer_tdata`` never carries -32768 (0x8000) in a sample. Everything else
at the ports, the latency and the throughput stays as in release 1.0.

The change is an ECO on release 1.0's layout, and ``make
compare-views-saturation`` sets its views against release 1.0's. On
saturation ECO run 1 (ECO scripts of ``e459d7e``, views written by ``make
views`` with the view scripts of ``635298a``) the LEF has the same outline and the same 478 pins
with the same shapes, while the obstructions differ, since the ECO routed
nets again. The Liberty port timing moved by at most 8.7 ps at SS (the
setup of ``descriptor_tdata[105]``) and 4.1 ps at FF, because that run's
router also rerouted port nets. On saturation ECO run 2 (ECO scripts of
``ac9869f``, the same view scripts), whose router kept all but 396 of the
nets that the ECO did not change, the LEF again has the same outline and
the same 478 pins, and the port timing moved by at most 3.5 ps at SS and
3.2 ps at FF (the setup of ``scan_in[7]``). The views of run release-1.1,
on which release 1.1 rests (ECO scripts of ``0d6da48``), give the same
comparison: the same outline and 478 pins, and port timing within 3.5 ps
at SS and 3.2 ps at FF. The chip must still time with the 1.1 models
(README, section Release 1.1).
