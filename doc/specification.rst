Amalthea-ULBF block specification
=================================

Amalthea-ULBF is the uplink beam combiner of a 32T32R massive-MIMO radio unit.
It takes one polarization of a 4x4 antenna panel after the per-antenna FFTs and
forms up to 16 beamformed layers per PRB. Each layer is one of the 16 coarse
beams of a 4x4 two-dimensional DFT, steered by a fine offset of 0 to 3
quarters of a beam spacing in each dimension. The fine offset is applied
before the DFT as a linear phase ramp across the panel, so one DFT pass serves
every layer that shares an offset. A PRB uses at most two offsets and so at
most two passes. The chip carries four instances, one per polarization on each
of two 100 MHz carriers, chained on one register ring.

The block is one flat ASAP7 hard macro, ``amalthea_ulbf``, timed at 1.0625 GHz
(941 ps) at SS, 0.63 V, 100 C with 5% OCV.

Function
--------

Elements and passes
~~~~~~~~~~~~~~~~~~~

A PRB is 12 resource elements (REs) of one symbol. An RE carries 16 antenna
elements x(m, n), where m is the panel row (0 to 3) and n the panel column
(0 to 3). They arrive as four input beats per RE, one beat per row m, holding
the four columns n. A PRB is therefore 48 input beats, RE 0 first.

A pass p has a fine offset (fx_p, fy_p), each 0 to 3. The pass rotates every
element of the RE by a 16th root of unity and then takes the 4x4 DFT:

.. code-block:: text

   k(m, n)  = (m * fx_p + n * fy_p) mod 16
   y(m, n)  = round17( x(m, n) * W16^k(m, n) )          W16 = exp(-j 2 pi / 16)
   B(kx, ky) = sum over m, n of y(m, n) * W4^(m*kx + n*ky)     W4 = exp(-j 2 pi / 4) = -j

So kx is the beam index along the rows m and ky along the columns n. The beam
number is ``beam = 4*kx + ky``. A layer names a beam and a pass, and its output
is B(kx, ky) of its pass, shifted, rounded and saturated.

Number formats and arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every complex value is two's complement I and Q. All rounding is half up,
that is ``floor(v + 0.5)``, done as an add of half an LSB and an arithmetic
right shift.

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - width (each of I and Q)
   * - input
     - x(m, n)
     - 16
   * - ramp coefficient
     - ``C_k = round(1024 cos(k pi / 8))``, ``S_k = round(1024 sin(k pi / 8))``;
       the coefficient is ``C_k - j S_k``
     - 12, with 10 fraction bits
   * - ramp product
     - ``re = (xI*C_k + xQ*S_k + 512) >> 10``,
       ``im = (xQ*C_k - xI*S_k + 512) >> 10``
     - 17
   * - DFT
     - sums of 16 products with twiddles +1, -j, -1, +j, exact
     - 21
   * - output
     - ``z = (B + r) >> s`` with ``r = 2^(s-1)`` for s > 0 and 0 for s = 0,
       then saturate to [-32768, 32767] in release 1.0 or to
       [-32767, 32767] in release 1.1
     - 16

The coefficient table for k = 0 to 15 follows from C and S for k = 0 to 4:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
   * - C_k
     - 1024
     - 946
     - 724
     - 392
     - 0
   * - S_k
     - 0
     - 392
     - 724
     - 946
     - 1024

For k = 4 to 15, ``C_k = -S_(k-4)`` and ``S_k = C_(k-4)``, since a rotation by
k is a rotation by k - 4 times -j. The ramp product cannot overflow 17 bits.
Its largest magnitude comes at k = 2 (and 6, 10, 14), where C and S are both
724 in magnitude, and is 32768 x (724 + 724) / 1024 = 46,336, less than 2^16.
The DFT cannot overflow 21 bits, because it adds 16 values each under 2^16 in
magnitude (16 x 46,336 = 741,376, less than 2^20).

The twiddle W4^t for t mod 4 = 0, 1, 2, 3 multiplies (a + jb) into
(a + jb), (b - ja), (-a - jb) and (-b + ja).

Release 1.1 saturates symmetrically, so that a stage downstream can negate
any sample without overflow. Every rounded value below -32767 becomes
-32767, including -32768, which therefore never leaves the block. Rounding
and everything else are the same in both releases. For example, at s = 1 a
beam value of -65537 rounds to -32768, which release 1.0 passes on and
release 1.1 turns into -32767.

