Amalthea-ULBF interface
=======================

The block has three AXI4-Stream ports on ``clk``. Antenna samples and
descriptors come in on the west edge, and layer samples leave on the east
edge. Settings and status travel on a register ring on ``ring_clk``, and the
scan chains have separate pins. Every port is registered inside the block.
The beat formats, the descriptor fields and the pairing rules are given in the
block specification. Here we list the pins and registers and say what is seen
at the ports when requests meet.

Ports
-----

An output takes its reset value a few edges after the reset of its clock
domain is asserted (section Figures set by the RTL), and from then on holds it
while the reset is asserted.

.. list-table::
   :header-rows: 1

   * - name
     - direction
     - width
     - clock
     - reset value
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - compute clock
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - register ring clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - compute reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - ring reset, active low
   * - ``antenna_tdata``
     - in
     - 128
     - ``clk``
     -
     - one row m of one RE, column n in bits [32n+31 : 32n], I low and Q high
   * - ``antenna_tuser``
     - in
     - 4
     - ``clk``
     -
     - symbol number modulo 16, taken from the first beat of each PRB and
       ignored on the other beats
   * - ``antenna_tlast``
     - in
     - 1
     - ``clk``
     -
     - last beat of a symbol, which must be beat 47 of a PRB
   * - ``antenna_tvalid``
     - in
     - 1
     - ``clk``
     -
     - beat offered
   * - ``antenna_tready``
     - out
     - 1
     - ``clk``
     - 0
     - beat accepted, low once both window halves are closed and the port
       holds two beats
   * - ``descriptor_tdata``
     - in
     - 128
     - ``clk``
     -
     - one descriptor, describing one PRB (specification, Descriptors)
   * - ``descriptor_tlast``
     - in
     - 1
     - ``clk``
     -
     - descriptor of the last PRB of a symbol
   * - ``descriptor_tvalid``
     - in
     - 1
     - ``clk``
     -
     - descriptor offered
   * - ``descriptor_tready``
     - out
     - 1
     - ``clk``
     - 0
     - descriptor accepted, low when the descriptor FIFO is full and the
       port can hold no more
   * - ``layer_tdata``
     - out
     - 128
     - ``clk``
     - not defined
     - one layer l for REs 4j to 4j+3, RE 4j+i in bits [32i+31 : 32i], I low
       and Q high, each in [-32768, 32767] in release 1.0 and in
       [-32767, 32767] in release 1.1
   * - ``layer_tuser``
     - out
     - 8
     - ``clk``
     - not defined
     - layer number l in [3:0], symbol number in [7:4]
   * - ``layer_tlast``
     - out
     - 1
     - ``clk``
     - not defined
     - last beat of a PRB
   * - ``layer_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - beat offered
   * - ``layer_tready``
     - in
     - 1
     - ``clk``
     -
     - beat accepted by the packer
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     -
     - ring word present, low in an idle cycle
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     -
     - ring word, header or data (specification, Register ring)
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 0
     - ring word present, three cycles after it arrived
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - not defined
     - ring word passed on, with hop, done or data changed by this node
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 1 in ``shift`` and 0 in ``func``, with the SRAM chip enables held off
       while it is 1
   * - ``scan_in``
     - in
     - 16
     - ``clk`` in ``shift``
     -
     - inputs of the 16 scan chains, the one that starts in the ring domain
       taken on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - ``clk`` in ``shift``
     - not defined
     - outputs of the 16 scan chains

Outputs marked "not defined" carry no meaning while their valid signal is
low, and ``scan_out`` carries none in ``func``. The testbench must not compare
them then.

Port timing
-----------

The budgets below are the share of the cycle used outside the block, and they
count from the mean clock arrival at the block's registers. They apply in both
directions, which holds a tready return to the same share as the data. In the
timing checks the inputs are driven by a ``BUFx4_ASAP7_75t_R`` and the outputs
drive 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``antenna_*``
     - ``func``
     - 423 ps
     - 423 ps
   * - ``descriptor_*``
     - ``func``
     - 470 ps
     - 470 ps
   * - ``layer_*``
     - ``func``
     - 376 ps
     - 376 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``func``
     - 5 ns
     - 5 ns
   * - every port
     - ``shift``
     - 5 ns
     - 5 ns

