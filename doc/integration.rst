Amalthea-ULBF integration notes
===============================

The chip carries four instances of ``amalthea_ulbf``, one per polarization on
each of two 100 MHz carriers, chained on one register ring. Each instance is
a flat hard macro with its own clock trees, power grid and scan chains. The
chip places it on its bumps, brings both clocks to pins at the south edge and
routes to its pins from the channels around it. The ports and their timing
budgets are listed in the interface document, and the function in the block
specification.

Figures that come from a layout are given for run final, the layout of the
frozen die given below (RTL of ``e6491a6``, flow of ``aeadd40`` with the ECO
of ``3d8a482``), whose views ``make views`` wrote at ``1ad80f0``, and beside
them for route-3 after its second ECO (``e6491a6``), which had the earlier
die of 210.708 x 169.290 um. The final figures are sign-off's and the
project's scripts' of that run (runs, record "Closure at the frozen
outline"). Run final passes sign-off, but its ``clk`` skew at SS and one
register's fanout fail the project's scripts, so the block is not signed
off.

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
     - route-3
     - final
   * - power at TT on the workload
     - 125.7 mW (estimate)
     - 123.9 mW (estimate)
   * - of which in the SRAM models
     - 88.4 mW (estimate)
     - 88.4 mW (estimate)
   * - static IR drop on ``VDD``
     - 1.50% (estimate)
     - 1.50% (estimate)
   * - static IR drop on ``VSS``
     - 2.47% (estimate)
     - 2.47% (estimate)

The route-3 figures are from the sign-off run of route-3, ECO 2
(``e6491a6``). The kit's ``fakeram_256x128`` and ``fakeregfile_64x64`` are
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
     - route-3
     - final
   * - ``clk`` pin centre (x, y)
     - (5.148, 0.042) um
     - (5.148, 0.042) um
   * - ``ring_clk`` pin centre (x, y)
     - (109.260, 0.042) um
     - (109.260, 0.042) um
   * - ``clk`` mean register arrival, SS
     - 280.3 ps
     - 270.2 ps
   * - ``clk`` mean register arrival, FF
     - 190.5 ps
     - 184.0 ps
   * - ``ring_clk`` mean register arrival, SS
     - 129.9 ps
     - 134.7 ps
   * - ``ring_clk`` mean register arrival, FF
     - 81.6 ps
     - 84.4 ps
   * - ``clk`` insertion and skew, SS
     - 269.3 to 322.2 ps, 52.9 ps
     - 230.4 to 319.8 ps, 89.5 ps (over the 80 ps limit)
   * - ``clk`` insertion and skew, FF
     - 182.4 to 218.2 ps, 35.8 ps
     - 158.1 to 216.4 ps, 58.4 ps
   * - ``ring_clk`` skew, SS and FF
     - 9.5 ps and 8.2 ps
     - 9.6 ps and 8.4 ps
   * - Liberty model midpoint, ``clk``, SS and FF
     - 269.3 ps and 185.0 ps
     - the model states its mean, 263.8 ps and 180.7 ps after the pin
   * - Liberty model midpoint, ``ring_clk``, SS and FF
     - 110.6 ps and 72.6 ps
     - the model states its mean, 118.2 ps and 76.5 ps after the pin

All route-3 figures are of route-3, ECO 2 (``e6491a6``). The pin centres come
from its LEF. The mean arrivals are sign-off's reference for the budgets, as
the block session of the Liberty check measured them at ``03f1f61``
(Hand-off timing checks, section Route-3's views). They count from the clock
source through the ``BUFx4_ASAP7_75t_R`` that drives the pin in the block's
timing. Insertion and skew are from the project's clock tree script in
``make own-checks`` and include the SRAM clock pins. The model midpoint is
what a chip timer sees in route-3's Liberty views (next section); the views
of run final state the mean after the pin instead. The final mean arrivals
are sign-off's of run final, and its insertion, skew and pin centres come
from the own scripts and the LEF of that run.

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

* The models do not carry the mean arrival. It is the midpoint of the
  earliest and latest clock tree paths after the model's clock pin, which is
  the model midpoint in the clock table.
* The arcs are nominal, taken without the 5% derates (10% on the SRAM
  models) that the block was signed off with. The chip applies its own
  derates to them. A setup or hold arc then still shows more slack than the
  block has, because it joins a late path and an early one. The chip keeps
  the largest difference that the Liberty check finds as margin, until the
  views carry it (Hand-off timing checks, section Route-3's views).
* The pins carry no ``max_transition`` or ``max_capacitance``. The kit's
  320 ps slew limit applies at every pin.
* ``VDD`` and ``VSS`` appear as signal inputs and are left unconnected.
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
It leaves reset at the 5th ``ring_clk`` edge after ``ring_rst_n`` rises, and
passes on only words sampled after an idle cycle from the 6th edge on
(interface document, section Figures set by the RTL). The master therefore
keeps ``ring_in_valid`` low through the 6th edge, counted from the last
instance to leave reset, and for one cycle more because the release is
asynchronous. A
message sent earlier is dropped at some node and never returns, and the
master sends it again. No node further on can act on it with a hop count
meant for another node.

Four instances on the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views-chip`` builds the four instances from the LEF and Liberty
views alone, chains them on the ring and times them at SS and FF (Hand-off
timing checks, section Four instances on the register ring). It places them
R0 in a row, west to east in ring order, with a 20 um channel between
neighbours and one ``BUFx4_ASAP7_75t_R`` halfway along each hop. On route-3's
views it met setup and hold everywhere. It assumes that the chip does the
following:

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
die the bump grid puts neighbours in a row 250 um apart, which makes each hop
about 20 um longer than in the check, still between the two hop lengths that
were run. The check has not been run at that pitch.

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
     - route-3
     - final
   * - scan flops
     - 10,691
     - 10,691
   * - chain lengths
     - 668 to 669 flops
     - 668 to 669 flops
   * - chain with the ``ring_clk`` flops
     - chain 9, 162 ``ring_clk`` flops, the lockup latch, then 506 ``clk``
       flops
     - chain 9, 162 ``ring_clk`` flops, the lockup latch, then 506 ``clk``
       flops, in clock tree order

The route-3 figures come from the chains of route-3, ECO 2 (``e6491a6``),
which the scan description script of ``93396ab`` traced from that layout and
found equal to the chain order of its placement. ``make views`` at
``167f914`` did not yet write a scan description.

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

Chain 9 of route-3 reads:

.. code-block:: text

   chain 9
   scan_in scan_in[9]
   scan_out scan_out[9]
   length 668
   segment ring_clk 162
   flop ring_node.prb_count[14]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L
   ...
   flop ring_node.idle_seen$_SDFF_PP0_ SDFHx1_ASAP7_75t_L
   lockup scan_lockup DLLx1_ASAP7_75t_R ring_clk
   segment clk 506
   flop output_reorder.queue_2.entry[1].data[27]$_DFF_P_ SDFHx1_ASAP7_75t_L
   ...
   flop output_reorder.queue_2.entry[3].data[27]$_DFF_P_ SDFHx1_ASAP7_75t_L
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
     - not checked by ``make check-views``
   * - SPEF
     - parasitics of the routed block
     - not checked by ``make check-views``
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
last column for the GDS, LEF, Liberty and netlist views, each one even after
another has failed, and fails if any of them fails. ``make check-views-demo`` shows each check failing
on a damaged copy of its view.

The views of run final and the result of ``make check-views`` on them are
given in the run record "Closure at the frozen outline", section Views.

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