Worked example
~~~~~~~~~~~~~~

Take one RE with x(0, 1) = 1000 + j0 and every other element zero, fx = 1,
fy = 2, a layer on beam (kx, ky) = (0, 1) and shift s = 2.

The element's index is k = 0*1 + 1*2 = 2, so the coefficient is 724 - j724.
Then ``re = (1000*724 + 0 + 512) >> 10 = 724512 >> 10 = 707`` and
``im = (0 - 1000*724 + 512) >> 10 = -723488 >> 10 = -707`` (floor of
-706.53). The DFT of a single element at (0, 1) is y(0, 1) W4^(1*ky), so for
ky = 1 it is (707 - j707)(-j) = -707 - j707. The output is
``(-707 + 2) >> 2 = -177`` (floor of -176.25) for both I and Q.

Descriptors
~~~~~~~~~~~

One descriptor beat describes one PRB. Reserved bits are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [4:0]
     - layer_count
     - number of layers L, 1 to 16
   * - [5]
     - two_pass
     - 1 when the PRB has two passes
   * - [7:6], [9:8]
     - fx0, fy0
     - offset of pass 0
   * - [11:10], [13:12]
     - fx1, fy1
     - offset of pass 1, ignored when two_pass is 0
   * - [15:14]
     - reserved
     -
   * - [19:16]
     - symbol
     - symbol number modulo 16, equal to ``antenna_tuser`` of the paired PRB
   * - [31:20]
     - reserved
     -
   * - [32+6l+3 : 32+6l]
     - beam of layer l
     - ``4*kx + ky``, for l = 0 to 15
   * - [32+6l+4]
     - pass of layer l
     - 0 or 1
   * - [32+6l+5]
     - reserved
     -

Layers l >= L are ignored. A descriptor is malformed when L is 0, L is over
16, or two_pass is 0 and a layer l < L names pass 1. A PRB with a malformed
descriptor gives no output and counts in ``malformed_count``; its pairing is
otherwise normal.

Antenna stream
~~~~~~~~~~~~~~

Each ``antenna_tdata`` beat is one row m of one RE. Column n is in bits
[32n+31 : 32n], with I in the low 16 bits and Q in the high 16 bits.
``antenna_tuser[3:0]`` is the symbol number modulo 16; it is taken from the
first beat of each PRB. ``antenna_tlast`` marks the last beat of a symbol,
which must be beat 47 of a PRB.

Layer stream
~~~~~~~~~~~~

A PRB of L layers leaves as 3L beats in layer-major order: layer 0 for REs 0
to 3, 4 to 7 and 8 to 11, then layer 1, and so on. In the beat for layer l
and REs 4j to 4j+3, RE 4j+i is in bits [32i+31 : 32i], I low and Q high.
``layer_tuser[3:0]`` is the layer number l and ``layer_tuser[7:4]`` the symbol
number. ``layer_tlast`` marks the last beat of every PRB, so a packer sees
every PRB framed, and the symbol number tells it where a symbol ends. PRBs
leave in the order their descriptors arrived, less those that give no output.

Pairing and resynchronization
-----------------------------

PRBs pair with descriptors by order. Both streams carry a symbol number, and
both mark the end of a symbol with tlast. A PRB pairs with the descriptor at
the head of the descriptor FIFO, and rules 2 to 4 check the pair once both
are present:

1. If either stream is discarding, its head is dropped, and it stops
   discarding after the unit that carries tlast. A drop does not wait for
   the other stream.
2. If both streams are at a symbol start (the first unit after a tlast, or
   after the reset discard) and the symbol numbers differ, the stream whose
   symbol is older is discarded through its next tlast, and
   ``symbol_drop_count`` is incremented. The antenna symbol a is older when
   ``(d - a) mod 16`` is 1 to 8 for descriptor symbol d.
3. Otherwise, if the symbol numbers differ or exactly one of the two carries
   tlast, the pair is a mismatch. The PRB gives no output,
   ``mismatch_count`` is incremented, and each stream that did not carry
   tlast in this pair is discarded through its next tlast.
4. Otherwise the PRB is processed, unless it is short or its descriptor is
   malformed, in which case it gives no output.

A PRB is short when ``antenna_tlast`` comes on a beat other than its last
(beat 47). The PRB ends at that beat, ``short_prb_count`` is incremented, and
it carries tlast for the pairing rules above. The next beat starts a new PRB.

