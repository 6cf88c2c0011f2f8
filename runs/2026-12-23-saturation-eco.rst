Saturation ECO: release 1.1 on the release 1.0 layout
=====================================================

Release 1.1 saturates layer samples to [-32767, 32767]. The change was
taken as a functional ECO on release 1.0's layout after its own ECO
(``build/amalthea_ulbf/eco_final.odb`` of run final-2, rebuilt exactly by a
clean clone of ``635298a``: same netlist, WNS +53.5 ps and hold +2.2 ps). We
ran the ECO stage (``make eco-saturation``) with the scripts of ``e459d7e``
(run 1), and then tried to route the changed nets alone (held-net rounds,
scripts of ``86c85de``, since removed). Sign-off ran on run 1's layout. The
stage works and the layout passes every check but one, the ECO's own goal
on rerouted nets, so release 1.1 is not made.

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
wires, and it has no option that confines it to given nets. We wrote the
placed database as DEF, turned every other routed net into a special net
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

So the stage routes the whole database, as in run 1, and the
``nets_rerouted`` goal stays open in ``signoff/pending``. The next attempts
are to find which rule the markers beside held wires break, and to route
the changed nets from the routed database with its other wires kept in
place by the router itself.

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

The global-route estimate is optimistic for setup by 45 to 70 ps at SS on
these paths, and slightly pessimistic for hold. For the next ECO this means
a changed path needs about 70 ps of setup slack at global route before it
can be trusted, or it must be timed again on extracted parasitics before
the ECO is accepted. Hold repair from the estimate errs on the safe side.
Part of the gap may come from the neighbours that the router moved, which
this comparison does not separate.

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

Not run
-------

No ``make signoff`` has run on a clean clone with the ECO, so sign-off of
the ECO ran without ``--record`` and ``runs/signoff.csv`` has no row for
it. The held-net rounds never reached sign-off.
