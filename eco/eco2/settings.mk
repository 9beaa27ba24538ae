# metal-only fix of release 1.4
ECO_KIND = metal
SPARE_MAP = eco/eco2/spare_map.txt

# The changed nets route on M1 to M4. M5 loses only the old wires of three changed nets, and M6 and up stay as
# they are.
ECO_MIN_LAYER = M1
ECO_MAX_LAYER = M4
