read_db $::env(ROUTED_ODB)
write_def $::env(ROUTED_DEF)
