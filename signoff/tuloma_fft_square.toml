include = ["signoff/tuloma_fft_square.limits.toml", "signoff/tuloma_fft_square.abutment.toml", "signoff/tuloma_fft.implementation.toml", "signoff/tuloma_fft_square.power.toml"]
design = "derivative/square/design.json"

# the level's drivers and loads of the abutting ports, which both modes source
[vars]
abutment_ports = "constraints/abutment/tuloma_fft_square.sdc"

[files]
synth = "build/tuloma_fft_square/synth.v"
def = "build/tuloma_fft_square/6_final.def"
gds = "build/tuloma_fft_square/6_final.gds"
