Saturation ECO: release 1.1 on the release 1.0 layout
=====================================================

Release 1.1 saturates layer samples to [-32767, 32767]. The change was
taken as a functional ECO on release 1.0's layout after its own ECO
(``build/amalthea_ulbf/eco_final.odb`` of run final-2, rebuilt exactly by a
clean clone of ``635298a``: same netlist, WNS +53.5 ps and hold +2.2 ps). The
ECO stage ran (``make eco-saturation``) with the scripts of ``e459d7e``
(run 1), and then tried to route the changed nets alone (held-net rounds,
scripts of ``86c85de``, since removed). Sign-off ran on run 1's layout,
which passes every check but the ECO's own goal on rerouted nets. Run 2
(scripts of ``ac9869f``, section Run 2) routes in the router's incremental
mode and reroutes 1,063 nets against the goal of 1,064. Release 1.1 rests
on run release-1.1 (section Run release-1.1), a clean clone with the
release bars.

Derivation before the run
-------------------------

The frozen synthesis script on the patched copy gives a netlist with the
same 10,692 flops. ``flow/eco_compare.tcl`` proves every flop state, clock
gate and SRAM input of the two netlists equal from the states one cycle
before (Yosys ``equiv_make`` and ``equiv_simple``, 329 s). It proved 24,241
of 24,273 signals and left 32, which are the IQN and IQNN states of 16
flops: bit 0 of each of the eight samples in the merge delay line's first
stage (``transform.merge.delay_line.stages[0,16,...,112]``) and in the
write register (``transform.merge.shared_write.data[0,16,...,112]``). That
is what the rule predicts, since -32768 and -32767 differ only in bit 0.
Given the start netlist twice, the script proves all 24,273 signals and
stops with ``the two netlists have the same function, so there is nothing
to patch``.

``flow/eco_cones.tcl`` walks the patched netlist back from those 16 D pins
to flops and ports, and ``flow/eco_derive.tcl`` finds the gates of the
start netlist that die once the 16 pins are cut off:

.. list-table::
   :header-rows: 1

   * - figure
     - derived from the netlists
     - run 1
   * - cells added
     - 420 (85 XOR2, 50 OR3, 36 OR5, 36 AND2, 36 OAI21, 33 OR2 and 144 others)
     - 420
   * - cells removed
     - 32 (8 each of XOR2, OA21, AO21, NAND2)
     - 38 (the 32 and 6 hold delay cells that served only them)
   * - cells moved, resized
     - 0
     - 0, 0
   * - nets routed again
     - 644: 420 new, 192 boundary nets that gain a load, 32 that lose one
     - 630 touched by the script, 22,819 changed by the router

The new cones hold a whole rounding incrementer for each sample, because
the cone of bit 0 reads every bit of the rounded value. The comparison cuts
cones only at flops, so logic that the start netlist already has is not
reused. Matching internal nets by function would cut the patch to a few
gates per sample, and is left for a later ECO.

Run 1
-----

The new gates go in at the mean place of the cells on their nets, every
start cell is locked for ``detailed_placement``, and the wires of the 630
changed nets are destroyed before ``global_route -end_incremental``. The
global route had no overflow. ``detailed_route`` then worked on the whole
database for 54 min 29 s (peak 26.6 GB):

.. code-block:: text

   markers after each pass: 18,256  3,163  2,372  102  2  1  1  1  1  1  0
   ECO route markers: 0

Repair on the extracted parasitics found nothing to do (``RSZ-0098 No setup
violations found``, ``RSZ-0033 No hold violations found``), so no second
route ran.

Sign-off of run 1's layout (``signoff run signoff/amalthea_ulbf_saturation.toml
-D eco=...`` on a copy, without ``--record``) ended in ``SIGNOFF FAIL
amalthea_ulbf_saturation (not signed off): 28 passed; failed: goals,
record``. ``record`` fails only because no figures were recorded. ``equiv``
proves the layout against the patched RTL's netlist, the bench and the gate
simulations pass on the patched RTL and on the ECO's netlist, and
``frozen`` passes all nine items (ports, pins, pin order, outline, clock
tree, placement with the 38 removed cells listed, M8 and M9). The goals:

