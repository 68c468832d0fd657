# Metal-only change settings

# Fix layers
# The changed nets are routed on M2 and M3, with the vias V1 and V2 and pin
# access on M1; every other layer and cut stays as the ECO'd tile has it.
set metal_fix_layers M2-M3
