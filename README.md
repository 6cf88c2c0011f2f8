# Amalthea-ULBF

Amalthea-ULBF is the uplink beam combiner of a 32T32R massive-MIMO radio unit,
built as one flat ASAP7 hard macro, `amalthea_ulbf`. It takes one polarization
of a 4x4 antenna panel after the per-antenna FFTs and forms up to 16 layers per
PRB, each a coarse beam of a 4x4 spatial DFT steered by a fine offset that a
phase ramp applies before the DFT. It runs at 1.0625 GHz (941 ps) at SS with
ten SRAM macros, and a register ring at 100 MHz carries its settings.

<img src="runs/route.png" alt="Routed layout" width="480">

The routed layout of run final-2: the eight 256x128 SRAMs along the north
edge with the logic reaching up their pin channels, the two register files
of the descriptor FIFO in the south-west, and the logic in the south band
under the power grid's M7 to M9 straps.

`make signoff` on run final-2 ends in SIGNOFF PASS (28 checks passed in both
modes at SS, TT and FF; `antenna` had nothing to judge, since the kit has no
antenna rules), and the project's own scripts pass: scan shift through all
16 chains, four-state reset, clock tree, SLVT share, register fanout and
transform latency, with the floorplan check on its placed database. The
block is signed off, and release 1.0 rests on this run (section Release).
Release 1.1 changes one rule, the symmetric saturation of layer samples, as
a functional ECO on that layout, and rests on run release-1.1 (`ece5099`
and `0d6da48`, section Release 1.1).

## Targets and results

Figures come from run final-2. Its stages up to the finished routed layout
ran on a clean clone of `85624a7` in an empty build folder with 8 threads,
and its ECO, sign-off and own scripts ran again in that folder at `9e32fbc`,
which changed only comments in the ECO script. Timing is sign-off's, with
extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | 941 ps (1.0625 GHz), 28 ps uncertainty, 5% OCV | WNS +53.5 ps, TNS 0 in `func`; +774.2 ps in `shift` | final-2 (`85624a7`, ECO `9e32fbc`), sign-off |
| hold at every corner | no endpoint below 0 | +22.7 ps at SS, +9.4 at TT, +2.2 at FF in `func`; +5.0, +7.7 and +2.2 in `shift` | final-2 (`85624a7`, ECO `9e32fbc`), sign-off |
| throughput | cycles x LANES per two-offset PRB at most 384 | 96 x 4 = 384 | final-2 (`85624a7`, ECO `9e32fbc`), sign-off bench |
| one-offset rate | max(48, 12 + 3L) cycles at LANES 4, and 775/16 = 48.44 where the antenna port and the transform both need 48 (up to 12 layers) | 48.41 at 1 layer and 48.42 at 12 layers (tolerance 0.11 and 0.09 cycles), 51.00, 54.00, 57.00 and 60.00 at 13 to 16 layers | bench `+test=rate`, `bb52ad2`, sign-off `--only lock,design,bench` |
| transform latency | at most 15 cycles, the same for every RE | 13 cycles for every RE at 1, 5 and 16 layers, on the routed netlist and the RTL | final-2 (`85624a7`, ECO `9e32fbc`), `make own-checks` |
| placed cells | about 50,000 | 46,462 standard cells without taps, 2,278 of them hold delay cells (50,644 with 4,172 taps and 10 macros) | final-2 (`85624a7`, ECO `9e32fbc`), sign-off |
| starting utilization | 54% | 53.96% | final-2 (`85624a7`), floorplan report; `make check-floorplan` passes |
| outline | 1.25:1, fixed at RTL freeze: die 209.574 x 167.670 um, 35,139 to 35,140 um2 | die 209.574 x 167.670 um (1.2499:1), 35,139.3 um2, fixed in the flow settings | final-2 (`85624a7`, ECO `9e32fbc`), sign-off; rel22 (`9c3c7c4`, sign-off at `3f9760f` with these bounds) |
| SLVT share | at most 28% | 3.93% | final-2 (`85624a7`, ECO `9e32fbc`), `make own-checks` |
| clock insertion and skew | 350 ps, 80 ps | `clk` 252.2 to 312.4 ps, skew 60.2 ps at SS; 167.8 to 221.3 ps, skew 53.5 ps at FF, over every register and SRAM clock pin; `ring_clk` skew 6.7 and 8.1 ps | final-2 (`85624a7`, ECO `9e32fbc`), `make own-checks` |
| clock slew | 60 ps at TT | at most 50.7 ps | final-2 (`85624a7`, ECO `9e32fbc`), sign-off |
| register fanout | at most 24 loads | at most 22 | final-2 (`85624a7`, ECO `9e32fbc`), `make own-checks` |
| global route overflow, router markers | none | 0, 0 | final-2 (`85624a7`), global route and detailed route reports |
| static IR drop | 3% per rail | 1.50% on VDD, 2.47% on VSS (estimate, with the SRAM models' power) | final-2 (`85624a7`, ECO `9e32fbc`), sign-off |
| power | no limit | 123.8 mW at TT on the workload, 88.4 mW of it in the SRAM models (an estimate) | final-2 (`85624a7`, ECO `9e32fbc`), sign-off |
| DRC, LVS | no error | DRC: no error in the 72 of 357 windows that the deck sampled (181,841 markers of rules that stock blocks break too were not judged). LVS: no open and no short, traced without device extraction, since the kit has no LVS deck | final-2 (`85624a7`, ECO `9e32fbc`), sign-off |
| coverage | 90% of lines and branches | 99.3% and 95.1% | final-2 (`85624a7`, ECO `9e32fbc`), sign-off |
| mutants | 85% of all, 70% of control | 29 of 30, 16 of 20 | final-2 (`85624a7`, ECO `9e32fbc`), sign-off |

The runs are described in [runs/](runs/README.rst), and
`runs/signoff.csv` holds the figures that `signoff run --record` wrote for
run final-2.

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases,
the RTL of every unit at LANES 3 to 6, frozen at `e6491a6` at LANES 4 with
one change since for a reason from a report (`00e9ce6`, a third copy of the
input half register for the fanout limit) and one comment (`de45f25`, which
leaves the synthesized netlist byte for byte the same: run rel22, synthesis
at `3f9760f` against `9c3c7c4`), the testbench and its internal
checks, coverage and mutants in CI, the constraints for `func` and `shift`,
the flow from synthesis through the ECO to GDS with a fixed outline, and the
hand-off views with their checks. The tree stage gives every SRAM clock pin
its own leaf buffer, times each move of one, and cuts the 16 scan chains in
clock tree order, so the ECO changes no clock net. The hold delay cells fell
from 5,569 to 2,278 (route-3 at `e6491a6` against final-2).

Open, and the figures that are estimates:

- The SRAM timing and power rest on the kit's typical-only SRAM models, so
  the SRAM paths, the power and the IR drop are estimates.
- DRC samples 72 of the die's 357 windows (final-2, `85624a7` with ECO
  `9e32fbc`, sign-off). Antennas were not checked, since
  the kit has no antenna rules. LVS traced the metal to the cells' pins and
  extracted no device, since the kit has no LVS deck. Sign-off's `crossings`
  check did not search the shift mode.
