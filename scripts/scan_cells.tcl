# ============================================================
# scan_cells.tcl
# Zero-delay cell models from Liberty functions
# ============================================================

lassign $argv cell_list model_file
set platform $::env(FLOW_HOME)/platforms/asap7

set handle [open $cell_list]
set wanted [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set wanted $name 1
}
close $handle

# ------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------

# Per cell: pins as name, direction and function, and its ff, latch and
# clock gate groups. Timing and power groups are skipped by depth.
set cells [dict create]

proc read_liberty {file} {
  global cells wanted
  set handle [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $handle
  }

  set depth      0
  set cell       ""
  set cell_depth 0
  set group      ""
  set group_name ""
  set group_depth 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set cell [expr {[dict exists $wanted $name] ? $name : ""}]
      set cell_depth [expr {$depth + 1}]
      if {$cell ne ""} {
        dict set cells $cell pins {}
        dict set cells $cell state {}
      }
    } elseif {$cell ne "" && $depth == $cell_depth} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
        set group pin
        set group_name $name
        dict set cells $cell pin $name [dict create direction "" function ""]
      } elseif {[regexp {^\s*(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{} $line -> kind var1 var2]} {
        set group $kind
        dict set cells $cell state [dict create kind $kind var1 $var1 var2 $var2]
      } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $line -> kind]} {
        dict set cells $cell gate $kind
      } elseif {[regexp {^\s*statetable} $line]} {
        set group statetable
      }
      set group_depth [expr {$depth + 1}]
    } elseif {$cell ne "" && $depth == $group_depth
              && [regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      if {$group eq "pin"} {
        if {$key in {direction function state_function clock_gate_enable_pin clock_gate_test_pin}} {
          if {$key eq "state_function"} { set key function }
          dict set cells $cell pin $group_name $key $value
        }
      } elseif {$group in {ff latch}} {
        dict set cells $cell state $key $value
      }
    }

    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$cell ne "" && $depth < $cell_depth} {
      set cell ""
    }
  }
  close $handle
}

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}

# ------------------------------------------------------------
# Verilog
# ------------------------------------------------------------

# Liberty operators to Verilog ones
proc expression {text} {
  string map {! ~ * & + |} [string trim $text]
}

set missing [lmap name [dict keys $wanted] {
  if {[dict exists $cells $name]} continue
  set name
}]
if {[llength $missing] > 0} {
  puts stderr "scan_cells: no Liberty model of [join $missing {, }]"
  exit 1
}

set output [open $model_file w]
puts $output "// Generated from the ASAP7 Liberty functions"
puts $output "// verilator lint_off UNUSEDSIGNAL"

dict for {name cell} $cells {
  set pins    [dict get $cell pin]
  set inputs  {}
  set outputs {}
  set enable  ""
  set test    ""
  dict for {pin attributes} $pins {
    switch -- [dict get $attributes direction] {
      input  { lappend inputs $pin }
      output { lappend outputs $pin }
    }
    if {[dict exists $attributes clock_gate_enable_pin]} { set enable $pin }
    if {[dict exists $attributes clock_gate_test_pin]}   { set test $pin }
  }

  set ports [concat [lmap pin $inputs { string cat "input wire " $pin }] \
                    [lmap pin $outputs { string cat "output wire " $pin }]]
  puts $output "\nmodule $name ([join $ports {, }]);"

  set state [dict get $cell state]
  if {[dict exists $cell gate]} {
    # Clock gate with the latch open while the clock is low
    set clock [lindex [lsearch -all -inline -not -regexp $inputs "^($enable|$test)\$"] 0]
    puts $output "  reg IQ;"
    puts $output "  always @(*) if (!$clock) IQ = $enable | $test;"
  } elseif {[dict size $state] > 0} {
    set var1 [dict get $state var1]
    set var2 [dict get $state var2]
    puts $output "  reg $var1;"
    if {[string match *$var2* [dict values $pins]]} {
      puts $output "  wire $var2 = ~$var1;"
    }
    set clear  [dict exists $state clear]
    set preset [dict exists $state preset]
    if {$clear}  { puts $output "  wire clear = [expression [dict get $state clear]];" }
    if {$preset} { puts $output "  wire preset = [expression [dict get $state preset]];" }

    if {[dict get $state kind] eq "ff"} {
      set clock [expression [dict get $state clocked_on]]
      if {![regexp {^\w+$} $clock]} {
        puts $output "  wire clock = $clock;"
        set clock clock
      }
      set events [list "posedge $clock"]
      if {$clear}  { lappend events "posedge clear" }
      if {$preset} { lappend events "posedge preset" }
      puts $output "  always @([join $events { or }])"
      set assign "<="
      set next   "$var1 <= [expression [dict get $state next_state]];"
    } else {
      puts $output "  wire enable = [expression [dict get $state enable]];"
      puts $output "  always @(*)"
      set assign "="
      set next   "if (enable) $var1 = [expression [dict get $state data_in]];"
    }

    set body $next
    if {$preset} { set body "if (preset) $var1 $assign 1'b1; else $body" }
    if {$clear}  { set body "if (clear) $var1 $assign 1'b0; else $body" }
    puts $output "    $body"
  }

  foreach pin $outputs {
    set function [dict get $pins $pin function]
    if {$function ne ""} {
      puts $output "  assign $pin = [expression $function];"
    }
  }
  puts $output "endmodule"
}

close $output
puts "scan_cells: [dict size $cells] cell models in $model_file"
