read_db $::env(PATCH_DB)
write_def $::env(PATCH_DEF)