- The ECO found nothing to repair in final-2 and changed no net. Its repair
  times each net that it changes from that net's incremental global route,
  (39 nets in a 5 ps hold trial on final-2's routed database at `85624a7`).
  Release 1.0's ECO script is frozen as it is. The saturation ECO's route
  stage (`flow/eco_route.tcl`) routes 420 new cells clean on final-2's
  layout in the router's incremental mode and moves 396 other nets
  (saturation ECO run 2, scripts of `ac9869f`). Where a kept wire joins a
  pin away from its access points, the router stops with DRT-1231, and the
  stage frees the net and starts again in a new session: three nets in run
  2, at up to 44 minutes a round (record "Saturation ECO", section Run 2).
- Release 1.1's ECO passes its goal on rerouted nets by one net (1,063
  against 1,064, sign-off of runs saturation-clean, `e4f2a2d`, and
  release-1.1, `0d6da48`). The route stage's own count in run release-1.1
  is 1,029 (630 changed, 3 freed and 396 other nets), and the 34 between
  the two were not traced. The ECO's patch cuts cones only at flops, so
  each sample gets a whole rounding incrementer (420 cells in both runs;
  reusing internal nets of the start netlist by function was not tried).
  DRT-1231 is found only by routing, at up to 44 minutes a round (run 2,
  `ac9869f`); the three nets that runs saturation-2 and saturation-clean
  found are freed before the first round since `0d6da48`
  (`eco/saturation_route_freed.txt`), and a new layout or a new ECO finds
  its own.
- Five mutants of sign-off's draw survive its bench, which stays at the
  ports, at LANES 4. The bench's internal checks and its `prb_count` run,
  which only the project's own RTL builds run, catch all five
  (`python3 tests/check_demos.py` at `3fd9b53`), but sign-off's figure
  stays 29 of 30 and 16 of 20 (final-2, `85624a7` with ECO `9e32fbc`). The [testbench notes](tb/README.rst) give the
  details.
