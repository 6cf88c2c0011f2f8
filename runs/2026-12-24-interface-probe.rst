Interface figures at reset, at the ports and in the settings exchange
=====================================================================

Several rules of the interface document and the block specification were
missing or unclear. These include when a falling reset reaches the ports,
which idle cycle frees a ring node, how many units each input port holds,
how old a status read can be, and whether a pairing drop waits for the other
stream. We read each figure from the RTL of ``9c3c7c4``. We then checked it
with a probe testbench (Verilator 5.046, ``clk`` 0.941 ns and ``ring_clk`` 10
ns unless stated). The probe was written for this purpose and is not part of
the repository. The documents were changed in ``137be3f``.

Results
-------

.. list-table::
   :header-rows: 1

   * - question
     - read from the RTL
     - probe
   * - reset low to the reset values at the ports
     - ``ulbf_reset_sync`` two flops, the top copy, then each unit's local
       copy, while ``ulbf_layer_output`` resets its valid bit from the top
       copy as well
     - ``layer_tvalid`` low at the 4th ``clk`` edge (``layer_tready`` held
       low), ``antenna_tready`` and ``descriptor_tready`` at the 5th,
       ``ring_out_valid`` at the 5th ``ring_clk`` edge. Ring words sampled
       at edges 1 and 2 still came out.
   * - first ring word passed on after a ring reset
     - ``ulbf_ring_node`` counts an idle only from the 5th edge on
     - an idle sampled at edge 5 passes the word of edge 6. An idle at edge
       3 or 4 alone passes nothing.
   * - descriptor port depth with no pop
     - 64 FIFO entries and a two-entry skid buffer
     - 66 descriptors taken, FIFO count 64
   * - antenna port depth with no descriptors
     - the first half closes after one PRB because the other is free, and
       the second takes 8
     - 434 beats (9 PRBs and 2 beats) taken
   * - settings exchange
     - each of the four handshake steps is taken at the 3rd edge of the
       receiving clock, so at most 6 ``ring_clk`` plus 6 ``clk`` cycles. A
       status read returns counts at most 9 ``ring_clk`` plus 6 ``clk``
       cycles old. The first request comes 62 cycles after the local reset
       copy falls.
     - At ``clk`` periods of 0.941, 1.7, 3.3, 7.3, 9.9, 10.1, 13.7 and 25
       ns the worst exchange took 60.3, 61.2, 62.7, 94.9, 99.0, 101.0,
       137.0 and 200.0 ns. The bounds are 65.6 to 210 ns. The mean at
       0.941 ns was 63.76 ``clk`` cycles, and the first request came at the
       68th ``clk`` edge after ``rst_n`` rose at every period.
   * - does a drop wait for the other stream
     - no: ``antenna_drop`` and ``descriptor_drop`` in ``ulbf_sequencer``
       need only their own head
     - With the other stream empty, a discarding antenna port took 20,000
       beats in 20,001 cycles, and a discarding descriptor port 20,000
       descriptors in 39,875 cycles. Neither tready fell.

Two figures differ from what the documents were expected to say. First,
``layer_tvalid`` falls one edge before the tready signals. Second, a drop
does not wait for the other stream, so a discarding port never fills
because the other stream is empty.

Not run
-------

The probe is not committed and is not part of CI, so none of these figures
is checked on later RTL. The ring header bits [9:8] and the release of a
half whose PRBs give no output were read from the RTL only
(``ulbf_ring_node``, ``ulbf_sequencer`` ``release_now``).
