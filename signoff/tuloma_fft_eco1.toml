include = ["signoff/tuloma_fft_eco1.limits.toml", "signoff/tuloma_fft.implementation.toml"]
design = "eco/design.json"

[files]
synth = "build/tuloma_fft_eco1/synth.v"
def = "build/tuloma_fft_eco1/6_final.def"
gds = "build/tuloma_fft_eco1/6_final.gds"