After a compute reset each input port discards its beats through the first
beat with tlast, because the upstream may have carried on in the middle of a
symbol. Rule 2 then realigns the streams by whole symbols. In the example of a
273-PRB symbol where the reset finds the antenna stream at PRB 240 of symbol N
and the descriptor stream at PRB 20 of symbol N+1, the antenna port resumes at
symbol N+1 and the descriptor port at N+2. Rule 2 then drops antenna symbol
N+1, and both streams continue paired from N+2.

Pipeline and throughput
-----------------------

Input windows
~~~~~~~~~~~~~

Input beats are written into one half of the input window while the other
half is being processed. A half holds 8 PRBs. It closes when its 8th PRB is
complete, or earlier when the other half is free, it holds at least one whole
PRB and no PRB is partly written. The next beat then starts the other half.
When both halves are closed, the antenna port fills and ``antenna_tready``
falls (interface document, section Ports). A half is released once each of
its PRBs has been read for the last time or has been found to give no output.

The window is not closed by ``antenna_tlast``. Closing at every symbol end
would leave a short half (a 273-PRB symbol ends with a half of one PRB), and
the transform would then wait while the next half filled with 8 PRBs, about
290 cycles per symbol. Closing on demand starts the transform on a half as
soon as the other half is free and no PRB is partly written, and this also
flushes the end of a symbol without waiting for more beats.

Each half has two 256x128 SRAMs, striped by row parity. Row q = 48*slot +
4*r + m of a half (slot 0 to 7, RE r, row m) is in SRAM ``q mod 2`` at address
``q div 2``.

Transform
~~~~~~~~~

A PRB is started when its window half is closed, its descriptor is at the
head of the FIFO and an output slot is free. Passes of one RE run back to
back: RE r is read for pass 0 and reread for pass 1 before RE r+1 starts.

Elements flow as one stream, LANES per cycle, in the order RE, pass, row m,
column n. Each element carries its own rotation index k, so a group of LANES
elements may span two RE-passes or two PRBs. A pass takes 192/LANES cycles
on average, so a two-offset PRB takes 384/LANES cycles and a one-offset PRB
192/LANES when the stream is not otherwise limited. LANES is a parameter from
3 to 6 and is set to 4 in the delivered block.

Rows are read from the input window in stream order, each in the cycle whose
group of LANES elements takes the row's first element. The stream does not
pause inside a PRB. So if p is the place of a pass's first element in its
group (0 to LANES-1), row m of the RE-pass is read floor((p + 4m) / LANES)
cycles after its row 0, and the PRB's next RE-pass starts
floor((p + 16) / LANES) cycles after it. At LANES = 4, p is always 0 and one
row is read a cycle, so row m comes m cycles after row 0, rows 0 and 2 from
the half's even SRAM and rows 1 and 3 from its odd SRAM. At LANES = 5 a group can hold
the last row of one PRB and the first element of the next, whose reads may
need different halves. That last row is then read one cycle early, beside
the row before it, so that the two reads of one cycle always come from one
half.

After the lanes the datapath is R = ceil(LANES/4) rows wide. The DFT takes
R rows a cycle, the holding register is R deep, and layer select and round
handle R words of four layer slots a cycle.

Output reorder
~~~~~~~~~~~~~~

The output buffer has four 256x128 SRAMs. SRAM b holds the REs with
``r mod 4 = b``. A word holds four layer slots of one RE: layer l of RE r is
in SRAM ``r mod 4`` at address ``12*slot + 4*(r div 4) + (l div 4)``, bits
[32*(l mod 4)+31 : 32*(l mod 4)]. There are 21 PRB slots of 12 words.

All four words of an RE are written, starting with word
``((L-1) div 4 + 1) mod 4``, so the word with the last layer is written last.
Words beyond the layer count hold no meaning and are never read.

The beat for layer l and REs 4j to 4j+3 reads address ``12*slot + 4j +
(l div 4)`` of all four SRAMs and takes slot ``l mod 4`` from each. The
transform's writes have priority over the readout's reads, and each SRAM has
its own read queue, so the readout never stalls the transform.

Transform latency
~~~~~~~~~~~~~~~~~

