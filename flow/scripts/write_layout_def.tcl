# ============================================================
# write_layout_def.tcl
# A saved layout database written as DEF
# ============================================================

read_db   $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
