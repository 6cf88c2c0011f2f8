Amalthea-ULBF design review
===========================

The architecture was reviewed before design work by reviewers who had no part
in it and saw only the requirements and the architecture. They worked
concrete cases through it and reported only faults they could show. Findings
O1 to B5 come from that review and R1 to R3 from a second review of the
revised architecture. W1 was found when the first RTL ran the workload, and
its fix changed the window rule, so it went through the same review. Each fault was fixed before design work went on, and the
block specification holds the fixes. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - At LANES 5 and 6 an RE-pass ends after 3.2 or 2.67 cycles, but layer
       select takes four cycles per RE-pass and the output takes one word per
       cycle. Layers 8 to 15 are then taken from the next RE's beams.
     - high
     - After the lanes the datapath is R = ceil(LANES/4) wide, with two rows
       per cycle in the DFT, a double holding register, two words per cycle
       through select and round, and a write path per output SRAM.
     - ``tests/run_lanes.sh``: every bench run but the workload at LANES 3,
       4, 5 and 6
   * - O2
     - A PRB-start flag that travels like a row reaches layer select three
       cycles before the last RE-pass of the previous PRB is selected. Words 1
       to 3 of RE 11 then get the next PRB's layer map and shift.
     - medium
     - Fields ride with the row up to the accumulator and with the finished
       RE-pass after it.
     - bench run ``+test=directed +cases=windows``
   * - O3
     - At LANES 5 a two-offset PRB is 384 elements, 76 groups of five and one
       of four. If a group cannot mix PRBs, the PRB takes 77 cycles, and
       77 x 5 = 385 misses the goal of 384.
     - medium
     - Each element carries its offset, so a group can span two PRBs. A
       partial group is issued only when the next PRB is not ready.
     - bench run ``+test=workload`` (goal ``prb_lane_cycles``) and
       ``tests/run_lanes.sh``
   * - O4
     - Back-to-back one-offset PRBs of 16 layers need 12 writes and 48 reads
       per output SRAM, which is 60 port cycles for a 48-cycle PRB.
     - medium
     - None to the design. The specification states the rate of one-offset
       PRBs (section Throughput). The load requirement is for two-offset
       PRBs, and 60 port cycles fit in their 96.
     - bench run ``+test=rate`` (1, 12 and 13 to 16 layers) and
       ``tests/run_lanes.sh``
   * - O5
     - Writing the words of an RE in order puts its last layer sample at cycle
       9 for 1 to 4 layers and at cycle 12 for 13 to 16, so the latency that
       the packer relies on changes with the layer count.
     - low
     - The word that holds the last layer is written last.
     - latency script on the routed netlist at 1, 5 and 16 layers
       (``tests/latency``)
   * - L1
     - Descriptors run 8 PRBs ahead of data. A compute reset clears both while
       the upstream carries on in the middle of a PRB, and from then on each
       PRB pairs with the descriptor of the PRB 8 places later.
     - high
     - ``descriptor_tlast`` marks the end of a symbol as ``antenna_tlast``
       does. After a reset or a mismatch each stream discards through its next
       tlast, and mismatches are counted.
     - bench runs ``+test=compute_reset +cases=reset_traffic`` and
       ``+test=directed +cases=pairing,malformed_short``
   * - L2
     - After a completed four-phase exchange both handshake lines rest at 0.
       A compute reset alone then returns the shift to its default with
       nothing to send it again, and status crosses only on a settings write.
     - high
     - The compute side starts an exchange after its reset and after each
       completed one, carrying status out and settings back.
     - bench run ``+test=compute_reset +cases=reset_traffic``
   * - L3
     - During a compute reset with ``layer_tready`` low the clock gate of the
       output register stays closed. A stale beat is presented after the
       reset, and ``layer_tvalid`` is unknown in four-state simulation.
     - medium
     - The clock gate wrapper opens while its local reset is asserted.
     - bench runs ``+test=reset_stall`` and ``+test=ring_reset``, and the
       four-state reset simulation (``tests/reset_x``)
   * - L4
     - Ring words sent in the first cycles after ``ring_rst_n`` rises are
       dropped. With framing by word count one lost word misframes all later
       messages at all nodes.
     - medium
     - Messages have a fixed length and are followed by an idle cycle. A node
       acts only on a run of that length, and after its reset it waits for an
       idle cycle.
     - bench run ``+test=first_cycle``
   * - L5
     - The scan-input arcs of a scan flop are unconditional. In ``func`` the
       link from the lockup latch into the compute chain is timed between
       unrelated clocks and cannot be met, and a bound of one period would
       read 10 ns in ``shift``.
     - low
     - The link is a listed ``func`` crossing, and all crossings are bounded
       by the fixed figure of 0.941 ns.
     - ``make early`` in CI and the full sign-off run in both modes
   * - B1
     - A hand-built clock trunk left the gated branches below it unbalanced
       on this kit (84 ps of skew with 72 gates, against 80 ps). SRAM clock
       pins at the top of the channels also put the farthest sink about
       350 um from the pin.
     - high
     - CTS builds the whole tree from the pin with M5 wire estimates. The
       SRAMs are turned R180 and MX to bring their clock pins to the south
       end, their clock pins hang on the register tree, and port registers
       sit within 47 ps of the mean arrival.
     - ``flow/check_clock_tree.tcl`` on the routed database at every corner
   * - B2
     - The cell estimate left out hold repair for about 1,260 SRAM inputs that
       need 50 ps at all corners, and scan repair, some 8,000 buffers in
       all. Sizing LANES from synthesis alone would then overshoot. The
       latency budget also lacked the channel write register.
     - medium
     - Hold delay cells are allowed, the repair is projected when LANES is
       set and checked after the first full pass, and the latency budget
       includes the write register.
     - cell counts at synthesis, placement and the first routed run
       (runs record)
   * - B3
     - With the grid fed along all M9 straps the block's drop read about
       0.2%, so the IR check could not fail. At about 2 W/mm2 with bumps at
       50 um the real drop is 1.6 to 3.4%.
     - medium
     - The supply pins are M9 pads at 50 um bump sites, and sign-off feeds the
       grid there only. As the only level the block holds the whole 3%.
     - ``ir`` check of the full sign-off run
   * - B4
     - A register replica sized for 24 functional loads drives 25 once the
       scan chain is stitched.
     - low
     - Replicas take at most 23 functional loads, and the fanout script
       counts the scan input. The first clock-tree database still had 53
       register outputs over 24, because a replicated select drives its
       muxes in both polarities once synthesis adds the inverters. The
       replica groups are now sized by cell loads after synthesis, at most
       20 before the scan input.
     - ``flow/check_fanout.tcl`` on the routed database
   * - B5
     - The 4 um channel kept as a fallback has about 256 vertical tracks for
       the 534 signal pins of its two SRAMs.
     - low
     - The fallback is dropped. Eight macros and four 14 um channels take
       189.8 um of the 205 um width.
     - ``make check-floorplan`` in CI
   * - R1
     - Resynchronizing on the next tlast alone can leave the streams one
       symbol apart for good. If a reset finds the antenna stream in symbol N
       and the descriptors in N+1, both resume at a symbol start, one symbol
       apart, and their tlasts line up from then on.
     - high
     - Both streams carry the symbol number, and at a symbol start the stream
       with the older symbol drops whole symbols (rule 2 of the pairing
       rules).
     - bench runs ``+test=compute_reset +cases=reset_traffic`` and
       ``+test=directed +cases=pairing,malformed_short``
   * - R2
     - Four identical instances on one ring share all register addresses, so
       a message cannot reach one of them alone.
     - high
     - The header carries a hop count that each node passes on reduced by
       one, and a done bit set by the node that acts.
     - bench run ``+test=ring`` and ``tests/run_ring_chain.sh`` (four chained
       instances with their own shifts)
   * - R3
     - ``layer_tlast`` had no defined meaning, and a symbol cut short by a
       mismatch could reach the packer without an end marker.
     - medium
     - ``layer_tlast`` marks the last beat of every PRB, ``layer_tuser``
       carries the symbol number, and the mismatched PRB is not output.
     - bench run ``+test=directed +cases=pairing,malformed_short``, which
       checks ``layer_tlast`` and ``layer_tuser`` on every beat
   * - W1
     - A window half closed at every ``antenna_tlast``. A 273-PRB symbol then
       ends in a half of one PRB, and the transform waits about 290 cycles for
       the next half to fill 8 PRBs. Two-offset PRBs took 107.8 cycles on
       average in the workload run (25-PRB symbols), and by estimate about 97
       at 273 PRBs per symbol, where 97 x 4 = 388 misses the goal of 384.
     - high
     - A half closes when it is full, or at a PRB boundary once the other half
       is free. ``antenna_tlast`` no longer closes it.
     - bench run ``+test=workload``, which now gives 96.00 cycles per PRB with
       symbol ends included
