# ================================================================
#  extract.tcl  Nominal extraction of a database, in a session of its own
# ================================================================

# Extraction drops the router's patches from the session's database (the
# final stage writes its database and DEF before it extracts, for that
# reason).
# The ECO's session keeps its database as the router left it and extracts
# a copy in this session, reading the SPEF back.

source flow/nefta_pcu/setup.tcl
source flow/lib/parasitics.tcl
set_thread_count $threads

read_db $::env(EXTRACT_DB)
cut_resistances_from_lef $tech_lef
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "wrote $::env(EXTRACT_SPEF)"
