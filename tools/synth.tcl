# ============================================================
# synth.tcl
# gatesyn synthesis of one level to ASAP7 cells
# ============================================================

# Words: design, output folder, then NAME=VALUE parameters of the top or
# +define+NAME=VALUE macros
lassign $argv design out
set parameters [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set macros [dict create \
  tce_slice {fakeram_256x128} \
  tce_top   {fakeram_256x64 fakeram7_2048x39}]

set blackboxes [dict create \
  tce_slice {} \
  tce_top   {tce_slice}]

set resets [dict create \
  tce_slice {rst_n} \
  tce_top   {rst_n presetn}]

file mkdir $out
set_thread_count 4

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

# LVT is read first, since the first library sets the units and is preferred
# for flops. The macros come last because their views are in ns.
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
foreach macro [dict get $macros $design] {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro [dict get $macros $design] {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells barred
# DFFHQx4 has no scan twin, scan flops and clock gates are placed by the flow
# or the RTL only, and the fractional drives crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

# The file list is the first "files" array of the design's JSON description,
# or of the one that SYNTH_DESIGN_FILE names (stepping B's patched copy).
set description_file designs/$design.json
if {[info exists ::env(SYNTH_DESIGN_FILE)] && $::env(SYNTH_DESIGN_FILE) ne ""} {
  set description_file $::env(SYNTH_DESIGN_FILE)
}
set handle [open $description_file]
set description [read $handle]
close $handle
regexp {"files":\s*\[([^\]]*)\]} $description -> file_list
set sources [regexp -all -inline {[^",\s]+} $file_list]

set read_options [list -top $design]
foreach parameter $parameters {
  if {[regexp {^\+define\+(.+)$} $parameter -> define]} {
    lappend read_options -define $define
  } else {
    lappend read_options -parameter $parameter
  }
}
foreach blackbox [dict get $blackboxes $design] {
  lappend read_options -blackbox $blackbox
}
read_rtl {*}$read_options {*}$sources

# ------------------------------------------------------------
# Registers
# ------------------------------------------------------------

# Registers keep their names and stored polarity, and constant or equal ones
# stay, so that the sign-off RTL check and the equivalence checker can pair
# them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get $resets $design]

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/${design}_func.sdc

# Synthesis aims 5% beyond the late derate of sign-off, since its estimate of
# the layout leaves out part of what placement and the clock tree add.
set_timing_derate -late 1.10

# Clock gates stay, also where their enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

synthesize -stages $out/stages

report_results                    > $out/$design.results
report_cell_usage -flat           > $out/$design.stat
report_estimate                   > $out/$design.estimate
write_register_record -flat         $out/$design.registers.tsv
write_netlist -flat                 $out/$design.v


# ------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------

set standard [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_*" *]
set handle [open $out/$design.flavours w]
puts $handle [format "%-8s %8s %8s" flavour cells share]
foreach {flavour tag} {LVT L RVT R SLVT SL} {
  set count [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$tag" *]]
  puts $handle [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max(1, [llength $standard])}]]
}
puts $handle [format "%-8s %8d" all [llength $standard]]
close $handle
