# ARGUMENTS
# FOLDER LIMIT FLAT_SCAN_MODES MODE,CORNER ... In the modes named in
# FLAT_SCAN_MODES the chip times the scan ports flat, so their differences
# are printed but not judged.
lassign $argv folder limit flat_scan_modes
set flat_scan_modes [split $flat_scan_modes ,]
set cases [lrange $argv 3 end]
set failures 0

proc read_table {file} {
  set table {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} { error "$file: unreadable line: $line" }
    lassign $fields register port setup hold
    foreach value [list $setup $hold] {
      if {$value ne "none" && ![string is double -strict $value]} { error "$file: unreadable slack in: $line" }
    }
    dict set table $register [list $port $setup $hold]
  }
  close $channel
  if {![dict size $table]} { error "$file holds no port" }
  return $table
}

proc group_of {register port} {
  set side [expr {[string match u_launch_* $register] ? "in" : "out"}]
  switch -glob -- $port {
    pt_*   { return "probe receiver $side" }
    res_* - cor_* { return "field controller $side" }
    tl_*   { return "timing link $side" }
    scan_* { return "scan $side" }
  }
  return "other $side"
}

proc slack_text {value} {
  if {$value eq ""} { return "-" }
  return [format %+.3f $value]
}

set groups {"probe receiver in" "probe receiver out" "field controller in" "field controller out"
            "timing link in" "timing link out" "scan in" "scan out"}
puts [format "%-6s %-16s %-21s %5s  %8s %8s %6s  %8s %8s %6s  %s" mode corner group ports \
        "setup A" "setup B" "diff" "hold A" "hold B" "diff" "worst difference"]

foreach case $cases {
  lassign [split $case ,] mode corner
  set model [read_table $folder/model_${mode}_$corner.tsv]
  set flat [read_table $folder/flat_${mode}_$corner.tsv]
  foreach register [dict keys $flat] {
    if {![dict exists $model $register]} {
      puts "$mode $corner: $register is in the flat view only"
      incr failures
    }
  }

  set rows {}
  foreach register [lsort -dictionary [dict keys $model]] {
    lassign [dict get $model $register] port setup_model hold_model
    if {![dict exists $flat $register]} {
      puts "$mode $corner: $register ($port) is in the model view only"
      incr failures
      continue
    }
    lassign [dict get $flat $register] flat_port setup_flat hold_flat
    if {$flat_port ne $port} {
      puts "$mode $corner: $register faces $port in the model view and $flat_port in the flat one"
      incr failures
      continue
    }
    set group [group_of $register $port]
    dict update rows $group row {
      dict incr row ports
      foreach check {setup hold} {
        set a [set ${check}_model]
        set b [set ${check}_flat]
        if {$a eq "none" && $b eq "none"} continue
        if {$a eq "none" || $b eq "none"} {
          puts "$mode $corner: $port $check is timed in one view only (model $a, flat $b)"
          incr failures
          continue
        }
        foreach {key value} [list ${check}_model $a ${check}_flat $b] {
          if {![dict exists $row $key] || $value < [dict get $row $key]} { dict set row $key $value }
        }
        set difference [expr {$b - $a}]
        if {![dict exists $row ${check}_diff] || abs($difference) > abs([dict get $row ${check}_diff])} {
          dict set row ${check}_diff $difference
          dict set row ${check}_port $port
        }
        if {abs($difference) > $limit} {
          dict lappend row over "$port $check [format %+.3f $difference]"
        }
      }
    }
  }

  foreach group $groups {
    if {![dict exists $rows $group]} {
      puts "$mode $corner: no port of the group $group"
      incr failures
      continue
    }
    set row [dict get $rows $group]
    set judged [expr {!($mode in $flat_scan_modes && [string match scan* $group])}]
    if {![string match scan* $group] && ![dict exists $row setup_model]} {
      puts "$mode $corner: no port of the group $group is timed"
      incr failures
    }
    set fields {}
    foreach key {setup_model setup_flat setup_diff hold_model hold_flat hold_diff} {
      lappend fields [slack_text [expr {[dict exists $row $key] ? [dict get $row $key] : ""}]]
    }
    set worst {}
    foreach check {setup hold} {
      if {[dict exists $row ${check}_port]} { lappend worst "$check [dict get $row ${check}_port]" }
    }
    if {!$judged} { lappend worst "flat at the chip" }
    puts [format "%-6s %-16s %-21s %5d  %8s %8s %6s  %8s %8s %6s  %s" $mode $corner $group [dict get $row ports] {*}$fields [join $worst ", "]]
    if {[dict exists $row over]} {
      set over [dict get $row over]
      set label [expr {$judged ? "over $limit ns" : "over $limit ns, not judged"}]
      if {$judged} { incr failures [llength $over] }
      foreach line [lrange $over 0 9] { puts "    $label: $line" }
      if {[llength $over] > 10} { puts "    ... and [expr {[llength $over] - 10}] more" }
    }
  }
}

puts "A: block as its timing model, B: flat with its netlist and parasitics; slack in ns, the worst of each group; diff is B - A at the port that differs most"
if {$failures} {
  puts "HANDOFF MODELS FAIL: $failures differences over $limit ns or unmatched ports"
  exit 1
}
set aside [expr {[llength $flat_scan_modes] ? ", the scan ports in [join $flat_scan_modes {, }] mode aside" : ""}]
puts "HANDOFF MODELS PASS: every port within $limit ns$aside"
