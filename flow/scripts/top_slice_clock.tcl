# ============================================================
# top_slice_clock.tcl
# Slice clock pins behind a buffer of their own
# ============================================================

# The tree builder takes a buffer on the clock for a sink that carries the
# delay behind it, so the slices get a short branch off the spine trunk. As
# plain sinks they were reached at the bottom of the register tree, and the
# top registers, which are balanced to them, were clocked 70 ps later at SS.

# Slice clock pins
set slice_pins [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_SLICE_MASTER)} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend slice_pins $pin
    }
  }
}
if {[llength $slice_pins] != 4} {
  error "top_slice_clock: [llength $slice_pins] slice clock pins found, not 4"
}

# Branch root
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $slice_pins \
  -buffer_name slice_clock_root -net_name slice_clock