Transform latency is the time from the read of an RE's last row for its last
pass to the write of its last layer sample into the output buffer. It is at
most 15 cycles and the same for every RE, whatever its layer count and pass
count, because the word that holds the RE's last layer is written last. The
RTL's own figure is given in the interface document.

At LANES = 4 we budget it as below, counting the read of the RE's last row as
cycle 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - read of the RE's last row issued to the window SRAM
   * - 1
     - read data down the channel, captured at the top of the south band
   * - 2
     - row at the lanes, coefficient index from the element position and offset
   * - 3 and 4
     - complex multiply in two stages, round to 17 bits
   * - 5
     - row DFT
   * - 6
     - accumulate the last row, beams into the holding register
   * - 7 to 10
     - layer select, one word of four layer slots per cycle
   * - 8 to 11
     - round and saturate, merge into the RE's slots
   * - 9 to 12
     - word in the write register at the south end of its output channel
   * - 10 to 13
     - word written into the output SRAM

The last word is written in cycle 13, which leaves two cycles of the bound for
wire stages that placement may need. At LANES other than 4 the gearbox between
rows and lane groups takes one of them. The read data has cycle 1 to itself
because it comes from up to 84 um north of the logic (see Floorplan and
clocking). As an example, with L = 6 the words go in the order 2, 3, 0, 1, and
word 1, which holds layers 4 and 5, is written in cycle 13. With L = 16 the
order is 0, 1, 2, 3 and word 3 is written in the same cycle.

Control fields travel in registers beside their data, with the row up to the
accumulator and with the finished RE-pass after it. Each stage loads a copy of
a PRB's fields when the PRB's first row, or after the accumulator its first
RE-pass, reaches it. The last RE of one PRB therefore keeps its layer map,
pass bits and shift while the next PRB follows directly behind it. Wide
controls are replicated in groups of at most 23 functional loads, because no
register may drive more than 24 loads after placement and the scan input of a
stitched flop counts as one.

Throughput
~~~~~~~~~~

A full 100 MHz carrier at 30 kHz spacing is 273 PRBs per symbol and 28,000
symbols per second, which is 273 x 28,000 = 7.644 M PRBs/s. At LANES = 4 a
two-offset PRB takes 384 / 4 = 96 cycles, so the carrier needs
7.644 M x 96 = 733.8 M cycles per second and loads the 1.0625 GHz clock to
69%. The ports have room to spare, since a PRB brings 48 input beats and
leaves as at most 3 x 16 = 48 output beats in its 96 cycles. The goal is
checked per lane: the cycles per two-offset PRB in the testbench workload,
times LANES, must not exceed 384.

A one-offset PRB of L layers needs 48 cycles at the antenna port (one beat a
cycle), 192/LANES cycles in the transform and 12 + 3L cycles at each output
SRAM, which takes 12 writes and 3L reads per PRB. Back-to-back one-offset
PRBs run at the largest of the three, so at LANES = 4 they run at
max(48, 12 + 3L) cycles, which is 60 cycles at 16 layers. Where the input
port and the transform both need 48 cycles per PRB, as for one-offset PRBs of
up to 12 layers at LANES = 4, each window swap costs a few cycles, so such
PRBs run at 775 cycles per 16 PRBs (48.44), and a burst from idle loses
about 360 cycles more while the halves grow to 8 PRBs. At LANES 5 and 6 the
transform is faster than the antenna port, and PRBs of up to 12 layers run
at exactly 48 cycles. The throughput requirement concerns two-offset PRBs,
which at LANES = 4 take 96 cycles, so 60 port cycles fit.

These are steady-state rates. Where the output SRAMs set the rate, the steady
state is reached once all 21 output slots are full. Until then the transform
writes each PRB as it arrives, and its writes, which have priority, leave
each SRAM 36 of every 48 cycles for reads, so PRBs leave at about 4L cycles
each.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - 4
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - input window, halves A and B of two SRAMs each
   * - 4
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - output reorder, 21 PRB slots of 12 words each
   * - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - descriptor FIFO, low and high 64 bits of 64 entries

The window SRAMs never see a read and a write in one cycle, because the
halves alternate. The register files have one read and one write port, both
on ``clk``.

An SRAM draws its access power in every cycle in which it is enabled, so each
is enabled only in a cycle in which it is written, or read for a word that
is used:

- A window SRAM is enabled when an input row is written into it, and when
  the transform reads a row from it. The read data register of the row's
  parity takes the word in the next cycle, with the half select on its half.
