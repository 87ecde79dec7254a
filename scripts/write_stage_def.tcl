# DEF of one layout checkpoint (ODB) for the scripts that read DEF (DEF)

read_db $::env(ODB)
write_def $::env(DEF)
