# metal-only fix of release 1.4
ECO_KIND = metal
SPARE_MAP = eco/eco2/spare_map.txt

# The changed nets route on M2 to M4, over the cells' own M1. M5 loses the old wires of two changed nets, and M6
# and up stay as they are.
ECO_MIN_LAYER = M2
ECO_MAX_LAYER = M4

# The ECO synthesis starts from the synthesized netlist of release 1.4's layout, which synthesis rebuilds byte for
# byte.
ECO_BASE_SYNTH_SHA256 = e54e7ea4f0d665aa1e71b8bbe57f75f49dfc5499398988cfd6d5be7b77ff1f50

# Bank 6's enable has no observation register (signoff/pending, check_capture_eco2_bank6).
CAPTURE_UNOBSERVED = 6

# The abstract must stay that of releases 1.1 to 1.4.
ABSTRACT_REFERENCE = runs/abstract/tuloma_fft_release_1_1.lef
