# DEF of one stage database, for comparing builds
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
