include = ["signoff/tuloma_fft.limits.toml", "signoff/tuloma_fft.implementation.toml", "signoff/tuloma_fft.power.toml"]
design = "design.json"

[files]
synth = "build/tuloma_fft/synth.v"
def = "build/tuloma_fft/6_final.def"
gds = "build/tuloma_fft/6_final.gds"