- The one-offset rate run takes its tolerance from the spread of the PRB
  ends that it measures (0 to 0.11 cycles at LANES 4, sign-off bench at
  `bb52ad2`), so a block whose PRB
  ends swung widely would get a wider bound, and it does not check the
  cycles lost in a burst from idle (record "One-offset rate at every layer
  count"). The reference model applies pairing rule 1 only while both
  streams hold a unit, where the RTL drops a discarding stream's head
  without waiting. A drop gives no output, so the expected files are the
  same, but the model is not a guide to when a discarding port's tready
  falls.
- LANES stays at 4. At LANES 3 the same flow ends with 45,862 standard
  cells on the routed layout (run lanes3, `85624a7` with `LANES=3`) against
  46,462 at LANES 4 (final-2), so it comes no
  nearer the 50,000 that the block was sized for. That run stopped before
  the ECO with a hold miss of 0.3 ps, and no sign-off ran on it (record
  "Run final-2", section LANES 3).

The hand-off views of run final-2 were written by `make views` at `9e32fbc`
and pass `make check-views` at `eff1347`: the LEF holds the frozen die, 476
signal pins on their edges and reachable and 24 supply pins at the bump
sites; the GDS has the same outline and 500 pin shapes of the 478 pins; the
netlist has the database's 46,472 instances and 10,692 flops, with the 16
chains of the scan description connected; both Liberty models meet every
budget and agree with the block's own port timing within 5 ps (0.9 ps at
most); the netlist, SDC and SPEF views read in OpenSTA alone give the
block's worst setup and hold slack in `func` and `shift` at SS and FF to
0.01 ps; and four instances timed from the LEF and Liberty views alone meet
setup and hold at SS and FF. `make check-views-demo` shows each check
failing on a damaged view. The run record "Run final-2", section Views,
gives the lines.

The block is one level, so there is no flat timing across a hierarchy to
script.

## Release

