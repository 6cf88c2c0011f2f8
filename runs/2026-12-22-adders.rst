Wide adds in synthesis
======================

The row DFT ends each of its eight sums in one 20-bit carry-propagate add
after two carry-save stages (``rtl/ulbf_four_sum.v``), and each of the 32
accumulator halves of the spatial DFT adds one operand to its held value in a
22-bit add (``rtl/ulbf_spatial_dft.v``, the ``single`` branch at LANES 4).
In route-3 these were the worst paths at placement, and setup repair closed
them by swapping 145 cells to SLVT. This run maps them as parallel-prefix
adders again and judges the result at placement. Only synthesis changed.

The baseline is route-3, built at ``047ecfb`` with 8 threads, whose RTL and
flow up to placement are those of ``e6491a6`` and of this branch before the
change. The new run, adders-1, is ``make place THREADS=8`` on ``e4d918e``
(the working tree had the same ``flow/synth.tcl``, as the synthesis stamp
shows).

Cause
-----

Yosys did make ``$alu`` cells of every one of these adds, and techmap built
them as Brent-Kung ``$lcu`` trees:

.. code-block:: text

   creating $alu model for $macc $flatten\transform.\dft.$add$rtl/ulbf_spatial_dft.v:225$4372.
   creating $macc model for $flatten\transform.\dft.\row_transforms[0].row_dft.\sum0_i.$add$rtl/ulbf_four_sum.v:49$5507 ($add).

The chains come from ABC. ``abc_speed.script`` maps once (``&dch``,
``&nf``) and then runs five rounds of ``&st``, ``&syn2``, ``&if -g``,
``&synch2`` and ``&nf``. In each round ``&nf`` recovers area on every cone
that is faster than the worst one, and the next ``&st`` starts from that
mapping, so the slack given away in one round stays in the structure of the
next. Yosys's ``-D 941`` only fills ``{D}`` in a script, which this one does
not have, so nothing bounds the target but ABC's own worst path. After the
five rounds that worst path was the row DFT add itself, 23 cells deep, as
ABC prints it with ``stime -p`` added to the script:

.. code-block:: text

   ABC: Path 23 --   50742 : 4    1 OR4x1_ASAP7_75t_L   A =   0.10  Df = 891.5 -137.0 ps ...
   ABC: Start-point = pi4951 (\transform.dft.row_transforms[0].row_dft.sum1_q.value_c[0]).
        End-point = po7086 (\transform.dft.row_transforms[0].beam_copies.value[75]).

We ran ABC alone on the netlist that ``e6491a6`` hands to it, with the
flow's Liberty, dont-use list and constraint file, and timed each result in
OpenSTA with ``constraints/func.sdc`` at SS, ideal clocks and no wires. From
the second round on, the worst path grows with every round. A Kogge-Stone, Sklansky or Han-Carlson
``$lcu`` (``synth -extra-map +/choices/...``) does not survive the rounds
either, and in a single pass it gives no shorter path than Brent-Kung:

.. list-table::
   :header-rows: 1

   * - ``$lcu`` map and ABC script
     - ABC delay after sizing (ps)
     - WNS (ps)
     - cells on worst row DFT path
     - cells after ABC
   * - Brent-Kung, one pass
     - 589.0
     - +249.0
     - 14
     - 42,358
   * - Brent-Kung, one round
     - 551.2
     - +278.3
     - 17
     - 42,934
   * - Brent-Kung, three rounds
     - 799.2
     - +9.5
     - 21
     - 44,890
   * - Brent-Kung, five rounds (``abc_speed.script``)
     - 891.5
     - -80.9
     - 23
     - 44,811
   * - Kogge-Stone, five rounds
     - 800.1
     - +2.5
     - 21
     - 46,231
   * - Sklansky, five rounds
     - 805.8
     - +4.0
     - 23
     - 44,824
   * - Han-Carlson, five rounds
     - 854.0
     - -61.7
     - 26
     - 44,770
   * - Kogge-Stone, one pass
     - 618.7
     - +224.2
     - 14
     - 43,554
   * - Sklansky, one pass
     - 597.9
     - +221.8
     - 14
     - 42,537

Change
------

``flow/synth.tcl`` now writes a one-pass script next to ``abc.constr`` and
gives it to ``abc``: ``&get -n; &st; &dch; &nf; &put`` and then the same
buffering and sizing as before (``buffer -c``, ``topo``, ``stime -c``,
``upsize -c``, ``dnsize -c``). The ``$lcu`` map stays Yosys's Brent-Kung,
which gave the fewest cells for the same path depth.

Results
-------

