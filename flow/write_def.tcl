# DEF of a saved stage, for the open tools and sign-off
read_db $::env(DB)
write_def $::env(DEF)