Release 1.0 is commit `24c61ee`, tagged `v1.0`. It rests on run final-2: `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean clone of `85624a7` in an
empty build folder, with the ECO, sign-off and own scripts run again at
`9e32fbc` (only comments of the ECO script changed). That run ends in
`SIGNOFF PASS amalthea_ulbf: 28 passed` and `own checks passed: scan-shift
reset-x clock-tree vt-share fanout latency`. On the same build, with the
pending list empty, `signoff run signoff/amalthea_ulbf.toml --release` at
`eff1347` ends in `SIGNOFF PASS amalthea_ulbf: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults` (its `record` check finds the
run's figures within tolerance of `runs/signoff.csv`), and the views that `make views` wrote pass `make
check-views`. Commits after `9e32fbc` change no input of a flow stage, so
`make signoff` at `v1.0` rebuilds the same layout. Run rel22 rebuilt it
from an empty folder at `9c3c7c4` on another machine, and its sign-off at
`3f9760f`, with the outline held to 35,139 to 35,140 um2 and the six rate
cases, ends in `SIGNOFF PASS amalthea_ulbf: 29 passed` with the same
figures, and the own scripts pass (record "Run rel22").

To build and check the views of a release from a clean checkout:

```sh
make signoff THREADS=8
make views
make check-views
```

The views land in `build/amalthea_ulbf/views/`: `amalthea_ulbf.gds`,
`amalthea_ulbf.lef`, `amalthea_ulbf_ss.lib` and `amalthea_ulbf_ff.lib`,
`amalthea_ulbf.v`, `amalthea_ulbf.spef`, `amalthea_ulbf_func.sdc` and
`amalthea_ulbf_shift.sdc`, and `amalthea_ulbf_scan.txt`. The
[integration notes](doc/integration.rst) say how the chip uses them, and the
[specification](doc/specification.rst) and the model under `model/` go with
them.

### Release 1.1

Release 1.1 is the commit tagged `v1.1`. It changes one rule.
Layer samples saturate symmetrically to [-32767, 32767], so that a stage
downstream can negate any sample, and -32768 never leaves the block. Ports,
port timing, latency, throughput, the ring and the scan chains stay as in
1.0. The change is a functional ECO on release 1.0's layout, and release
1.0's RTL and scripts are unchanged, so `make` still rebuilds the 1.0
database, and `make signoff` builds and signs off both releases.

- `eco/saturation.patch` changes the rounding unit and the bench. make
  applies it to a copy of `rtl/` and `tb/` (`make eco-source`), and the
  bench of the copy reads each case's `expected_1_1.hex`.
- `make eco-saturation` synthesizes the copy with the frozen script,
  finds the flops whose next state changed by proving the two netlists'
  states equal (16 flops, bit 0 of each sample in the merge stage), writes
  the patched cones with the expected changes, and patches release 1.0's
  layout after its ECO: 420 gates in, 38 out, no start cell moved. Its
  route stage routes in the router's incremental mode and frees a net's
  wires after DRT-1231; the three nets that earlier runs freed are listed
  in `eco/saturation_route_freed.txt` and freed before the first round.
- `signoff/amalthea_ulbf_saturation.toml` judges it, with a `[frozen]`
  table on the 1.0 layout and goals on the cells and nets changed.
  `make signoff` runs release 1.0's sign-off and own checks, then the
  ECO's.

<img src="runs/route_saturation.png" alt="Layout after the saturation ECO" width="480">

The layout of run release-1.1 (`0d6da48`) after the ECO, drawn by `make
eco-image` at `01c2d5d`: the 420 added cells in
magenta, every cell of release 1.0's layout in light grey, where it was.

Release 1.1 rests on run release-1.1: `make signoff THREADS=8` in a clean
clone with an empty build folder, which built release 1.0's stages at
`ece5099` and, from release 1.0's final layout on, ran at `0d6da48` with
`SIGNOFF_FLAGS=--release` (the commits between change only the ECO's route
stage). Both sign-offs ran with the release bars and nothing open:

- `SIGNOFF PASS amalthea_ulbf: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`, and `own checks passed: scan-shift reset-x
  clock-tree vt-share fanout latency` on release 1.0's layout;
- `SIGNOFF PASS amalthea_ulbf_saturation: 30 passed; not applicable:
  antenna, rebuilt, levels, faults`, and `own checks passed: scan-shift reset-x clock-tree
  vt-share fanout latency` on the ECO's layout.

Release 1.0's part of that run shows that the 1.0 database still builds
from this checkout: its stages ran from an empty build folder, and its
`record` check found final-2's figures. Each `record` check found the run's figures within tolerance of
`runs/signoff.csv`, whose release 1.1 rows `make signoff
SIGNOFF_FLAGS=--record` wrote in run saturation-clean, a clean clone at
`e4f2a2d` that rebuilt the same ECO and passed both sign-offs (its own
scripts on the ECO's layout had not ended when its machine was lost).
Against the ECO's targets:

| target | goal | measured | run |
|---|---|---|---|
| cells added | at most 441 (420 derived) | 420 | release-1.1 (`0d6da48`), sign-off; the same in saturation-clean (`e4f2a2d`) |
| cells removed | at most 48 (32 derived) | 38 (32 gates and 6 hold delay cells that served only them) | release-1.1 (`0d6da48`), sign-off |
| cells moved | 0 | 0 | release-1.1 (`0d6da48`), sign-off |
| nets rerouted | at most 1,064 (644 derived) | 1,063 | release-1.1 (`0d6da48`), sign-off; 1,063 in saturation-clean (`e4f2a2d`) |
| frozen ports, pins, pin order, outline, clock tree, placement, M8, M9 | unchanged | 9 of 9 items pass | release-1.1 (`0d6da48`), sign-off |
| global-route overflow, router markers | none | 0, 0 (markers after each pass 1,322, 591, 568, 11, 0) | release-1.1 (`0d6da48`), route stage log; the same in saturation-clean (`e4f2a2d`) |
| route rounds, time | none stated | 1 round with the three known nets freed first, 5,561 s, peak 25.1 GB, on a machine about twice as slow as saturation-clean's (3 rounds, 5,601 s) | release-1.1 (`0d6da48`), route stage |
| setup at SS, hold at SS, TT and FF | at least 0 | setup +52.6 ps at SS, TNS 0; hold `func` +23.5, +10.4, +2.5 ps; `shift` +4.0, +5.4, +2.5 ps | release-1.1 (`0d6da48`), sign-off |
| views | LEF and pins of 1.0 | outline and 478 pins the same; port timing within 3.5 ps at SS and 3.2 ps at FF (setup of `scan_in[7]`); `make check-views` passes all six parts | release-1.1 (`0d6da48`), `make views` and `make views-saturation` (as its inner command), `make check-views-saturation` (as its inner command), `make compare-views-saturation` |

On the 16 changed registers, sign-off's extracted slack is 46 to 73 ps
below the ECO's own estimate from the incremental global route for setup
at SS (mean 60 ps), and 3 to 19 ps above it for hold at SS: a changed path
of the next ECO needs about 75 ps of setup slack at global route, or
timing on extracted parasitics, before it is accepted (release-1.1, `0d6da48`,
`flow/eco_slack_compare.py`; run 2, `ac9869f`, gave the same lines).

To build release 1.1 and its views from a clean checkout:

```sh
make signoff THREADS=8
make views
make views-saturation
make check-views-saturation
make compare-views-saturation
```

What stays open for release 1.1 is in section What is closed and what is
open. The record "Saturation ECO" has the derivation, every run, the route
rounds and the slack of the changed registers against sign-off's.

## Using the repository

Required tools: `signoff` (the project's sign-off command; only its SIGNOFF
PASS is a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout and Python 3, with the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the same with `--only lock,design,bench` on the saturation ECO's patched copy, the ring chain and the LANES 3 to 6 benches with the internal checks and the `prb_count` run, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `python3 tests/check_demos.py` | builds the bench on twelve bad inputs and passes only if each fails with its expected line (about 13 minutes) |
| `make place` | synthesis to detailed placement, in `build/amalthea_ulbf/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS with the ECO stage, the whole `signoff run` and the project's own scripts (`make own-checks`, from `flow/checks.mk`), then the same for the saturation ECO on that layout |
| `make eco-saturation` | the saturation ECO of release 1.1 on release 1.0's layout, in `build/amalthea_ulbf_saturation/` |
| `make eco-image` | draws the ECO's layout with its added cells into `build/amalthea_ulbf_saturation/reports/eco.png` |
| `make views-saturation`, `make check-views-saturation`, `make compare-views-saturation` | the views of the ECO layout, their checks, and their outline, pins and port timing against release 1.0's views (`make compare-views-demo` shows the comparison failing on a moved pin) |
| `make own-checks` | the project's own scripts on the layout after the ECO: scan shift, four-state reset, clock tree, SLVT share, register fanout and transform latency |
| `make -f flow/checks.mk fanout-demo` | one of six `-demo` targets: builds a bad input for a script and passes only if the script fails on it |
| `make views` | writes the GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF, the SDC of `func` and `shift` and the scan description of the layout after the ECO into `build/amalthea_ulbf/views/` |
| `make check-views` | holds the views to the block: LEF, GDS, netlist, both Liberty models against the block's port timing, the netlist, SDC and SPEF views in OpenSTA against the block's timing of each mode, and four instances on the ring from the views alone; `make check-views-demo` shows each part failing on a damaged view |
| `make hold-cells CHECK_DB=...` | counts the hold delay cells of a database by the class of endpoint they serve |

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst), [testbench](tb/README.rst).

