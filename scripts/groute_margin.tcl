# GLOBAL-ROUTE MARGIN
# Routes a globally routed layout afresh, without timing, with every layer's
# adjustment of flow/groute_layers.tcl raised by BLFF_EXTRA (a share, such as
# 0.05), and writes the edges that then overflow to BLFF_REPORT. The edges
# that overflow under a raised adjustment are those with less margin than
# that share of their tracks.
#   BLFF_DB=5_1_grt.odb BLFF_EXTRA=0.05 BLFF_REPORT=margin.rpt <layout tool> -exit scripts/groute_margin.tcl
foreach name {BLFF_DB BLFF_EXTRA BLFF_REPORT} {
  if {![info exists ::env($name)]} {
    error "Margin: $name is not set"
  }
}
read_db $::env(BLFF_DB)
set layers_file [file join [file dirname [info script]] .. flow groute_layers.tcl]
source $layers_file
set file [open $layers_file]
set text [read $file]
close $file
set layers [regexp -all -inline -line {^set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)\s*$} $text]
if {[llength $layers] == 0} {
  error "Margin: no layer adjustment in flow/groute_layers.tcl"
}
foreach {line layer adjustment} $layers {
  set raised [expr {$adjustment + $::env(BLFF_EXTRA)}]
  set_global_routing_layer_adjustment $layer $raised
  puts [format "Margin: %s adjustment %.2f raised to %.2f" $layer $adjustment $raised]
}
global_route -critical_nets_percentage 0 -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(BLFF_REPORT)
