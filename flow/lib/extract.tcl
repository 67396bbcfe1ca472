# ================================================================
#  extract.tcl  Nominal extraction of a database, in a session of its own
# ================================================================

# Extraction rewrites the wires of the session's database, after which the
# detailed router of that session routes every net again rather than the
# changed ones (in a trial ECO on run O's routed database, the first
# iteration of such a route ran 15 minutes at 4 threads with 19,501
# violations). The ECO therefore extracts a copy in this session and reads
# the SPEF back.

source flow/nefta_pcu/setup.tcl
source flow/lib/parasitics.tcl
set_thread_count $threads

read_db $::env(EXTRACT_DB)
cut_resistances_from_lef $tech_lef
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "wrote $::env(EXTRACT_SPEF)"
