# A saved stage as DEF, for readers of plain DEF
read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
