# Extraction of the routed layout for the engineering change, in a session of its own

source flow/eco_common.tcl
require_files $::env(FLOW_DIR)/route.odb
read_db $::env(FLOW_DIR)/route.odb
set_thread_count $::env(THREADS)
rename_nets_apart
extract_eco_spef $::env(FLOW_DIR)/eco_before.spef
