Amalthea-ULBF integration notes
===============================

The chip carries four instances of ``amalthea_ulbf``, one per polarization on
each of two 100 MHz carriers, chained on one register ring. These notes cover
what the chip team needs to connect, clock and power them. The ports and
their timing budgets are listed in the interface document.

Register ring
-------------

The ring master drives ``ring_in`` of the first instance, each ``ring_out``
drives ``ring_in`` of the next instance, and ``ring_out`` of the last returns
to the master. The instances are addressed by hop count in chain order, 0 for
the first to 3 for the last. A message for an instance leaves the master with
that hop count and done at 0, and it comes back with done at 1 and hop at 0
once the instance has acted. A message with a hop count of 4 or more comes
back with done at 0 and its hop count reduced by 4.

Each node passes a word on three ``ring_clk`` cycles after it arrives, so a
message is back at the master 12 cycles after it left, plus any registers the
chip places between instances. A message is two words followed by at least
one idle cycle, which allows at most one message per three cycles. The links
between instances must be timed at chip level with the Liberty models,
against the ring budgets in the interface document (section Port timing).

After a ring reset the master must keep the ring idle for a time given in the
interface document (section Resets). A message that reaches a node before it
has seen an idle cycle passes unchanged with its hop count, and a later
instance can then act on it.

Resets
------

Each reset is synchronized inside the block, so the chip can assert and
release ``rst_n`` and ``ring_rst_n`` without regard to the clocks. A reset must
be held low for at least two cycles of its clock to be sampled. The two resets
are independent.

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

The packer should be reset with the compute side of the block, or accept a
PRB that ends without ``layer_tlast`` and start again at the next beat.

Clock
-----

``clk`` enters at the south-west corner of the block, where the chip's clock
spine ends. The port budgets count from the mean clock arrival at the block's
registers, after the insertion delay of the block's tree (block
specification, section Clock tree). ``ring_clk`` has its pin on the south edge. In ``shift``
both clock pins must carry the tester's 100 MHz clock with ``scan_en`` at 1,
and in ``func`` ``scan_en`` must be 0.

Power
-----

The supply pins are M9 pads placed at the chip's bump sites on a 50 um pitch
for each rail, and the block must be placed with its pads on the bump grid.
The static IR drop of the block is checked with the supply fed at those pads
only, and the block uses the whole 3% per rail. Any drop above the pads, in the
bumps, the package or a chip grid, is the chip's and is not part of that 3%.
M8 and M9 carry power only, and signals inside the block use M1 to M7.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - checked against
   * - GDS
     - layout of the block
     - the LEF: outline, and every pin shape with its label
   * - LEF
     - outline, pins and blockages for chip placement and routing
     - the frozen die of the flow settings, the pin edges and layers of the
       floorplan, the bump sites of the power grid, and a free path past the
       blockages to every signal pin
   * - Liberty
     - timing models at SS and FF, each for setup and hold
     - ``check-views-liberty`` and ``check-views-chip``
   * - netlist
     - scan-inserted gate-level netlist without taps and fill
     - the block database: cells of each type, and every chain of the scan
       description connected from ``scan_in`` to ``scan_out``
   * - scan description
     - the 16 chains with their ports, flops in shift order, lockup latch,
       segment clocks and ``scan_en`` at 1, in the format given in its header
     - the block database, whose nets it is traced from, and the chain order
       of global placement
   * - SDC
     - constraints for ``func`` and for ``shift``
     - not checked by ``make check-views``
   * - SPEF
     - parasitics of the routed block
     - not checked by ``make check-views``

``make views`` writes the views and stops if the traced chains differ from
the chain order of placement. ``make check-views`` then runs the other checks
of the last column, each one even after another has failed, and fails if any
of them fails. ``make check-views-demo`` shows each check failing on a
damaged copy of its view.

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