- An output SRAM is enabled when the transform writes a word, and when its
  read lane reads a word for a beat. The lane captures the word in the next
  cycle for its sample queue.
- A register file's write port is enabled when a descriptor is pushed into
  the FIFO, and its read port when the FIFO reads the next descriptor. The
  head register takes that word before the next read.

A compute reset may cut a read short, and the word is then dropped. No SRAM
chip enable and no register file port enable is high while ``scan_en`` is
high, because each SRAM's wrapper holds them off.

Register ring
-------------

The ring carries messages of two 16-bit words followed by at least one idle
cycle. Word 0 is a header and word 1 the data.

.. list-table::
   :header-rows: 1

   * - word 0 bits
     - field
     - meaning
   * - [7:0]
     - address
     - register address
   * - [9:8]
     - reserved
     - ignored, and passed on unchanged
   * - [10]
     - write
     - 1 for a write, 0 for a read
   * - [11]
     - done
     - set by the node that acted on the message
   * - [15:12]
     - hop
     - number of nodes to pass before the target

A node passes every word on to ``ring_out`` exactly three ``ring_clk`` cycles
later. It acts only on a run of exactly two valid words with idle cycles
before and after it. If done is 1 the message passes unchanged. If done is 0 and hop is not
zero, the node passes it with hop reduced by one. If done is 0 and hop is zero
the node acts: a write loads the register, a read replaces the data word with
the register's value, and both set done. Any other run passes unchanged.
Words that arrive while a node is in reset are dropped, and ``ring_out_valid``
is low. After its reset a node also drops every word until it has seen an
idle cycle, so a message cut by the reset never reaches the next node with a
hop count that no longer matches its position.

The register map, with reset values and the clock of each register, is given
in the interface document (section Ring registers).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - function
   * - ``clk``
     - compute clock, 941 ps in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - compute reset, asynchronous, active low
   * - ``ring_rst_n``
     - ring reset, asynchronous, active low

Each reset is synchronized in its own clock and then distributed as a
synchronous reset through replicated registers, because no ASAP7 scan flop has
an asynchronous reset. Every clock gate opens while its local reset is
asserted, so the reset reaches gated registers whatever their enable.

A compute reset alone clears the datapath, the windows, the descriptor FIFO,
the output buffer state and the status counts, and leaves the ring running.
While it lasts the input ports' tready and ``layer_tvalid`` are low. Each
input port then discards through its next tlast. The compute side starts a
settings exchange after its reset, so the shift written earlier is restored
before the first PRB.

A ring reset alone restores the default settings and leaves the compute
domain running. The compute domain adopts the default shift at its next PRB
boundary after the next completed exchange.

Settings and status cross in a handshake loop. The compute side raises a
request that carries the status word, the ring side answers with an
acknowledge that carries the settings word, and both lines return to zero
before the next exchange, which the compute side starts at once. Request and
acknowledge pass through two-flop synchronizers and qualify the words. A new
shift takes effect at the next PRB boundary, never inside a PRB.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, both clock
pins carry the tester's 100 MHz clock, and 16 balanced chains run from
``scan_in[15:0]`` to ``scan_out[15:0]``. The chain that holds the ring domain's
flops crosses into the compute domain through a lockup latch. Clock gates have
their test enable on ``scan_en``.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a rectangle of 1.25:1 (width to height), sized for 54%
utilization at the start of placement. We expect about 6,000 um2 of standard
cells, and the macros take 8 x 16.72 x 84.0 + 2 x 8.36 x 28.0 = 11,704 um2.
The core then needs (6,000 + 11,704) / 0.54 = 32,800 um2, which at 1.25:1 is
sqrt(32,800 / 1.25) = 162 um high and 202 um wide. We take 205 x 164 um
(33,620 um2), which is 54% with about 6,450 um2 of cells. The outline is fixed
at RTL freeze from the synthesized cell area.

Macros
~~~~~~

The core is less tall than two 84 um SRAMs (164 um against 168 um), so all ten
macros sit in one band along the north edge, flush with it, and the logic
fills the south band of 164 - 84 = 80 um. The south band is nearest the clock pin and the pin edges.

