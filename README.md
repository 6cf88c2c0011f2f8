# Amalthea-ULBF

Amalthea-ULBF is the uplink beam combiner of a 32T32R massive-MIMO radio unit,
built as one flat ASAP7 hard macro, `amalthea_ulbf`. It takes one polarization
of a 4x4 antenna panel after the per-antenna FFTs and forms up to 16 layers per
PRB, each a coarse beam of a 4x4 spatial DFT steered by a fine offset that a
phase ramp applies before the DFT. It runs at 1.0625 GHz (941 ps) at SS with
ten SRAM macros, and a register ring at 100 MHz carries its settings.

<img src="runs/route.png" alt="Routed layout" width="480">

The routed layout of run final (`aeadd40`): the eight 256x128 SRAMs along the north edge
with the logic reaching up their pin channels, the two register files of the
descriptor FIFO in the south-west, and the logic in the south band under the
power grid's M7 to M9 straps.

`make signoff` on run final (`aeadd40`, ECO `3d8a482`) ends in SIGNOFF PASS (28 checks passed in both
modes at SS, TT and FF; `antenna` had nothing to judge, since the kit has no
antenna rules). The project's own scripts do not all pass: the `clk` skew at
SS is 89.5 ps against 80, and one register drives 25 loads against 24. Both
stand in `signoff/pending`, so the block is not signed off.

## Targets and results