.. code-block:: text

   pass cells_added: 420 (at most 441)
   pass cells_removed: 38 (at most 48)
   fail nets_rerouted: 22819 (at most 1064)
   pass cells_moved: 0 (at most 0)

.. list-table:: sign-off timing (ps), release 1.0 against run 1
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup run 1
     - hold 1.0
     - hold run 1
   * - ``func`` SS
     - +53.5
     - +52.7
     - +22.7
     - +23.6
   * - ``func`` TT
     - 
     - +242.4
     - +9.4
     - +10.9
   * - ``func`` FF
     - 
     - +296.7
     - +2.2
     - +1.4
   * - ``shift`` SS
     - +774.2
     - +773.9
     - +5.0
     - +4.7
   * - ``shift`` FF
     - 
     - +852.8
     - +2.2
     - +1.4

TNS is 0 everywhere. ``make own-checks-saturation`` on run 1's layout ends
in ``own checks passed: scan-shift reset-x clock-tree vt-share fanout
latency`` (13 cycles for every RE). Other figures of run 1: 46,844 placed cells, 0 DRC
markers on the sampled windows, IR drop 2.47% (estimate), power 123.9 mW
(estimate), clock skew 59.1 ps, clock slew 48.8 ps.

Routing the changed nets alone
------------------------------

The router rips up neighbours wherever a new cell lands under existing
wires, and it has no option that confines it to given nets. The held-net
scripts wrote the placed database as DEF, turned every other routed net into a special net
with its wires as special wires, routed the rest in a session of its own
and spliced their routing back. The first try routed the 630 changed nets
alone and stopped at 40 markers, all shorts on M2 between a held wire and a
new pin. Releasing the held nets named in the markers (20, then 12) gave 25,
then 34 markers after eight passes. The second try also routed the 354 held
nets with M1 or M2 wiring over a new cell. It ended its first round at 176
markers, 156 of them between two nets that it routed itself, and a third
round of 1,021 routed nets stayed at 81 markers from pass 9 to pass 13.
Padding each new cell by one site on either side made it worse (about 200
markers after 16 passes). The new cells sit in one dense patch beside the merge
logic, and with the rest of the wiring held the router cannot clear it.

