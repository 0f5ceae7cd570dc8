# DEF of a saved layout database, from BSU_ODB to BSU_DEF
read_db $::env(BSU_ODB)
write_def $::env(BSU_DEF)
