# DEF of one stage

read_db $::env(COATI_DB)
write_def $::env(COATI_DEF)