Ring registers
--------------

A ring message addresses one register of one instance (specification,
Register ring). The shift register lives on ``ring_clk``. The counts are kept
on ``clk`` and copied to the ring side by each settings exchange, so a read
returns the value carried by the last completed exchange.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - clock
     - reset value
     - meaning
   * - 0x00
     - ``shift``
     - read and write
     - [2:0]
     - ``ring_clk``
     - 0 on a ring reset
     - output right shift s
   * - 0x10
     - ``mismatch_count``
     - read
     - [15:0]
     - ``clk``
     - 0 on a compute reset
     - pairs that broke the pairing rules within a symbol
   * - 0x11
     - ``symbol_drop_count``
     - read
     - [15:0]
     - ``clk``
     - 0 on a compute reset
     - whole symbols dropped to realign the streams
   * - 0x12
     - ``malformed_count``
     - read
     - [15:0]
     - ``clk``
     - 0 on a compute reset
     - malformed descriptors
   * - 0x13
     - ``short_prb_count``
     - read
     - [15:0]
     - ``clk``
     - 0 on a compute reset
     - PRBs cut short by ``antenna_tlast``
   * - 0x14
     - ``prb_count``
     - read
     - [15:0]
     - ``clk``
     - 0 on a compute reset
     - PRBs output, modulo 65536

The four error counts saturate at 65535, and ``prb_count`` wraps. A PRB is
counted in ``prb_count`` when its last beat (the one with ``layer_tlast``)
leaves the layer port. Bits [15:3] of ``shift`` read as 0 and ignore writes.
A write to a read-only register is ignored, and unused addresses read as 0
and ignore writes. Each of these messages still sets done. A read of
``shift`` returns the value last written on the ring, whether or not the
compute side has adopted it yet.

``malformed_count`` counts a malformed descriptor when its pair reaches rule 4
of the pairing rules, that is, when it is neither dropped nor part of a
mismatch. ``short_prb_count`` counts each PRB that the antenna port ends
early, including one that the pairing rules later drop, but not beats
discarded after a compute reset.

Normal flow and back-pressure
-----------------------------

In normal operation the upstream sends descriptors ahead of their PRBs, and
the block starts a PRB when its window half is closed, its descriptor is at
the head of the FIFO and an output slot is free. When ``layer_tready`` is held
low the output slots fill, the sequencer stops starting PRBs, the window halves
fill and ``antenna_tready`` goes low, and the descriptor FIFO then fills and
``descriptor_tready`` goes low. No beat is lost. PRBs leave in the order their
descriptors arrived, less those that give no output.

Figures set by the RTL
----------------------

