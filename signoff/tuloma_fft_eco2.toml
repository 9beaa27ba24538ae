include = ["signoff/tuloma_fft_eco2.limits.toml", "signoff/tuloma_fft.abutment.toml", "signoff/tuloma_fft.implementation.toml", "signoff/tuloma_fft.power.toml"]
design = "eco/eco2/design.json"

# the level's drivers and loads of the abutting ports, which both modes source
[vars]
abutment_ports = "constraints/abutment/tuloma_fft.sdc"

# The ECO synthesis: release 1.4's synthesized netlist with the cones that the patched RTL changes taken from its
# fresh synthesis (make eco_synth ECO=eco2).
[files]
synth = "build/tuloma_fft_eco2/eco_synth.v"
def = "build/tuloma_fft_eco2/6_final.def"
gds = "build/tuloma_fft_eco2/6_final.gds"

# The fix wires spares and revision ties of the release 1.4 layout in M1 to M4 and their vias. M5 loses the old
# wires of two rerouted nets, and the layers above stay as they are.
[frozen]
start = "build/tuloma_fft/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_c32_dff0", "spare_c25_dff0", "spare_c14_dff0", "spare_c38_dff0", "spare_c27_dff0"]
reason = """release 1.5 is a metal-only fix of release 1.4. The five spare registers that the spare map takes as
observation registers of the SRAM clock gate enables join the core clock tree as sinks. The other spares and the
revision ties that the map uses change only their connections, which no kept item covers."""

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = """the observation registers of the SRAM clock gate enables are spare registers wired into the core chains
by the metal fix; with scan_en low they feed only scan inputs"""

# a metal-only change, bounded from the spare map (specification, Release 1.5)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 51
