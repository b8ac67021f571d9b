# Parasitics of a routed database, as the sign-off extraction makes them
# (EXTRACT_ODB=... EXTRACT_SPEF=... openroad -exit flow/extract.tcl)
# OpenRCX with the kit's pattern rules, and the via resistances that the sign-off
# configuration gives each cut layer (the technology LEF has none), in ohms a cut.
# One extraction serves every corner, as at sign-off. It runs in a session of its own:
# extract_parasitics in a session with the four scenes annotated them inconsistently
# (run24 trial: func setup +88.6 ps at SS where sign-off read -51.1).
source flow/libraries.tcl

read_db $::env(EXTRACT_ODB)
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
