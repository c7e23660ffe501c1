# LEF abstract of the rebuilt 1.0 layout, written as the hand-off writes it, for the check that
# the ECO starts from the released database
read_db $::env(ECO_BASE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ECO_BASE_LEF)