The padded try and the last one ran with uncommitted changes to the
scripts of ``86c85de`` (the padding, and the margin and pin limit below).
A last try freed every net of at most 50 pins with M1 to M3 wiring within
1 um of a new cell (2,469 routed nets; without the pin limit it also freed
the scan enable and stopped with DRT-1231 on a flop's SE pin). It stayed at 211 markers from pass
15 to pass 17. Freeing more nets gave more markers, not fewer, while the
same router cleared the whole database in run 1. So the held special wires
themselves seem to trouble the router (most markers were end-of-line
keep-outs), and not the lack of free nets. That cause was not confirmed.

After these tries the stage went back to routing the whole database, as in
run 1. Run 2 below routes the changed nets on the routed database with the
other wires kept in place by the router itself, and the held-net scripts
were not pursued. Which rule the markers beside held wires break was not
found.

Run 2: incremental detailed route
---------------------------------

Run 1's 22,819 rerouted nets did not come from the router's normal way of
working on a routed database. Its route first stopped in pass 0 with
``DRT-1231 Pin transform.merge.delay_line.stages[331]$_DFF_P_/SE does not
have access point``, and the script then destroyed that net's wires and
called ``detailed_route`` again in the same session. That second call
started from the state of the failed one and reported 18,256 markers after
its first pass. Before the error, pass 0 had worked through 10% of the die
with no marker.

The router's incremental mode is what a routed database gets: a net that
keeps its wires is left alone in the first three passes, which route only
the nets without wires, and the later passes rip up only the nets at a
marker. So the ECO stage now ends at the incremental global route and
writes ``eco_placed.odb`` (``flow/eco_patch.tcl``), and
``flow/eco_route.tcl`` routes it in a session of its own. When the router
stops with DRT-1231, the stage destroys the wires of every net named in the
log, writes the net names to ``eco_routed_freed.txt`` and exits with status
3, and make runs it again in a new session, four rounds at most. The repair
stage uses the same route stage when it changes anything, so its copy of
the frozen route loop is gone.

The cause of DRT-1231 here: the SE pin of ``SDFHx1`` has an M2 bar between
two M1 stubs. In the start layout the wire of ``net2739`` joins the bar of
``stages[331]`` at x = 135.657 um, while the pin's preferred access point
is on the left-hand stub at x = 134.685 um (the same in the start database
and after the patch). A routing window of pass 0 ends at x = 135.660 um, on
a gcell line, and the router stops where a window holds a net's joint with
a pin but none of the pin's access points (``initNet_term_helper`` in the
router's source). The router's own wires always join a pin at an access
point, so a full route never meets this. The joints of other nets can fall
across the lines of other passes' windows, so which nets meet it is found
only by routing. A count on the placed database found 31,926 joints on M1
or M2 pin shapes that are not in the gcell of the pin's preferred access
point, so freeing every net that could meet it was not an option.

Run 2 ran with the scripts of ``ac9869f`` on final-2's layout in the
working folder of run 1 (the start database is byte for byte that of the
clean clone of ``635298a``), with 8 threads. Synthesis, comparison, cones
and derivation ran again, since ``flow/eco_common.tcl`` changed, and gave
the same figures. The patch stage gave the same edits as run 1: 420 cells
in, 38 out, 630 nets to route, no start cell moved, no global-route
overflow. The rounds of the route stage:

.. list-table:: run 2, route rounds
   :header-rows: 1

   * - round
     - nets freed before it
     - end
   * - 1 (make)
     - none
     - DRT-1231 in pass 0 on ``net2739`` (SE of
       ``transform.merge.delay_line.stages[331]``)
   * - 2 (make)
     - ``net2739``
     - DRT-1231 in pass 2 on ``net2658`` (SE of
       ``transform.dft.cells[11].accumulator[40]``) and ``_00373_`` (SI of
       ``output_reorder.queue_3.entry[3].data[21]``); the script of that
       time freed only the last named, ``_00373_``
   * - 3 (make)
     - ``net2739``, ``_00373_``
     - killed in pass 2, once the script had been changed to free every
       net that a round names (``ac9869f``); ``net2658`` was then added to
       the list, as that script would have
   * - 4 (the stage's command, run outside make)
     - ``net2739``, ``_00373_``, ``net2658``
     - 0 markers, in 43 min 46 s, peak 25.0 GB

Round 4, markers after each pass, and the stage's own count of the nets
whose wire codes changed (``reports/eco_routed_rerouted.txt``):

.. code-block:: text

   markers after each pass: 1,322  591  568  11  0
   ECO route markers: 0
   ECO route: 630 changed nets and 3 freed nets routed, 396 other nets rerouted

Repair on the extracted parasitics again found nothing to do
(``RSZ-0098``, ``RSZ-0033``), and the finish stage wrote
``eco_final.odb`` and its GDS. ``signoff run
signoff/amalthea_ulbf_saturation.toml --only frozen,goals`` on run 2's
layout:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 99 s
   pass cells_added: 420 (at most 441)
   pass cells_removed: 38 (at most 48)
   pass nets_rerouted: 1063 (at most 1064)
   pass cells_moved: 0 (at most 0)

The run's ``goals`` check itself ends in an error there, because
``--only`` leaves out the bench and size checks that give its other two
items their figures. Sign-off counts 1,063 rerouted nets where the stage
counts 633 routed and 396 others, 1,029 in all; the 34 between them were
not traced. The goal of 1,064 is met by one net. A full sign-off of run 2
ran beside a clean-clone run of ``make signoff`` and was stopped by the
memory guard of the working folder at 611 s, after ``power``. Until then
it had passed ``lock``, ``size``, ``structure``, ``design``, ``frozen``,
``grid``, ``equiv``, ``placement``, ``lvs``, ``crossings`` and ``power``
and written its timing runs. Timing of run 2's layout from the timing runs of the stopped full sign-off
(its ``sta.tsv`` of each mode and corner, worst slack; TNS is 0, since no
slack is negative):

.. code-block:: text

   func   SS setup +52.6  hold +23.5    TT +241.2 / +10.4    FF +296.7 / +2.5
   shift  SS setup +774.2 hold +4.0     TT +825.0 / +5.4     FF +853.0 / +2.5


Run saturation-clean: clean clone
---------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone at
``e4f2a2d``. Its release 1.0 stages had been built in that clone first, from
an empty build folder, at ``2de5747`` (``make eco``); the commits between
change only ECO files and ``signoff/pending``. Release 1.0's sign-off ended
in ``SIGNOFF PASS amalthea_ulbf: 28 passed`` with the 16 figures of
``runs/signoff.csv`` unchanged, and its own scripts in ``own checks
passed: scan-shift reset-x clock-tree vt-share fanout latency``. The ECO
stages gave run 2's result again: the route stage freed ``net2739`` after
round 1 and ``net2658`` and ``_00373_`` after round 2, and round 3 ended
with 0 markers after 1,322, 591, 568, 11 and 0 per pass, with 396 other
nets rerouted (5,601 s for the three rounds, peak 25.6 GB). The ECO's
sign-off ended in ``SIGNOFF PASS amalthea_ulbf_saturation: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record``. Its goals:
``prb_lane_cycles`` 384 (at most 384), ``die_area_um2`` 35,139 (at most
35,715), ``cells_added`` 420, ``cells_removed`` 38, ``nets_rerouted``
1,063, ``cells_moved`` 0. Its timing equals that of run 2's timing runs
above (setup +52.6 ps at SS, hold +2.5 ps at FF). ``runs/signoff.csv``
holds the 16 figures that it recorded. The ECO's own scripts had not ended
when this record was written.

Run release-1.1: clean clone with the release bars
--------------------------------------------------

The build folder of run saturation-clean was lost with its machine, so
release 1.1 rests on a run of its own. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` started in a clean clone of ``ece5099`` with an
empty build folder. It built release 1.0's stages, and the ECO's synthesis,
comparison, cones and derivation beside them. Once release 1.0's
``eco_final.odb`` was written, that make was stopped, the clone moved to
``0d6da48`` (which changes only the ECO's route stage and adds
``eco/saturation_route_freed.txt``), and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` went on in the same folder. Release 1.0's stages
were not run again, since no input of theirs changed. The machine was
slower than that of the earlier runs: release 1.0's detailed route took
8,275 s here against 4,056 s in final-2, and the netlist comparison 843 s
against 450 s.

The route stage freed the three nets that runs saturation-2 and
saturation-clean had found with DRT-1231 (``net2739``, ``net2658``,
``_00373_``) before its first round, and that round routed with no marker:

.. code-block:: text

   ECO route: wires of net2739 destroyed (DRT-1231 on it in this or an earlier run)
   ECO route: wires of net2658 destroyed (DRT-1231 on it in this or an earlier run)
   ECO route: wires of _00373_ destroyed (DRT-1231 on it in this or an earlier run)
   markers after each pass: 1,322  591  568  11  0
   ECO route markers: 0
   ECO route: 630 changed nets and 3 freed nets routed, 396 other nets rerouted

These are the markers and counts of run saturation-clean's third round.
One round took 5,561 s (peak 25.1 GB) on this machine, beside release
1.0's sign-off, its own scripts and a CI run, where saturation-clean took
5,601 s for three rounds on the faster one. Repair on the extracted
parasitics found nothing to do (``ECO repair nets to route again: 0``).

.. list-table:: run release-1.1, ECO stages, 8 threads
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - synthesis of the patched copy
     - 86 s
     - 452 MB
   * - netlist comparison
     - 843 s
     - 2,415 MB
   * - cones and derivation
     - 26 s
     - 480 MB
   * - patch and incremental global route
     - 267 s
     - 2,581 MB
   * - detailed route, one round
     - 5,561 s
     - 25,094 MB
   * - finish of the routed ECO
     - 247 s
     - 2,896 MB
   * - repair on extracted parasitics
     - 221 s
     - 2,565 MB
   * - finish
     - 200 s
     - 2,896 MB

Release 1.0's sign-off with the release bars ended in ``SIGNOFF PASS
amalthea_ulbf: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, its ``record`` check finding the run's 18 figures within
tolerance of ``runs/signoff.csv``, and its own scripts in ``own checks
passed: scan-shift reset-x clock-tree vt-share fanout latency``.

The ECO's sign-off with the release bars ended in ``SIGNOFF PASS
amalthea_ulbf_saturation: 30 passed; not applicable: antenna, rebuilt,
levels, faults``. Its ``record`` check found the run's figures within
tolerance of the rows that run saturation-clean recorded, and its figures
equal that run's: ``cells_added`` 420, ``cells_removed`` 38,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 1,063,
``prb_lane_cycles`` 384, 46,844 placed cells, 0 router markers, 0 DRC
markers on the sampled windows, setup +52.6 ps at SS, hold in ``func``
+23.5, +10.4 and +2.5 ps and in ``shift`` +4.0, +5.4 and +2.5 ps at SS,
TT and FF, IR drop 2.47% and power 123.9 mW (both estimates). The ECO's
own scripts: ``own checks passed: scan-shift reset-x clock-tree vt-share fanout latency`` (13 cycles for every RE on the ECO's netlist and on the patched RTL).

``flow/eco_slack_compare.py`` on this run's estimate and sign-off gives
run 2's lines again (SS setup -72.9 to -46.1 ps, mean -60.4; FF hold +1.3
to +9.2 ps), as the layout is the same.

``make views`` on release 1.0's layout and the views of the ECO's layout
(``make views`` with ``BUILD_DIR`` set to the ECO's folder and make's
``-o`` on its ``eco_final.odb``, the command inside ``make
views-saturation``) ran in the same folder. ``make
compare-views-saturation``:

.. code-block:: text

   LEF: 478 pins, size SIZE 209.574 BY 167.67 ;, obstructions differ
   amalthea_ulbf_ss.lib: 2552 timing tables, largest difference 3.47738 in ('scan_in[7]', 'clk', 'setup_rising', 'max', 'fall_constraint', 0)
   amalthea_ulbf_ff.lib: 2552 timing tables, largest difference 3.17749 in ('scan_in[7]', 'clk', 'setup_rising', 'max', 'fall_constraint', 0)
   views match: outline and pins the same

``make check-views`` on the ECO's views (the command inside ``make
check-views-saturation``) ended in ``view checks passed: check-views-lef
check-views-gds check-views-netlist check-views-liberty check-views-sdc
check-views-chip``. The part of ``make signoff`` run at ``0d6da48`` took
159 min 47 s.

Estimate against sign-off on the changed registers
--------------------------------------------------

The ECO session times the 16 changed registers with every changed net
estimated from its incremental global route and every other net from the
start layout's SPEF (``reports/eco_estimate_endpoints.txt``).
``flow/eco_slack_compare.py`` sets that against sign-off's extracted slack
on the same D pins (its ``sta.tsv`` in ``func``):

.. code-block:: text

   SS setup: 16 endpoints, sign-off minus estimate from -69.5 to -44.8 ps, mean -58.9
   SS hold:  16 endpoints, sign-off minus estimate from +1.9 to +21.3 ps, mean +10.3
   FF setup: 16 endpoints, sign-off minus estimate from -36.3 to -23.2 ps, mean -30.8
   FF hold:  16 endpoints, sign-off minus estimate from -0.1 to +10.8 ps, mean +5.0

The same comparison on run 2's layout, with the timing runs of the
sign-off that was stopped after ``power`` (their ``sta.tsv`` files were
complete for ``func`` at SS, TT and FF):

.. code-block:: text

   SS setup: 16 endpoints, sign-off minus estimate from -72.9 to -46.1 ps, mean -60.4
   SS hold:  16 endpoints, sign-off minus estimate from +2.8 to +18.5 ps, mean +10.3
   FF setup: 16 endpoints, sign-off minus estimate from -38.5 to -23.3 ps, mean -31.7
   FF hold:  16 endpoints, sign-off minus estimate from +1.3 to +9.2 ps, mean +4.9

The global-route estimate is optimistic for setup by 45 to 73 ps at SS on
these paths, and slightly pessimistic for hold. Run 2 moved 396 other nets
where run 1 moved 22,000, and the gap stayed the same, so it is the
estimate's own error on these paths and not the effect of the moved
neighbours. For the next ECO this means a changed path needs about 75 ps of
setup slack at global route before it can be trusted, or it must be timed
again on extracted parasitics before the ECO is accepted. Hold repair from
the estimate errs on the safe side.

Views
-----

``make views`` and ``make check-views`` on run 1's layout (with
``BUILD_DIR`` set to the ECO's folder, with the view scripts of
``635298a``, unchanged since) pass: ``view checks passed:
check-views-lef check-views-gds check-views-netlist check-views-liberty
check-views-sdc check-views-chip``. ``make compare-views-saturation`` finds
the outline and all 478 pins of the LEF the same as release 1.0's, the
obstructions changed, and the Liberty tables of the ports changed by at
most 8.7 ps at SS (setup of ``descriptor_tdata[105]``) and 4.1 ps at FF,
because the router also rerouted port nets.

