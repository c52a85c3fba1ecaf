# DEF of a database, for the layout picture
read_db $::env(GRE_TOP_ODB)
write_def $::env(GRE_TOP_DEF)
