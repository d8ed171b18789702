# the abstract alone, as the views write it, for comparison with a later run
read_db $::env(VIEW_DB)
file mkdir [file dirname $::env(VIEW_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
