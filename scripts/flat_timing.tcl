# ============================================================
# flat_timing.tcl
# Flat timing of the top with each slice's netlist
# ============================================================

set corner  $::env(FLAT_CORNER)
set signoff $::env(FLAT_SIGNOFF)
set report  $::env(FLAT_REPORT)
set slices  {u_slice0 u_slice1 u_slice2 u_slice3}

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process     [dict get {slow SS fast FF} $corner]

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}

# The memories have one view, which the constraints derate
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
  read_liberty $library_dir/$memory.lib
}

# ------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------

# Each level's final netlist and extraction are those that sign-off judged.
# The runs of stepping B are named in FLAT_SLICE_RUN and FLAT_TOP_RUN.
set slice_run [expr {[info exists ::env(FLAT_SLICE_RUN)] ? $::env(FLAT_SLICE_RUN) : "tce_slice"}]
set top_run   [expr {[info exists ::env(FLAT_TOP_RUN)] ? $::env(FLAT_TOP_RUN) : "tce_top"}]

read_verilog $signoff/$slice_run/layout/final.v
read_verilog $signoff/$top_run/layout/final.v
link_design tce_top

read_spef $signoff/$top_run/parasitics/$process.spef
foreach slice $slices {
  read_spef -path $slice $signoff/$slice_run/parasitics/$process.spef
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

# Register-to-register paths only. The port budgets count from the mean
# arrival at the top's own registers, which a flat run can't reproduce, and
# sign-off times the ports at the top.
set starts [all_registers -clock_pins]
set ends   [all_registers -data_pins]

# The timer's own figures are in seconds
proc slack_figures {delay starts ends} {
  set paths [find_timing_paths -path_delay $delay -from $starts -to $ends \
               -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -from $starts -to $ends -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts "flat_timing: no register-to-register path found"
    exit 1
  }
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [$path slack] * 1e12}]
  }
  list $worst $total [llength $paths]
}

lassign [slack_figures max $starts $ends] setup_wns setup_tns setup_count
lassign [slack_figures min $starts $ends] hold_wns hold_tns hold_count

set channel [open $report w]

proc figure {channel name value} {
  puts $channel [format "%-24s %s" $name $value]
  puts [format "flat_timing: %-18s %s" $name $value]
}

figure $channel corner           $corner
figure $channel setup_wns_ps     [format %.1f $setup_wns]
figure $channel setup_tns_ps     [format %.1f $setup_tns]
figure $channel setup_violations $setup_count
figure $channel hold_wns_ps      [format %.1f $hold_wns]
figure $channel hold_tns_ps      [format %.1f $hold_tns]
figure $channel hold_violations  $hold_count
close $channel

report_checks -path_delay max -from $starts -to $ends -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -from $starts -to $ends -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# Negative slack anywhere across the hierarchy fails the check
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat_timing: FAIL at the $corner corner"
  exit 1
}
puts "flat_timing: PASS at the $corner corner"
