include = "signoff/amalthea_ulbf.limits.toml"
design = "build/amalthea_ulbf_saturation/design.json"
patience = 8

# Release 1.1: the symmetric saturation ECO on release 1.0's layout.
# -D eco=FOLDER judges a copy of the ECO's netlist and layout.
[vars]
eco = "build/amalthea_ulbf_saturation"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/eco_final.odb"
gds = "$eco/eco_final.gds"

[frozen]
start = "build/amalthea_ulbf/eco_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
# The cells that the ECO stage names as removed in its log, from its first
# run, whose netlists and start layout are rebuilt exactly by make
except = [
    "_46921_", "_46922_", "_46982_", "_46983_", "_47042_", "_47043_",
    "_47103_", "_47104_", "_47164_", "_47165_", "_47226_", "_47227_",
    "_47287_", "_47288_", "_47348_", "_47349_", "_47506_", "_47507_",
    "_47538_", "_47539_", "_47570_", "_47571_", "_47602_", "_47603_",
    "_47634_", "_47635_", "_47666_", "_47667_", "_47698_", "_47699_",
    "_47730_", "_47731_", "hold4433", "hold4475", "hold4495", "hold4500",
    "hold4526", "hold4629"
]
reason = "the ECO removes the gates, and the delay cells behind them, that served only the 16 registers whose next value changed (bit 0 of each sample in the merge delay line and the write register)"

# Expected changes, derived from the two synthesized netlists before the run
# (runs/2026-12-23-saturation-eco.rst): 420 gates added, 32 removed and 644
# nets routed again. The allowances are 5% more cells for timing repair, one
# delay cell removed behind each of the 16 changed registers, and one more
# net for each new cell, since the M2 wires that cross a new cell must move
# off its pins.
[[goal]]
figure = "cells_added"
max = 441

[[goal]]
figure = "cells_removed"
max = 48

[[goal]]
figure = "nets_rerouted"
max = 1064

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement"

# Clock-domain crossings
# Sign-off searches the functional mode only, as shift mode only moves the
# scan chains.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin feeds only the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["settings_sync.request", "settings_sync.acknowledge"]
reason = "settings request into ring_clk and acknowledge back into clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["settings_sync.settings_hold*", "settings_sync.status_hold*"]
reason = "the settings word is held in the ring domain while the synchronized acknowledge ends the exchange, and the status word is held in the compute domain while the synchronized request loads it"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the ring_clk and clk parts of one scan chain"

[[allow]]
what = "unread_input"
names = ["descriptor_tdata[14]"]
reason = "reserved descriptor bit, which the FIFO replaces with tlast when it stores a beat"

[power]
# Three points along each 16 um pad, on the M9 strap under the bump
sources.VDD = [
    ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0], ["M9", 25.0, 69.0],
    ["M9", 25.0, 75.0], ["M9", 25.0, 81.0], ["M9", 25.0, 119.0], ["M9", 25.0, 125.0],
    ["M9", 25.0, 131.0], ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
    ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0], ["M9", 75.0, 119.0],
    ["M9", 75.0, 125.0], ["M9", 75.0, 131.0], ["M9", 125.0, 19.0], ["M9", 125.0, 25.0],
    ["M9", 125.0, 31.0], ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
    ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0], ["M9", 175.0, 19.0],
    ["M9", 175.0, 25.0], ["M9", 175.0, 31.0], ["M9", 175.0, 69.0], ["M9", 175.0, 75.0],
    ["M9", 175.0, 81.0], ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
]
sources.VSS = [
    ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0], ["M9", 50.0, 94.0],
    ["M9", 50.0, 100.0], ["M9", 50.0, 106.0], ["M9", 50.0, 144.0], ["M9", 50.0, 150.0],
    ["M9", 50.0, 156.0], ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0],
    ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M9", 100.0, 144.0],
    ["M9", 100.0, 150.0], ["M9", 100.0, 156.0], ["M9", 150.0, 44.0], ["M9", 150.0, 50.0],
    ["M9", 150.0, 56.0], ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0],
    ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0], ["M9", 200.0, 44.0],
    ["M9", 200.0, 50.0], ["M9", 200.0, 56.0], ["M9", 200.0, 94.0], ["M9", 200.0, 100.0],
    ["M9", 200.0, 106.0], ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0],
]
