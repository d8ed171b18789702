# Extracts a routed DEF with the kit's extraction rules and the platform's
# via resistances, so that two builds of the extractor can be compared on
# the same input. Inputs from the environment: EXTRACT_LEFS (technology LEF
# first), EXTRACT_LIBERTY (one of the kit's Liberty files, for the units of
# the RC script), EXTRACT_DEF, EXTRACT_RC_TCL (the platform's layer RC
# script), EXTRACT_RULES and EXTRACT_SPEF.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
read_liberty $::env(EXTRACT_LIBERTY)
source $::env(EXTRACT_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
