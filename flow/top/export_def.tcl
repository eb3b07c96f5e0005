# Layout as DEF, for tools that can't read the database
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
