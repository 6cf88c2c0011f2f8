#!/usr/bin/env python3
"""Failing demonstrations of the bench's own checks.

Each demonstration builds the bench on a bad input, a copy of the RTL, the
bench or the internal checks with one edit under build/check_demos/,
runs one bench run, and passes only if the run fails with the expected
BENCH FAIL line. A control builds the scan pulse bench on the real RTL and
passes only if no chip enable is seen high while scan_en is high.

Five of the edits are the sign-off mutants that survive the ports (the
testbench notes, section Mutants that survive the ports), written out as
source edits. The rest break a check that no mutant reaches. Each build
takes about a minute.

    python3 tests/check_demos.py            every demonstration
    python3 tests/check_demos.py m91 m30    some of them
"""

import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "check_demos"
CHECKS = "tb/amalthea_ulbf_checks.sv"
PERIOD = "+period_ns=0.941"

# The bench with scan_en high for 4 cycles, +scan_at cycles into traffic
SCAN_PULSE = """    initial begin
        int at = 200;
        void'($value$plusargs("scan_at=%d", at));
        wait (traffic_on);
        repeat (at) @(negedge clk);
        scan_en <= 1'b1;
        repeat (4) @(negedge clk);
        scan_en <= 1'b0;
    end

"""
BENCH_ANCHOR = "    initial begin\n        string text;\n"

# name: (edits as (file, old, new), run, expected line, comment)
# A file is rtl/..., the bench or the checks. 'expect' is a regular expression
# that the first BENCH FAIL line must match; None for the control, whose runs
# must not match 'forbid'.
DEMOS = {
    "m30": {
        "edits": [("rtl/ulbf_row_scheduler.v", "read_odd <= odd_first || odd_second;",
                   "read_odd <= !(odd_first || odd_second);")],
        "run": "+test=directed +cases=windows",
        "expect": r"check_schedule.*(out of order|two rows read)",
        "about": "sign-off mutant 30: the odd-row read enable inverted",
    },
    "m30_in_pass": {
        "edits": [("rtl/ulbf_row_scheduler.v", "read_odd <= odd_first || odd_second;",
                   "read_odd <= first_issue && !(odd_first || odd_second);")],
        "run": "+test=directed +cases=windows",
        "expect": r"check_schedule: two rows read in cycle \d+ at LANES 4",
        "about": "mutant 30 only in cycles that read a row: the odd row a cycle early, no read while idle",
    },
    "m90": {
        "edits": [("rtl/ulbf_sample_queue.v", "parameter VALID_COPIES = 1\n",
                   "parameter VALID_COPIES = 1,\n    parameter MUTANT = 0\n"),
                  ("rtl/ulbf_sample_queue.v", "fill <= {{DEPTH{1'b0}}, 1'b1};",
                   "fill <= {{DEPTH{1'b0}}, 1'b1} ^ (MUTANT ? 2 : 0);"),
                  ("rtl/ulbf_output_reorder.v", "        .VALID_COPIES (5)\n    ) queue_3 (",
                   "        .VALID_COPIES (5),\n        .MUTANT       (1)\n    ) queue_3 (")],
        "run": "+test=directed +cases=windows",
        "expect": r"queue_3\.check_fill: fill marker 00000011 with 0 samples held",
        "about": "sign-off mutant 90: bit 1 of queue 3's fill reset value inverted",
    },
    "m91": {
        "edits": [("rtl/ulbf_input_window.v", ".enable     (enable_a0),", ".enable     (1'b1),")],
        "run": "+test=directed +cases=windows",
        "expect": r"input_window\.check_a0: SRAM read whose word is not taken",
        "about": "sign-off mutant 91: input_window.enable_a0 stuck at 1",
    },
    "m93": {
        "edits": [("rtl/ulbf_status.v", "            prb_count <= prb_count + 16'd1;\n    end",
                   "            prb_count <= prb_count + 16'd1;\n        prb_count[15] <= 1'b0;\n    end")],
        "run": "+test=prb_count +watchdog_us=2000",
        "expect": r"status reads .* PRBs 265 after a stream of 33033 PRBs",
        "about": "sign-off mutant 93: bit 15 of prb_count's next value stuck at 0",
    },
    "m101": {
        "edits": [("rtl/ulbf_output_reorder.v", ".enable     (ram_enable[3]),", ".enable     (1'b1),")],
        "run": "+test=directed +cases=windows",
        "expect": r"output_reorder\.check_3: SRAM read whose word is not taken",
        "about": "sign-off mutant 101: output_reorder.lane_3.ram_enable stuck at 1",
    },
    "register_file_reread": {
        "edits": [("rtl/ulbf_descriptor_fifo.v", "wire read_request = register_files_filled & ~read_valid;",
                   "wire read_request = register_files_filled;")],
        "run": "+test=directed +cases=windows",
        "expect": r"descriptor_fifo\.check_(low|high): register file read again before its word was taken",
        "about": "the descriptor FIFO reads again before its head register takes the word",
    },
    "scan_window": {
        "edits": [("rtl/ulbf_window_ram.v", "wire chip_enable = enable & ~scan_en;", "wire chip_enable = enable;"),
                  ("bench", BENCH_ANCHOR, SCAN_PULSE + BENCH_ANCHOR)],
        "run": "+test=directed +cases=windows +scan_at=200",
        "expect": r"check_\w+: chip enable high while scan_en is high",
        "about": "the SRAM wrapper without its scan_en hold, and a scan_en pulse in traffic",
    },
    "scan_register_file": {
        "edits": [("rtl/ulbf_descriptor_ram.v", "wire write_enable = write & ~scan_en;", "wire write_enable = write;"),
                  ("bench", BENCH_ANCHOR, SCAN_PULSE + BENCH_ANCHOR)],
        "run": "+test=directed +cases=windows +scan_at=10",
        "expect": r"descriptor_fifo\.check_low: register file enable high while scan_en is high",
        "about": "the register file wrapper without its scan_en hold, and a scan_en pulse in traffic",
    },
    "scan_control": {
        "edits": [("bench", BENCH_ANCHOR, SCAN_PULSE + BENCH_ANCHOR)],
        "runs": ["+test=directed +cases=windows +scan_at=10", "+test=directed +cases=windows +scan_at=20",
                 "+test=directed +cases=windows +scan_at=200"],
        "expect": None,
        "forbid": r"scan_en is high",
        "about": "control: the real RTL with the same scan_en pulses holds every enable off",
    },
    "schedule_lanes": {
        "edits": [("checks", "#(.LANES (LANES)) check_schedule", "#(.LANES (3)) check_schedule")],
        "run": "+test=directed +cases=windows",
        "expect": r"check_schedule\.fail_row: read of .* row 3 .* too early or late for its row 0 at LANES 3",
        "about": "the schedule check told LANES 3 for a block of LANES 4",
    },
    "census": {
        "edits": [("checks", "bind ulbf_sample_queue ", "bind ulbf_sample_queues ")],
        "run": "+test=ring",
        "expect": r"BENCH FAIL 11 internal checks bound, 15 expected",
        "about": "the queue checks bound to a module name that does not exist",
    },
}


