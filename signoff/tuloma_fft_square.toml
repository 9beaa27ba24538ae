include = ["signoff/tuloma_fft_square.limits.toml", "signoff/tuloma_fft.implementation.toml", "signoff/tuloma_fft_square.power.toml"]
design = "derivative/square/design.json"

[files]
synth = "build/tuloma_fft_square/synth.v"
def = "build/tuloma_fft_square/6_final.def"
gds = "build/tuloma_fft_square/6_final.gds"