Placement timing is at SS with ideal clocks and placement parasitics, as in
``reports/place_timing.txt``. The adder rows take the worst path into the
named registers from the same setup.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - adders-1
   * - cells after synthesis
     - 44,394
     - 41,941
   * - logic, buffers, inverters after synthesis
     - 25,582, 2,120, 5,901
     - 23,425, 1,886, 5,839
   * - cell area at synthesis (um2)
     - 6,680.2
     - 6,391.1
   * - ABC delay before sizing (ps)
     - 937.3
     - 650.1
   * - setup violations before setup repair
     - 132, WNS -125.8 ps
     - none
   * - WNS, TNS at placement (ps)
     - +0.5, 0.0
     - +137.4, 0.0
   * - hold WNS at placement (ps)
     - +13.2
     - +12.9
   * - worst row DFT path (slack, cells)
     - +0.5 ps, 23 (2 of them buffers)
     - +233.4 ps, 14
   * - worst accumulator path (slack, cells)
     - +0.5 ps, 22 (1 of them a buffer)
     - +243.5 ps, 14
   * - SLVT cells after placement
     - 145 (0.3%)
     - 0 (0.0%)
   * - cells after placement
     - 49,417
     - 46,268
   * - design area, utilization
     - 19,423 um2, 57%
     - 19,081 um2, 57%

In route-3 the worst accumulator path had 21 logic cells in series, mostly
AND, OR, AO and OA gates. In adders-1 the worst row DFT path has five XNOR
cells for the carry-save stages and the propagate bit, eight cells of prefix
tree and carry, and the sum XNOR:

.. code-block:: text

   ^ transform.lanes.direct_rows.row_copies.replica[3].stage[87]$_DFF_P_/CLK
     68.8   68.8 ^ ...stage[87]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     45.8  114.6 v _40310_/Y (XNOR2x2_ASAP7_75t_L)
    ...
     32.6  308.6 v _40330_/Y (OA21x2_ASAP7_75t_L)
     27.7  336.4 ^ _40332_/Y (OAI21x1_ASAP7_75t_L)
     52.6  389.0 ^ _40336_/Y (AO221x1_ASAP7_75t_L)
     38.5  427.5 ^ _40349_/Y (AO31x2_ASAP7_75t_L)
     51.0  478.5 ^ _40391_/Y (AO21x1_ASAP7_75t_L)
     50.1  528.6 ^ _40397_/Y (AO21x1_ASAP7_75t_L)
     18.1  546.7 v _40398_/Y (INVx1_ASAP7_75t_L)
     38.4  585.1 v _40399_/Y (MAJx2_ASAP7_75t_L)
     52.1  637.2 ^ _40405_/Y (XNOR2x2_ASAP7_75t_L)
   ^ transform.dft.row_transforms[0].beam_copies.replica[0].stage[150]$_DFF_P_/D
               233.4   slack (MET)

Setup repair at placement has nothing left to do:

.. code-block:: text

   route-3   [INFO RSZ-0094] Found 132 endpoints with setup violations.
             [INFO RSZ-0051] Resized 163 instances: 18 up, 0 up match, 0 down, 145 VT
   adders-1  [INFO RSZ-0098] No setup violations found

The worst path of adders-1 is now in the beam select, 16 cells from
``transform.selects[0].select.word_beams[11]`` to
``transform.selects[0].select.shifted_word[124]``, through an OR2 with a
fanout of 27:

.. code-block:: text

   transform.selects[0].select.shifted_word[124]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.52  752.12  137.39 (MET)

WNS, the SLVT share and the placed cell count all improve, so the change is
kept.

Sign-off
--------

``signoff run -j 8 signoff/amalthea_ulbf.toml --only lock,design --out
build/signoff-adders``: ``design`` passes (14 of 14). ``lock`` fails,
because the locked copy of ``signoff/amalthea_ulbf.limits.toml`` has gained
a die-area goal since this branch was made. This run does not touch that
file.

``design`` checks ``design.json`` and the RTL, not a netlist. The check that
proves a netlist equal to the RTL is ``rtl``, which reads the layout
database, so we ran it on the placed database of adders-1 (``signoff run -j
8 signoff/amalthea_ulbf.toml --only rtl -D layout=6_place --out
build/signoff-adders-rtl``). It passes in 99 s with every point proved, at
``scan_en`` = 0 and with the scan outputs left out:

.. code-block:: text

   157 of 157 outputs proved equal to the RTL
   10851 of 10851 registers' next states proved equal to the RTL
   1400 of 1400 macro inputs proved equal to the RTL

``size`` also passes on the new netlist (``--only size --out
build/signoff-adders-size``, 41,931 cells, 40,043 without buffers and ties).

Not checked
-----------

adders-1 stops at placement. The clock tree, hold repair, routing, the ECO
and sign-off timing have not run on the new netlist, and neither have
``gatesim`` and ``equiv``. The floorplan still derives the outline from the
synthesized area, so the core shrank from 206.388 x 164.970 um to
204.822 x 163.620 um. The comment over setup repair in ``flow/place.tcl``
still describes the carry chains and is left for a flow change.