These figures follow from the pipeline depth of the RTL, and each rule is
binding. The cycle counts were measured in RTL simulation, and those of the
first RTL are recorded in its runs record (runs, RTL bring-up). The bounds on
an exchange were read from the synchronizers and held in RTL simulation at
``clk`` periods from 0.941 to 25 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - cycles
   * - ``rst_n`` or ``ring_rst_n`` low to the reset values at the ports
     - antenna and descriptor beats taken up to that edge are lost like those
       held in the block, and ring words sampled from the 3rd ``ring_clk``
       edge on are dropped
     - ``layer_tvalid`` low at the 4th ``clk`` edge, ``antenna_tready`` and
       ``descriptor_tready`` low at the 5th, and ``ring_out_valid`` low at
       the 5th ``ring_clk`` edge
   * - ``rst_n`` high to ``antenna_tready`` and ``descriptor_tready`` high
     - both are low while the compute reset lasts and in the first cycle after
       ``rst_n`` rises, for a reset held at least 8 ``clk`` cycles
     - high after the 5th ``clk`` edge
   * - ``ring_rst_n`` high to the first word passed on
     - words are dropped and ``ring_out_valid`` is low until then, for a reset
       held at least 8 ``ring_clk`` cycles
     - the node leaves reset at the 5th ``ring_clk`` edge, and the first word
       passed on is sampled at the 6th edge or later, after an idle cycle,
       which may be the one sampled at the 5th edge
   * - transform latency
     - at most 15 ``clk`` cycles, the same for every RE (specification,
       Transform latency)
     - 13 at LANES 4, 14 at LANES 3, 5 and 6
   * - ``antenna_tlast`` of a one-PRB symbol to its first layer beat, with the
       block idle and ``layer_tready`` high
     - the readout of a PRB starts after all its words are written
     - 74 (one pass, 4 layers)
   * - one settings exchange
     - request, acknowledge, and both back to 0. A status read returns counts
       taken at most 9 ``ring_clk`` plus 6 ``clk`` cycles before it. The
       bounds take each synchronizer to capture a change at its first edge,
       and a late capture adds one cycle of its clock.
     - 63.8 on average with ``ring_clk`` at 10 ns, and at most 6 ``ring_clk``
       plus 6 ``clk`` cycles at any clock ratio. After a compute reset the
       first exchange starts 63 ``clk`` cycles after the ports leave reset,
       at the 68th ``clk`` edge after ``rst_n`` rises.

Where requests meet
-------------------

Descriptor FIFO
~~~~~~~~~~~~~~~

The FIFO holds 64 descriptors. A push moves a descriptor from the port into
the FIFO, and a pop removes the head when its PRB starts or when the pairing
rules drop it.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - push and pop in one cycle
     - both take place and the count is unchanged
   * - push into a full FIFO
     - not done, also in a cycle in which the head is popped, and the
       descriptor waits at the port
   * - port full as well
     - ``descriptor_tready`` is low, and no descriptor is lost. The port holds
       two descriptors beside the FIFO, so with no pop ``descriptor_tready``
       falls after 66.
   * - pop of an empty FIFO
     - does not happen, and a PRB waits for its descriptor

Output SRAM, transform write and readout read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the transform writes and the readout reads one output SRAM in the same
cycle, the write takes place and the read waits for a later cycle. The data is
not affected, because a slot is read only after all its words are written, and
it is written again only after it has been freed by its last read. The
readout keeps a read queue per SRAM, and the transform does not wait for reads.

Window swap and ``antenna_tlast``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window half closes when its 8th PRB is complete, or when the other half is
free, it holds at least one whole PRB and no PRB is partly written. The next
beat starts the other half. ``antenna_tlast`` has no effect on the window: a
short PRB ends at its tlast beat and takes its slot like any other PRB. If the
other half is still being processed when a half is full, the port fills and
``antenna_tready`` stays low until that half is released. For example, with no
descriptors after a compute reset, back-to-back beats close the first half
after one PRB, because the other half is free, and then fill the second half
with 8 PRBs, so the port takes 9 PRBs and 2 beats before ``antenna_tready``
falls.

Shift write and PRB boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring write to ``shift`` reaches the compute side with the next settings
exchange that completes after it. The new shift applies from the first PRB
that starts after the compute side has received it, and never inside a PRB.
A PRB that had started earlier keeps the old shift for all its layer samples,
even while they are still in the output buffer.

Pairing errors
--------------

The pairing rules (specification, Pairing and resynchronization) give these
outcomes. A stream that discards drops its units up to and including the next
one with tlast. It does not wait for the other stream, so while it discards
the antenna port can take a beat in every cycle and the descriptor port a
descriptor every two cycles, even when the other stream is empty.

