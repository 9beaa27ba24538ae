include = ["signoff/tuloma_fft.limits.toml", "signoff/tuloma_fft.abutment.toml", "signoff/tuloma_fft.implementation.toml", "signoff/tuloma_fft.power.toml"]
design = "design.json"

# the level's drivers and loads of the abutting ports, which both modes source
[vars]
abutment_ports = "constraints/abutment/tuloma_fft.sdc"

[files]
synth = "build/tuloma_fft/synth.v"
def = "build/tuloma_fft/6_final.def"
gds = "build/tuloma_fft/6_final.gds"
