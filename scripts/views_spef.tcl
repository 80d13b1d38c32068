#===============================================================================
# views_spef.tcl: extracted parasitics of the routed block
#===============================================================================
# Usage: DB=<odb> RULES=<rules> SPEF=<file> openroad -exit views_spef.tcl

read_db $::env(DB)

# The platform's via resistances are stored in the routed database, and the
# extractor reads them from there.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
