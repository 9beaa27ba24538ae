include = ["signoff/tuloma_fft_eco1.limits.toml", "signoff/tuloma_fft.implementation.toml"]
design = "eco/design.json"

[files]
synth = "build/tuloma_fft_eco1/synth.v"
def = "build/tuloma_fft_eco1/6_final.def"
gds = "build/tuloma_fft_eco1/6_final.gds"

[frozen]
start = "build/tuloma_fft/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
  "u_config.queue_peak*",
  "u_config.copy_bundle[142]*",
  "u_config.copy_bundle[143]*",
  "u_config.copy_bundle[144]*",
  "u_config.copy_bundle[145]*",
  "u_config.copy_bundle[146]*",
  "u_ring_node.copy_peak*",
  "_049327_",
  "_078955_",
  "_078958_",
  "_078959_",
  "_078960_",
  "_078963_",
  "_078965_",
  "_078968_",
  "_078969_",
  "_078970_",
  "_078971_",
  "_078975_",
  "_078976_",
  "_078977_",
  "_078980_",
  "_078981_",
  "_078982_",
  "_078985_",
  "_078986_",
]
reason = """release 1.1 is a functional ECO on the routed database of release 1.0. The fifteen new registers join
the clock tree, and the nineteen gates of the ring node's old read data decode are left without loads by the new
decode and removed."""

# cells and nets of the change, bounded from the synthesized difference (specification, Release 1.1)
[[goal]]
figure = "cells_added"
min = 72
max = 180

[[goal]]
figure = "nets_rerouted"
max = 700
