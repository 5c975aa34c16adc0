# ============================================================================
# layout_digest.tcl : DEF of a database for the layout digest
# ============================================================================
# Usage: openroad -exit scripts/layout_digest.tcl, with LPD_ODB and LPD_DEF.

read_db $::env(LPD_ODB)
write_def $::env(LPD_DEF)
puts "layout_digest: wrote $::env(LPD_DEF)"
