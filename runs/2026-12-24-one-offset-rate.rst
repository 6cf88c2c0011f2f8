One-offset rate at every layer count
====================================

The testbench's rate run measured back-to-back one-offset PRBs of 16 layers
only, and passed any mean within 2 cycles of the expected figure. The block
specification gave max(48, 12 + 3L) cycles at LANES 4 for every layer
count. The run now plays six cases (1, 12, 13, 14, 15 and 16 layers) and
holds each to the specification's figure with a tolerance taken from its
own window (testbench notes, section Rates). Doing so showed that the block
does not reach 48 cycles at up to 12 layers at LANES 4, and the
specification now states what it does reach (block specification, section
Throughput).

Cause
-----

At LANES 4 a one-offset PRB needs 48 cycles at the antenna port and 48 in
the transform. A window half is released only after its last PRB has been
read, and the filling half closes early only at a PRB boundary once the
other half is free. With both sides at 48 cycles, the cycles between the
last read of one half and the first read of the next are lost for good. In
steady state 14 PRBs of every 16 take 48 cycles and two take 45 and 58 (1
layer) or 47 and 56 (12 layers), 775 cycles per 16 PRBs. At LANES 5 and 6
the transform is faster than the port and the rate is exactly 48. At 13 to
16 layers the output SRAMs set the rate, 12 + 3L, once the 21 output slots
are full. Until then the transform's writes take 12 of every 48 cycles of
each SRAM, so PRBs leave at about 4L cycles. At 13 layers the slots are
still not full after 270 PRBs, so a window from the 101st PRB, as the old
run used, does not see the steady state:

.. list-table::
   :header-rows: 1

   * - LANES
     - 13 layers from PRB 100, no fill
     - 14 layers from PRB 100, no fill
     - steady state
   * - 4
     - 51.8372
     - 54.5176
     - 51, 54
   * - 6
     - 51.7168
     - 54.1412
     - 51, 54

Where 12 + 3L sets the rate, the bench now holds ``layer_tready`` low until
the antenna port has stalled for 200 cycles, then releases it, and measures
from PRB 32. It also checks that the input PRBs in the window keep the
output's pace, so an output buffer that is still draining fails.

Results
-------

Sign-off's bench at ``bb52ad2`` (``signoff run --only lock,design,bench``,
LANES 4) prints:

::

    one-offset 1-layer PRBs 32 to 134: 48.4118 cycles each, 48.4375 expected, tolerance 0.1142
    one-offset 12-layer PRBs 32 to 133: 48.4158 cycles each, 48.4375 expected, tolerance 0.0922
    one-offset 13-layer PRBs 32 to 114: 51.0000 cycles each, 51.0000 expected, tolerance 0.0000
    one-offset 14-layer PRBs 32 to 114: 54.0000 cycles each, 54.0000 expected, tolerance 0.0122
    one-offset 15-layer PRBs 32 to 114: 57.0000 cycles each, 57.0000 expected, tolerance 0.0244
    one-offset 16-layer PRBs 32 to 162: 60.0000 cycles each, 60.0000 expected, tolerance 0.0000

``tests/run_lanes.sh`` in CI's clean clone of ``bb52ad2`` measured, as mean
(window, tolerance):

.. list-table::
   :header-rows: 1

   * - layers
     - LANES 3
     - LANES 4
     - LANES 5
     - LANES 6
   * - 1
     - 64 (32 to 133, 0)
     - 48.4118 (32 to 134, 0.1142)
     - 48 (32 to 141, 0)
     - 48 (32 to 141, 0)
   * - 12
     - 64 (32 to 131, 0)
     - 48.4158 (32 to 133, 0.0922)
     - 48 (32 to 139, 0)
     - 48 (32 to 139, 0)
   * - 13
     - 64 (32 to 131, 0)
     - 51 (32 to 114, 0)
     - 51 (32 to 114, 0.0244)
     - 51 (32 to 114, 0)
   * - 14
     - 64 (32 to 131, 0)
     - 54 (32 to 114, 0.0122)
     - 54 (32 to 114, 0)
     - 54 (32 to 114, 0)
   * - 15
     - 64 (32 to 131, 0)
     - 57 (32 to 114, 0.0244)
     - 57 (32 to 114, 0)
     - 57 (32 to 114, 0)
   * - 16
     - 64 (32 to 179, 0)
     - 60 (32 to 162, 0)
     - 60 (32 to 162, 0.0154)
     - 60 (32 to 162, 0)

With 48 in place of 775/16 in a copy of the bench, as the specification
stated before, the 1- and 12-layer cases fail:

::

    BENCH FAIL one-offset 1-layer PRBs take 48.4118 cycles, not 48.0000 (test rate, case one_offset_rate_1, end of case, 8793.217 ns)
    BENCH FAIL one-offset 12-layer PRBs take 48.4158 cycles, not 48.0000 (test rate, case one_offset_rate_12, end of case, 8833.217 ns)

Each new guard was also seen to fail once: the output filled first at 12
layers ("not a steady state"), a case too short for the window ("too few to
measure a rate") and a case of other layer counts.

The rate run simulates 63 us against 13 us before. In sign-off's bench it
takes 1.6 s, and all twelve runs take 8.45 s of RTL simulation against 6.10
s before, on the same machine.

Other checks and what was not run
---------------------------------

CI's clean clone of ``bb52ad2`` passed "10 passed, 0 failed" in 2,435 s,
with coverage at 99.3% of lines and 95.1% of branches and mutants at 29 of
30 and 16 of 20, as before. ``signoff run --only gatesim`` at ``6543d1b`` on the
synthesized netlist (the same bytes as that of ``9c3c7c4``) passed every
run, the new rate run included, from three random starts and from all ones
in 184 s. The final netlist's gate-level runs need a routed layout, which is
left to the next whole sign-off.

The tolerance is taken from the spread of the measured PRB ends, so a block
whose PRB ends swing widely would get a wider bound. The burst loss from
idle (about 360 cycles while the halves grow) is not checked, since the
window starts after it.
