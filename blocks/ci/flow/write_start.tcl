# START PACKAGE
# The final database, its netlist, and parasitics for each corner extracted by
# OpenRCX with the platform's rules.
set results $::env(CI_RESULTS)
set start $::env(CI_START)
file mkdir $start

read_db $results/6_final.odb

# The database is written before extraction, which drops the router's patches.
write_db $start/start.odb
write_verilog $start/start.v

# ASAP7 ships one rule set (a single density model), so the three corners get
# the same extraction under their own names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $start/$corner.spef
}
