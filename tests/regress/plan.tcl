package require json

lassign $argv name description first_seed seed_count file_list chosen_tests

set channel [open $description]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]

# FILES
# One argument a line, in the order the simulator takes them: the RTL, the
# testbench and the kit's models from the list beside the testbench.
set bench_files [dict get $bench files]
set kit [file join [file dirname [lindex $bench_files 0]] kit.f]
if {![file exists $kit]} {
  puts stderr "regress: revision $name has no kit list at $kit"
  exit 1
}
set channel [open $file_list w]
foreach path [concat [dict get $design files] $bench_files] {
  if {![file exists $path]} {
    puts stderr "regress: revision $name names $path, which does not exist"
    exit 1
  }
  puts $channel [file normalize $path]
}
puts $channel -f
puts $channel [file normalize $kit]
close $channel

# TESTS OF THE BENCH
# The names come from the bench's own dispatch, so a revision that adds a
# test runs it without a change here.
set dispatched {}
foreach path $bench_files {
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*"(\w+)":\s+test_\w+\(\);} $line -> test]} {
      lappend dispatched $test
    }
  }
  close $channel
}
if {[llength $dispatched] == 0} {
  puts stderr "regress: no test dispatch found in the bench of revision $name"
  exit 1
}

# LISTED RUNS
# A run that chains a second test (+then=NAME) takes its seed for both, so
# both pairs are left out.
set listed {}
foreach plusargs [dict get $bench plusargs] {
  if {![regexp {\+seed=(\d+)} $plusargs -> seed] || ![regexp {\+test=(\w+)} $plusargs]} {
    puts stderr "regress: cannot read the listed run \"$plusargs\" of revision $name"
    exit 1
  }
  foreach {-> test} [regexp -all -inline {\+(?:test|then)=(\w+)} $plusargs] {
    if {$test ni $dispatched} {
      puts stderr "regress: the listed run \"$plusargs\" of revision $name names a test that the bench does not dispatch"
      exit 1
    }
    dict set listed $test,$seed 1
  }
}

# RUNS
set tests [expr {$chosen_tests eq "" ? $dispatched : $chosen_tests}]
set top [dict get $bench top]
foreach test $tests {
  set seed $first_seed
  set taken 0
  while {$taken < $seed_count} {
    if {![dict exists $listed $test,$seed]} {
      puts "$name $top $test $seed"
      incr taken
    }
    incr seed
  }
}