On run 2's layout, ``make views`` and ``make check-views`` (run with
``BUILD_DIR`` set to the ECO's folder and make's ``-o`` on its
``eco_final.odb``, the command that ``make views-saturation`` runs inside)
pass all six parts again, and ``make compare-views-saturation`` finds the
outline and all 478 pins the same as release 1.0's, the obstructions
changed, and the Liberty tables of the ports changed by at most 3.5 ps at
SS and 3.2 ps at FF (both the setup of ``scan_in[7]``).

Time and peak memory
--------------------

.. list-table:: run 1, 8 threads
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - synthesis of the patched copy
     - 30 s
     - 448 MB
   * - netlist comparison
     - 329 s
     - 2,414 MB
   * - cones and derivation
     - 11 s
     - 480 MB
   * - patch, global and detailed route
     - 3,894 s
     - 26,614 MB
   * - finish of the routed ECO
     - 112 s
     - 2,895 MB
   * - repair on extracted parasitics
     - 102 s
     - 2,564 MB
   * - finish
     - 119 s
     - 2,895 MB

.. list-table:: run 2, 8 threads
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - synthesis of the patched copy
     - 41 s
     - 436 MB
   * - netlist comparison
     - 450 s
     - 2,414 MB
   * - cones and derivation
     - 14 s
     - 480 MB
   * - patch and incremental global route
     - 107 s
     - 2,585 MB
   * - detailed route, round 4 (rounds 1 to 3 ended with DRT-1231 or were
       stopped, see Run 2)
     - 2,626 s
     - 24,952 MB
   * - finish of the routed ECO
     - 88 s
     - 2,896 MB
   * - repair on extracted parasitics
     - 88 s
     - 2,565 MB
   * - finish
     - 97 s
     - 2,896 MB

Not run
-------

The own scripts on the ECO's layout of run saturation-clean had not ended
when its machine was lost; run release-1.1 ran them. On run 2's own
layout, sign-off ran ``frozen`` and the goals (``--only``), and a full run
was stopped after ``power``. The held-net rounds never reached sign-off.
Run release-1.1 did not record: its figures were checked against run
saturation-clean's rows by the ``record`` check of the release bars. The
34 nets between sign-off's 1,063 rerouted nets and the route stage's own
count of 1,029 were not traced.
