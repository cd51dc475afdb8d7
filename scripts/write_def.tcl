# DEF of a database, for the layout picture: openroad -exit scripts/write_def.tcl with ODB and DEF set.
read_db $::env(ODB)
write_def $::env(DEF)
