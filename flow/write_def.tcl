# DEF of a saved stage

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
puts "def: $::env(DEF_FILE)"
