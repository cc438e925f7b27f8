# ============================================================
# top_floorplan.tcl
# Top die and core from the slice abstract
# ============================================================

source [file join [file dirname [info script]] top_outline.tcl]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]

puts [format "Top die        %8.3f x %8.3f um (%.3f:1)" $die_width $die_height \
        [expr {$die_width / $die_height}]]
puts [format "West column    %8.3f um" $column_width]
puts [format "Spine          %8.3f um, y %.3f to %.3f" $spine_height $spine_lly $spine_ury]
puts [format "Slice channel  %8.3f um" $channel]
puts [format "Keep-out       %.3f %.3f %.3f %.3f" {*}$keepout_box]
