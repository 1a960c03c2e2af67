# Global placement leaves the cells that its timing repair adds off the supplies, which
# the detailed placement stage connects later. CI stops after global placement, so its
# database is connected here before the floorplan check reads it.
read_db $::env(GPLACE_INPUT)
global_connect
write_db $::env(GPLACE_OUTPUT)