def edit_copy(text, old, new, where):
    if text.count(old) != 1:
        raise SystemExit(f"{where}: the edit finds {text.count(old)} places, not 1: {old!r}")
    return text.replace(old, new)


def build(name, demo):
    directory = BUILD / name
    if directory.exists():
        shutil.rmtree(directory)
    (directory / "rtl").mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    bench_files = design["bench"]["files"]
    if len(bench_files) != 1:
        raise SystemExit("design.json names other than one bench file")
    sources = {"bench": bench_files[0], "checks": CHECKS}
    texts = {}
    for file, old, new in demo["edits"]:
        path = sources.get(file, file)
        text = texts.get(path, (ROOT / path).read_text())
        texts[path] = edit_copy(text, old, new, f"{name}: {path}")
    files = []
    for path in design["files"] + [bench_files[0], CHECKS]:
        if path in texts:
            copy = directory / ("rtl" if path.startswith("rtl/") else "") / pathlib.Path(path).name
            copy.write_text(texts[path])
            files.append(str(copy))
        else:
            files.append(str(ROOT / path))
    files += sorted(str(p) for p in (ROOT / "tb" / "macros").glob("*.v"))
    files += sorted(str(p) for p in (ROOT / "tb" / "cells").glob("*.v"))
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module",
               "amalthea_ulbf_tb", "-Mdir", str(directory / "obj"), "-o", "bench"] + files
    with open(directory / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None
    return directory / "obj" / "bench"


def run(bench, plusargs, log):
    try:
        result = subprocess.run([str(bench)] + plusargs.split() + [PERIOD], cwd=ROOT, capture_output=True,
                                text=True, timeout=300)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + "\ntime-out after 300 s\n"
    log.write_text(output)
    return output


def demonstrate(name, demo):
    start = time.time()
    bench = build(name, demo)
    if bench is None:
        return False, f"build failed, see {BUILD / name / 'build.log'}"
    if demo["expect"] is None:
        for index, plusargs in enumerate(demo["runs"]):
            output = run(bench, plusargs, BUILD / name / f"run{index}.log")
            if "internal checks: 15 bound" not in output:
                return False, f"{plusargs}: the internal checks were not bound"
            if re.search(demo["forbid"], output):
                return False, f"{plusargs}: {next(l for l in output.splitlines() if re.search(demo['forbid'], l))}"
        return True, f"no line matches '{demo['forbid']}' in {len(demo['runs'])} runs ({time.time() - start:.0f} s)"
    output = run(bench, demo["run"], BUILD / name / "run.log")
    failures = [line for line in output.splitlines() if line.startswith("BENCH FAIL")]
    if not failures:
        last = [line for line in output.splitlines() if not line.startswith("- ")][-1:] or ["no output"]
        return False, f"the run did not fail; last line: {last[0]}"
    if not re.search(demo["expect"], failures[0]):
        return False, f"it failed otherwise: {failures[0]}"
    return True, f"{failures[0]} ({time.time() - start:.0f} s)"


def main():
    names = sys.argv[1:] or list(DEMOS)
    unknown = [name for name in names if name not in DEMOS]
    if unknown:
        raise SystemExit(f"unknown demonstration: {' '.join(unknown)}; known: {' '.join(DEMOS)}")
    failed = []
    for name in names:
        print(f"== {name}: {DEMOS[name]['about']}", flush=True)
        passed, text = demonstrate(name, DEMOS[name])
        print(f"{'pass' if passed else 'FAIL'} {name}: {text}", flush=True)
        if not passed:
            failed.append(name)
    print(f"{len(names) - len(failed)} of {len(names)} demonstrations pass" +
          (f"; failed: {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
