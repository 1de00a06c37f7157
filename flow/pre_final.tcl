# ============================================================================
# pre_final.tcl
# Resistance for the M8 and M9 straps
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# Values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
