# Amalthea-ULBF

Amalthea-ULBF is the uplink beam combiner of a 32T32R massive-MIMO radio unit,
built as one flat ASAP7 hard macro, `amalthea_ulbf`. It takes one polarization
of a 4x4 antenna panel after the per-antenna FFTs and forms up to 16 layers per
PRB, each a coarse beam of a 4x4 spatial DFT steered by a fine offset that a
phase ramp applies before the DFT. It runs at 1.0625 GHz (941 ps) at SS with
ten SRAM macros, and a register ring at 100 MHz carries its settings.

<img src="runs/place.png" alt="Placed layout" width="420">

The placed layout (run place-4): the ten SRAMs along the north edge with their
pin channels, the register files in the south-west, the logic in the south
band. The block is not signed off: it has been through the clock tree and
global routing, but detailed routing has not finished, so there is no GDS and
no whole sign-off run yet.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS, setup | 941 ps | WNS +0.8 ps, TNS 0 at placement, ideal clocks (-0.5 ps with the new grid, place-5) | place-4, `95e5c23`; place-5, `47f2edf` |
| throughput | cycles x LANES per two-offset PRB at most 384 | 96 x 4 = 384 | bench `+test=workload`, `48f193b` |
| one-offset rate, 16 layers | max(48, 12 + 3L) = 60 cycles | 60.00 | bench `+test=rate`, `5a6c652` |
| transform latency | at most 15 cycles, the same for every RE | 13 for all 768 REs at 1, 5 and 16 layers, on the RTL and the clock-tree netlist | `tests/latency` on the RTL of `354cc28` and its clock-tree netlist (flow scripts as committed in `47f2edf`), first-pass record; routed netlist not run |
| placed cells | about 50,000 | 45,539 at placement; 52,872 after the clock tree and hold repair (57,078 with taps and macros) | place-4, `95e5c23`; groute-1, flow `47f2edf` with RTL of `354cc28` |
| starting utilization | 54% | 54.01% | place-3, `f42fb3d` |
| outline | 1.25:1 | core 205.254 x 164.430 um (1.2483:1 on the site grid), die 209.574 x 168.750 um | place-3, `f42fb3d` |
| SLVT share | at most 28% | 0.3% at placement, 3.83% after the clock tree | place-4, `95e5c23`; `flow/check_vt.tcl` on the clock-tree database, flow `47f2edf` with RTL of `354cc28` |
| clock insertion and skew | 350 ps, 80 ps | `clk` 361 ps and 85.3 ps at SS, 247 ps and 58.2 ps at FF; `ring_clk` skew under 12 ps | groute-1, flow `47f2edf` with RTL of `354cc28` |
| register fanout | at most 24 loads | 53 registers over, largest 45 | `flow/check_fanout.tcl` on the clock-tree database, flow `47f2edf` with RTL of `354cc28` |
| static IR drop | 3% per rail | 2.03% VDD, 2.31% VSS (estimate at placement, default activity) | placement with the new grid, `47f2edf` (first-pass record) |
| coverage | 90% of lines and branches | 99.3% and 95.2% | `signoff --only coverage,mutants`, `48f193b`; 99.4% and 95.3% again at `47f2edf` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | the same run |

The runs are described in [runs/](runs/README.rst).

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases,
the RTL of every unit at LANES 3 to 6, the testbench (twelve runs, all pass),
coverage and mutants, the constraints for `func` and `shift`, and the flow
through placement on the designed floorplan with 16 stitched chains.

Open: detailed routing, GDS and the whole sign-off run (`make signoff`), with
gate-level simulation; the register fanout, over the limit at 53 registers
because replicas drive muxes in both polarities, which needs smaller replica
groups in the RTL; the `clk` insertion and skew at SS (361 ps and 85.3 ps at
global route); the cell count and LANES after hold repair; the project's own
scripts on a routed database. Every miss stands in `signoff/pending` with its
figure. Five mutants survive with
no port-visible effect at LANES 4 (two SRAM chip enables held on, an odd-row
read one cycle early, a queue's reset value, and bit 15 of `prb_count`, which
needs 32,768 PRBs to show), listed in `tb/README.rst`.

The block is one level, so there is no flat timing across a hierarchy to
script.

## Using the repository

Required tools: `signoff` (the project's sign-off command; only its SIGNOFF
PASS is a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout and Python 3, with the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the ring chain and LANES 3 to 6 benches, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis to detailed placement, in `build/amalthea_ulbf/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS with the ECO stage, the whole `signoff run` and the project's own scripts (`make own-checks`, from `flow/checks.mk`) |
| `make views` | writes the GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF and the SDC of `func` and `shift` of the layout after the ECO into `build/amalthea_ulbf/views/` |

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst), [testbench](tb/README.rst).