## Model

`model/ulbf_model.py` is the bit-exact reference model of the block, from the
ports in to the ports out. `model/make_cases.py` runs it on every case and
writes each case's inputs, expected layer beats and expected counts into its
folder under `tests/cases/` ([test cases](tests/cases/README.rst), section
Files). The testbench plays a case into the RTL and compares every layer beat
and the five counts with those files, so the RTL is compared with the model's
output for that case. From the repository's root:

```sh
python3 model/make_cases.py --check
python3 -c 'import sys; sys.path.insert(0, "model"); import make_cases; from pathlib import Path; expected, computed = make_cases.replay(Path("tests/cases/arithmetic")); print("model matches the case files" if expected == computed else "model differs from the case files")'
mkdir -p build/bench/rtl
verilator --binary --timing -j 2 -Wno-fatal --top-module amalthea_ulbf_tb -Mdir build/bench/rtl -o bench tb/amalthea_ulbf_tb.sv rtl/*.v tb/macros/*.v tb/cells/*.v
build/bench/rtl/bench +test=directed +cases=arithmetic +period_ns=0.941
```

The first command runs the model on every case and fails if a committed file
differs from its output. The second runs it on one case folder and compares
the beats and counts. The last two build the bench on the RTL and play the
`arithmetic` case, which ends with `BENCH PASS`. Where the RTL and the model
differ, the bench prints the PRB, the beat, the beat it got and the expected
one, and ends with `BENCH FAIL`. The bench reads `tests/cases/` from the
working directory, so it must run from the root. The other cases and runs
take the plusargs of the [testbench notes](tb/README.rst), section Runs. This
build leaves out the internal checks, which `tests/run_lanes.sh` adds. After
a change to the model, `python3 model/make_cases.py` writes the cases again.
At `93396ab` the check took 2 s, the build 66 s on two threads and the run
0.2 s.
