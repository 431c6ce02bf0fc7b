# =============================================================================
# scan_gate_enable_cut.sed : one register clock gate's test enable tied low
# =============================================================================
# The first gate that synthesis inferred is taken, because each such gate
# clocks scan flip-flops, and the macro gates clock no chain.
/^ *ICGx[0-9]*_ASAP7_75t_[RLS]* \\\{0,1\}clockgate\$_1 /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
