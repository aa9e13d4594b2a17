# PLACED DEF
read_db $::env(BLFF_DB)
write_def $::env(BLFF_DEF)