A ``fakeram_256x128`` has all its pins on one long edge on M4. In the kit's
view they are on the west edge, with ``clk``, ``ce_in``, ``we_in`` and
``addr_in`` at the north end, ``wd_in`` in the middle and ``rd_out`` in the
south half. The left macro of each pair is turned R180
(pins east) and the right one MX (pins west). This puts the clock and control
pins at the south end of each pin edge, nearest the clock tree and the logic,
and the read data in the north half. Facing pin edges share a channel 14 um
wide.

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - orientation
     - pins
     - west edge x (um)
   * - A0
     - input half A, even rows
     - R180
     - east
     - 0.0
   * - A1
     - input half A, odd rows
     - MX
     - west
     - 30.7
   * - B0
     - input half B, even rows
     - R180
     - east
     - 47.4
   * - B1
     - input half B, odd rows
     - MX
     - west
     - 78.2
   * - output 0
     - REs with r mod 4 = 0
     - R180
     - east
     - 110.1
   * - output 1
     - REs with r mod 4 = 1
     - MX
     - west
     - 140.8
   * - output 2
     - REs with r mod 4 = 2
     - R180
     - east
     - 157.6
   * - output 3
     - REs with r mod 4 = 3
     - MX
     - west
     - 188.3

Eight macros and four channels take 8 x 16.72 + 4 x 14 = 189.8 um of the
205 um, which leaves 15.2 um between input half B and output SRAM 0. A channel
carries the 534 signal pins of its two SRAMs. At 14 um it has about
390 + 290 + 220 = 900 vertical tracks on M3, M5 and M7 (pitches 36, 48 and
64 nm), where 4 um would give about 256. It is also wide enough for rows with
tap cells, and the SRAM address, control and write registers and their hold
delay cells sit at its south end. The two ``fakeregfile_64x64`` sit in the
south-west near the descriptor pins, with their pins facing the logic.

Read data leaves an SRAM up to 84 um north of the south band, runs down the
channel and is captured at the top of the south band in a cycle of its own
(cycle 1 of the latency budget). Of the 941 ps cycle, the 218 ps access and
28 ps of setup uncertainty leave 695 ps. A vertical run of 84 um on M5 is
about 1.6 kohm and 14 fF with the kit's wire figures, some 12 ps, and the
capture flop needs 20 to 55 ps of setup at SS, so about 600 ps remain after 5%
OCV. Even with the whole 80 ps skew against it the path keeps over 500 ps.
The kit's SRAM model gives one typical access time for
every corner, so this margin is an estimate.

Logic and pins
~~~~~~~~~~~~~~

The logic follows the data from west to east in the south band: the input port
registers and the descriptor FIFO, the sequencer, the lanes below the input
channels, the DFT in the middle, the layer select below the output channels,
and the readout and output registers at the east edge.

A0 and output SRAM 3 are flush with the west and east edges, so the stream
pins use the south halves of those edges, next to the logic. The 266 antenna
and descriptor pins share 82 um of the west edge, about 0.31 um or six M4
tracks each, and the 139 layer pins 82 um of the east edge, about 0.59 um
each. The ring, scan and reset pins and ``ring_clk`` (70 in all) are on the
south edge. ``clk`` is at the south-west corner, where the chip's clock spine
ends.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails in the rows, straps on M5 and M6, and a mesh on M8
and M9. The vertical M5 straps cross the SRAMs' horizontal M4 rails and connect
to them. Signals use M1 to M7 only. The supply pins are M9 pads at the chip's
bump sites, taken as a 50 um pitch for each rail, which gives a 205 x 164 um
block about four by three pads of each rail. Sign-off feeds the grid at those
pads only, so the IR check sees the drop across the block's mesh. The block is
the only level and holds the whole 3% static drop per rail. Its macros alone
draw 8 x 6 + 2 x 2 = 52 mW.

Clock tree
~~~~~~~~~~

CTS builds the whole ``clk`` tree from the pin, gated branches included, with
clock wires estimated on M5 and BUFx12-class buffers. We use no hand-built
trunk, because gated branches below one are not balanced. The SRAM clock pins
are taken off before CTS and hung on the register tree after it. The farthest
sinks, the output registers at the east edge and the clock pins of output
SRAM 3, are about 205 um east and 80 um north of the pin, so about 290 um of
wire. Insertion delay must be at most 350 ps and skew at most 80 ps at every
corner, over registers and SRAM clock pins, and registers on port paths must
sit within 47 ps of the mean arrival. ``ring_clk`` gets a separate small tree
from its pin on the south edge.