Figures come from run final unless the row says otherwise. Its stages up to
the finished routed layout ran on a clean clone of `aeadd40` in an empty
build folder with 8 threads, and its ECO, sign-off and own scripts ran again
in that folder at `3d8a482`, which changed only the ECO script and its
settings. Timing is sign-off's, with extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | 941 ps (1.0625 GHz), 28 ps uncertainty, 5% OCV | WNS +38.7 ps, TNS 0 in `func`; +736.6 ps in `shift` | final (`aeadd40`, ECO `3d8a482`), sign-off |
| hold at every corner | no endpoint below 0 | +25.7 ps at SS, +12.0 at TT, +0.8 at FF in `func`; +2.3, +4.2 and +0.8 in `shift` | final (`aeadd40`, ECO `3d8a482`), sign-off |
| throughput | cycles x LANES per two-offset PRB at most 384 | 96 x 4 = 384 | final (`aeadd40`, ECO `3d8a482`), sign-off bench |
| one-offset rate, 16 layers | max(48, 12 + 3L) = 60 cycles | 60.00 | bench `+test=rate`, `5a6c652` |
| transform latency | at most 15 cycles, the same for every RE | 13 cycles for every RE at 1, 5 and 16 layers, on the routed netlist and the RTL | final (`aeadd40`, ECO `3d8a482`), `make own-checks` |
| placed cells | about 50,000 | 46,802 standard cells without taps, 2,583 of them hold delay cells (50,984 with 4,172 taps and 10 macros) | final (`aeadd40`, ECO `3d8a482`), sign-off |
| starting utilization | 54% | 53.97% | final (`aeadd40`), floorplan report; `make check-floorplan` passes |
| outline | 1.25:1, die at most 35,715 um2 | die 209.574 x 167.670 um (1.2499:1), 35,139 um2, fixed in the flow settings | final (`aeadd40`, ECO `3d8a482`), sign-off |
| SLVT share | at most 28% | 3.92% | final (`aeadd40`, ECO `3d8a482`), `make own-checks` |
| clock insertion and skew | 350 ps, 80 ps | `clk` 230.4 to 319.8 ps, skew 89.5 ps at SS (fails, the earliest sink is a register file clock pin); 158.1 to 216.4 ps, skew 58.4 ps at FF; `ring_clk` skew 9.6 and 8.4 ps | final (`aeadd40`, ECO `3d8a482`), `make own-checks` |
| clock slew | 60 ps at TT | at most 41.7 ps | final (`aeadd40`, ECO `3d8a482`), sign-off |
| register fanout | at most 24 loads | 25 at one register (fails); the next largest 21 | final (`aeadd40`, ECO `3d8a482`), `make own-checks` |
| global route overflow, router markers | none | 0, 0 | final (`aeadd40`), global route and detailed route reports |
| static IR drop | 3% per rail | 1.50% on VDD, 2.47% on VSS (estimate, with the SRAM models' power) | final (`aeadd40`, ECO `3d8a482`), sign-off |
| power | no limit | 123.9 mW at TT on the workload, 88.4 mW of it in the SRAM models (an estimate) | final (`aeadd40`, ECO `3d8a482`), sign-off |
| DRC, LVS | no error | DRC: no error in the windows that the deck sampled (181,446 markers of rules that stock blocks break too were not judged). LVS: no open and no short, traced without device extraction, since the kit has no LVS deck | final (`aeadd40`, ECO `3d8a482`), sign-off |
| coverage | 90% of lines and branches | 99.3% and 95.1% | final (`aeadd40`, ECO `3d8a482`), sign-off; also in CI at `93396ab` and `ecb6811` |
| mutants | 85% of all, 70% of control | 29 of 30, 16 of 20 | final (`aeadd40`, ECO `3d8a482`), sign-off; also in CI at `93396ab` and `ecb6811` |

The runs are described in [runs/](runs/README.rst), and
`runs/signoff.csv` holds the figures that `signoff run --record` wrote for
run final.

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases,
the RTL of every unit at LANES 3 to 6, frozen at `e6491a6` at LANES 4, the
testbench and its internal checks, coverage and mutants in CI, the
constraints for `func` and `shift`, and the flow from synthesis through the
ECO to GDS with a fixed outline. The tree stage now gives every SRAM clock
pin its own leaf buffer and cuts the 16 scan chains in clock tree order, so
the ECO changes no clock net, and the hold delay cells fell from 5,569 to
2,583 (route-3 at `e6491a6` against final at `aeadd40`). The project's scripts for scan shift,
four-state reset, SLVT share and transform latency pass on run final. The
hand-off views of run final pass `make check-views` (see below).

Open:

- The `clk` skew at SS is 89.5 ps (run final, `aeadd40` with ECO `3d8a482`), over 80. In its last pass
  the tree stage moved one register file's clock buffer a tree net up and
  did not time it again, and on the extracted layout that `wclk` pin is
  clocked at 230.4 ps, 39.8 ps before the registers' mean of 270.2 ps. The
  flow's own clock report leaves the SRAM pins out, so the tree stage did
  not see it.
- One register, `antenna_input.half_register.replica[0].stage[0]`, drives
  25 loads (run final, `aeadd40` with ECO `3d8a482`): the one-pass synthesis reads that replica bit in 24
  gates. Buffers do not count, so the fix is in synthesis or the replica
  groups.
- The ECO found nothing to repair in run final (`3d8a482`). Its first
  version (`aeadd40`), with a 5 ps hold margin, added 20 delay cells and
  stopped at a pin without access (DRT-1231); the second (`0b41e2d`) routed
  that pin's net again and ended with 364 router markers. An ECO that adds cells has not routed clean since route-3, and
  its detailed route still covers the whole die.
- The ECO's repair estimates the nets it changes from wire loads
  (EST-0027); with no net changed in run final, that estimate was not
  compared with global-route parasitics.
- Antennas were not checked, since the kit has no antenna rules. LVS traced
  the metal to the cells' pins and extracted no device, since the kit has
  no LVS deck. DRC samples windows of the die. Sign-off's `crossings` check
  did not search the shift mode.
- Five mutants of sign-off's draw survive its bench, which stays at the
  ports, at LANES 4. The bench's internal checks and its `prb_count` run,
  which only the project's own RTL builds run, catch all five
  (`python3 tests/check_demos.py` at `3fd9b53`), but sign-off's figure
  stays 29 of 30 and 16 of 20. The [testbench notes](tb/README.rst) give the
  details.
- The SRAM timing and power rest on typical-only models, so those figures
  are estimates.
- LANES stays at 4. At 46,802 cells (run final, `aeadd40`) the block is under 50,000, and LANES 3
  would take cells away; no routed run at LANES 3 was made.
- Release 1.0 waits for the two failing scripts: `signoff run --release`
  was not run, since nothing may be open for it.

The hand-off views of run final were written by `make views` at `1ad80f0`
and pass `make check-views` at `26b3515`: the LEF holds the frozen die, 476
signal pins on their edges and reachable and 24 supply pins at the bump
sites; the GDS has the same outline and 500 pin shapes of the 478 pins; the
netlist has the database's 46,812 instances and 10,691 flops, with the 16
chains of the scan description connected; both Liberty models meet every
budget and agree with the block's own port timing within 5 ps (1.2 ps at
most); and four instances timed from the LEF and Liberty views alone meet
setup and hold at SS and FF. The SDC and SPEF views are not checked.

The block is one level, so there is no flat timing across a hierarchy to
script.

## Using the repository

Required tools: `signoff` (the project's sign-off command; only its SIGNOFF
PASS is a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout and Python 3, with the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the ring chain and the LANES 3 to 6 benches with the internal checks and the `prb_count` run, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `python3 tests/check_demos.py` | builds the bench on twelve bad inputs and passes only if each fails with its expected line (about 13 minutes) |
| `make place` | synthesis to detailed placement, in `build/amalthea_ulbf/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS with the ECO stage, the whole `signoff run` and the project's own scripts (`make own-checks`, from `flow/checks.mk`) |
| `make own-checks` | the project's own scripts on the layout after the ECO: scan shift, four-state reset, clock tree, SLVT share, register fanout and transform latency |
| `make -f flow/checks.mk fanout-demo` | one of six `-demo` targets: builds a bad input for a script and passes only if the script fails on it |
| `make views` | writes the GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF, the SDC of `func` and `shift` and the scan description of the layout after the ECO into `build/amalthea_ulbf/views/` |
| `make check-views` | holds the views to the block: LEF, GDS, netlist, both Liberty models against the block's port timing, and four instances on the ring from the views alone; `make check-views-demo` shows each part failing on a damaged view |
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
