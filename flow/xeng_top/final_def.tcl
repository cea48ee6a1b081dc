# ----------------------------------------------------------------------
# final_def.tcl
# Final DEF written from the final database
# ----------------------------------------------------------------------

# The flow's own final DEF leaves out the routing blockages of the
# keep-out, which the floorplan check and the chip's tools read, so the
# DEF is written again from the final database.
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