.. list-table::
   :header-rows: 1

   * - case
     - output
     - count
     - afterwards
   * - both streams at a symbol start, antenna symbol older
     - none for the dropped symbol
     - ``symbol_drop_count``
     - antenna stream discards, the descriptor waits
   * - both streams at a symbol start, descriptor symbol older
     - none for the dropped symbol
     - ``symbol_drop_count``
     - descriptor stream discards, the PRB waits
   * - symbol numbers differ, streams not both at a symbol start
     - none for the PRB
     - ``mismatch_count``
     - each stream without tlast in the pair discards
   * - exactly one of the pair carries tlast
     - none for the PRB
     - ``mismatch_count``
     - the stream without tlast discards
   * - malformed descriptor (L = 0, L over 16, or a pass-1 layer with
       two_pass = 0)
     - none for the PRB
     - ``malformed_count``
     - normal pairing
   * - ``antenna_tlast`` before beat 47 (short PRB), descriptor with tlast
     - none for the PRB
     - ``short_prb_count``
     - normal pairing, the next beat starts a new PRB
   * - short PRB, descriptor without tlast
     - none for the PRB
     - ``short_prb_count`` and ``mismatch_count``
     - descriptor stream discards

As an example, suppose the upstream loses one descriptor in the middle of a
273-PRB symbol N. The later PRBs of N pair with the descriptor of the next
PRB, which the block cannot detect, and PRB 271 meets the descriptor with
tlast. That pair is a mismatch, so PRB 271 gives no output and
``mismatch_count`` goes up by one. The antenna stream then discards PRB 272,
and both streams start symbol N+1 together and pair normally.

In a second example ``antenna_tlast`` comes on beat 20 of PRB 5 of symbol N.
PRB 5 ends there and is counted in ``short_prb_count``. Its descriptor carries
no tlast, so the pair is also a mismatch, and the descriptor stream discards
the descriptors of PRBs 6 to 272. If the upstream goes on with symbol N+1, its
first PRB pairs with the first descriptor of N+1.

A PRB that gives no output leaves no beat at the layer port. Each PRB that
is output ends with ``layer_tlast`` and carries its symbol number in
``layer_tuser[7:4]``, so the packer finds the end of a symbol by the change of
symbol number.

Resets
------

A compute reset alone clears the datapath, the windows, the descriptor FIFO,
the output buffer state and the counts, and leaves the ring running. While it
lasts, ``antenna_tready``, ``descriptor_tready`` and ``layer_tvalid`` are low.
PRBs held in the block are lost. A PRB that is leaving the layer port is cut off
without ``layer_tlast``, and the first beat after the reset starts a new PRB.
The compute side starts a settings exchange after its reset and starts no PRB
before that exchange has completed, so the first PRB uses the shift last
written on the ring. During the reset no exchange completes, and status reads
return the values from before it until the first exchange after it.

A ring reset alone sets ``shift`` to 0 and leaves the compute side running.
The compute side adopts the shift of 0 at its next PRB start after the next
completed exchange. The status registers read 0 until that exchange, and then
the compute counts, which a ring reset does not clear.

.. list-table::
   :header-rows: 1

   * - request
     - outcome
   * - beat offered at the antenna or descriptor port in the first cycle after
       the compute reset ends
     - not accepted until tready rises, and the first accepted beats are
       discarded up to and including the first one with tlast
   * - settings exchange in progress when the compute reset is asserted
     - abandoned, and the first exchange after the reset delivers the
       settings, which the ring side has kept
   * - settings exchange in progress when the ring reset is asserted
     - completes, either with the settings from before the reset or after
       the reset with the shift of 0, and later exchanges deliver the shift
       of 0 until it is written again
   * - ring words while the node is in reset
     - dropped, and ``ring_out_valid`` is low
   * - ring message whose words arrive before the node has seen an idle cycle
       since its reset, for example one sent in the first cycle after the ring
       reset ends
     - dropped, like every word up to the first idle cycle after the reset
   * - next complete message after an idle cycle
     - acted on or passed on as usual

Because such words are dropped and not passed on, a message cut by a ring
reset cannot be taken up by a node further on with a hop count meant for
another node. The ring master sees the message missing (no word returns) and
sends it again.
