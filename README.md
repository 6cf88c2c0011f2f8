# Amalthea-ULBF

Amalthea-ULBF is the uplink beam combiner of a 32T32R massive-MIMO radio unit,
built as one flat ASAP7 hard macro, `amalthea_ulbf`. It takes one polarization
of a 4x4 antenna panel after the per-antenna FFTs and forms up to 16 layers per
PRB, each a coarse beam of a 4x4 spatial DFT steered by a fine offset that a
phase ramp applies before the DFT. It runs at 1.0625 GHz (941 ps) at SS with
ten SRAM macros, and a register ring at 100 MHz carries its settings.

<img src="runs/route.png" alt="Routed layout" width="480">

The routed layout (route-3): the eight 256x128 SRAMs along the north edge
with the logic reaching up their pin channels, the two register files of the
descriptor FIFO in the south-west, and the logic in the south band under the
power grid's M7 to M9 straps.

`make signoff` on route-3 (`e6491a6`), after its ECO, ends in SIGNOFF PASS. Its 29
checks passed in both modes at SS, TT and FF, and the project's own scripts
pass. Five checks had nothing to judge, among them `antenna`, since the kit
has no antenna rules. The DRC deck ran on 75 of the die's 374 windows, as
sign-off samples them, and did not judge 188,363 markers in 17 rules that
stock blocks break too.

## Targets and results

Figures come from route-3, the flow and RTL of `e6491a6`, built by
`make signoff` from an empty folder with each stage run again as its inputs
changed, unless the row says otherwise. Timing is sign-off's, with extracted
parasitics, in both modes at SS, TT and FF.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | 941 ps (1.0625 GHz) | WNS +15.4 ps, TNS 0 in `func`; +765.0 ps in `shift` | route-3 (`e6491a6`), sign-off |
| hold at every corner | no endpoint below 0 | +15.1 ps at SS, +8.0 at TT, +4.2 at FF in `func`; +12.7, +8.0 and +4.2 in `shift` | route-3 (`e6491a6`), sign-off |
| throughput | cycles x LANES per two-offset PRB at most 384 | 96 x 4 = 384 | route-3 (`e6491a6`), sign-off bench |
| one-offset rate, 16 layers | max(48, 12 + 3L) = 60 cycles | 60.00 | bench `+test=rate`, `5a6c652` |
| transform latency | at most 15 cycles, the same for every RE | 13 cycles for all 768 REs at 1, 5 and 16 layers, on the routed netlist and the RTL | route-3 (`e6491a6`), `make own-checks` |
| placed cells | about 50,000 | 53,097 standard cells without taps, 5,569 of them hold delay cells (57,315 with 4,208 taps and 10 macros) | route-3 (`e6491a6`), sign-off |
| starting utilization | 54% | 54.00% | route-3 (`e6491a6`), floorplan report; `make check-floorplan` passes |
| outline | 1.25:1 | core 206.388 x 164.970 um (1.2511:1 on the site grid), die 210.708 x 169.290 um, 35,671 um2 | route-3 (`e6491a6`), sign-off |
| SLVT share | at most 28% | 4.36% | route-3 (`e6491a6`), `make own-checks` |
| clock insertion and skew | 350 ps, 80 ps | `clk` 269.3 to 322.2 ps, skew 52.9 ps at SS; 182.4 to 218.2 ps, skew 35.8 ps at FF; `ring_clk` skew 9.5 and 8.2 ps | route-3 (`e6491a6`), `make own-checks` |
| clock slew | 60 ps at TT | at most 47.9 ps | route-3 (`e6491a6`), sign-off |
| register fanout | at most 24 loads | largest 21 | route-3 (`e6491a6`), `make own-checks` |
| static IR drop | 3% per rail | 1.50% on VDD, 2.47% on VSS | route-3 (`e6491a6`), sign-off |
| power | no limit | 125.7 mW at TT on the workload, 88.4 mW of it in the SRAM models (an estimate) | route-3 (`e6491a6`), sign-off |
| DRC, LVS | no error | DRC: no error in the 75 of 374 windows that the deck sampled. LVS: no open and no short, traced without device extraction, since the kit has no LVS deck | route-3 (`e6491a6`), sign-off |
| coverage | 90% of lines and branches | 99.3% and 95.1% | route-3 (`e6491a6`), sign-off; also in CI at `167f914` |
| mutants | 85% of all, 70% of control | 29 of 30, 16 of 20 | route-3 (`e6491a6`), sign-off; also in CI at `167f914`, and `signoff run --only lock,design,bench,coverage,mutants` at `3fd9b53` |

The runs are described in [runs/](runs/README.rst), and
`runs/signoff.csv` holds the figures that `signoff run --record` wrote.

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases,
the RTL of every unit at LANES 3 to 6, the testbench (twelve runs, all
pass), coverage and mutants in CI, the constraints for `func` and `shift`,
and the flow from synthesis through the ECO to GDS, with 16 stitched chains.
The project's own scripts pass on the routed layout: the scan shift through
every chain, the four-state reset run, the clock tree at SS and FF, the SLVT
share, the register fanout and the transform latency. Each of them was seen
to fail on a bad input (runs/2026-12-22-routed.rst).

The RTL is ready to freeze at LANES 4. Its last changes sized the replica
groups for the fanout limit, added the skid buffers on the stream inputs and
built each reset tree inside its synchronizer. No report of route-3 asks for
another RTL change.

Open:

- The hold delay cells bring the block to 53,097 placed cells (route-3,
  `e6491a6`), 6% over the 50,000 that it was sized for. LANES 3 would remove about 1,000 cells (an
  estimate from groute-1, in the first-pass record) and still meet the
  throughput exactly (128 x 3 = 384).
- The tree stage hangs each register file's clock pins on the nearest
  register leaf, and the ECO then gives them a leaf buffer of their own.
  That belongs in the tree stage, so that routing and the ECO's hold repair
  see the final tree. The ECO's repair estimates the nets that it changes
  from wire loads (EST-0027), not from the SPEF.
- The ECO's detailed route took 40 minutes for 440 nets in route-3
  (`e6491a6`), since its first pass covers the whole die.
- The cell reports' share line (`flow/cell_report.py`) counts filler cells,
  so it gives SLVT as 1.9% where the project's script, which leaves them
  out, gives 4.36% (both on route-3 after the ECO, `e6491a6`).
- Antennas were not checked, since the kit has no antenna rules. LVS traced
  the metal to the cells' pins and extracted no device, since the kit has
  no LVS deck. Sign-off's `crossings` check did not search the shift mode.
- Five mutants of sign-off's draw survive its bench, which stays at the
  ports, at LANES 4 (two SRAM chip enables held on, an odd-row read one
  cycle early, a queue's fill reset value, and bit 15 of `prb_count`, which
  needs 32,768 PRBs to show). The bench's internal checks and its
  `prb_count` run, which only the project's own RTL builds run, catch all
  five (`python3 tests/check_demos.py` at `3fd9b53`), but sign-off's figure
  stays 29 of 30 and 16 of 20. The [testbench notes](tb/README.rst) give the
  details.
- The SRAM timing and power rest on typical-only models, so those figures
  are estimates.

The hand-off views were written by `make views` at `167f914` from route-3's
layout after the ECO (`e6491a6`), and read back: both Liberty models in OpenSTA, and the abstract LEF
with its 478 pins in OpenROAD. Nothing else checked them.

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
| `make views` | writes the GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF and the SDC of `func` and `shift` of the layout after the ECO into `build/amalthea_ulbf/views/` |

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
