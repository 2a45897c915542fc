# ============================================================================
# final_rc.tcl : M8 and M9 resistance and supply connections for the final report
# ============================================================================

# The platform's setRC.tcl leaves M8 and M9 without resistance, and the
# supply straps there stop the drop analysis (PSM-0021). The resistances are
# the platform extraction rules', in setRC.tcl's units; no signal routes there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The final report joins every cell to the supplies before it writes
# 6_final.odb, by the rules that the database holds (supply_rules.tcl).
source $::env(ENGINE_DIR)/supply_rules.tcl
