lassign $argv top clocks netlist stages work_dir
set sources [lrange $argv 5 end]
source flow/asap7.tcl

# eqcheck refuses paths through links and inputs in its working folder, so it runs in
# the real folder with everything it reads one folder below
file delete -force $work_dir
file mkdir $work_dir/in
set work [exec realpath $work_dir]
set project [pwd]

# macros and hardened blocks are compared at their pins
set libraries $corner_libs(slow)
set blackbox_options {}
if {[info exists ::env(EQUIV_MACRO_LIBS)]} {
  set libraries [concat $libraries [lmap lib $::env(EQUIV_MACRO_LIBS) { file normalize $lib }]]
}
if {[info exists ::env(EQUIV_BLACKBOXES)]} {
  foreach module $::env(EQUIV_BLACKBOXES) {
    lappend blackbox_options --blackbox $module
  }
}

# reference without the scan outputs, which the RTL ties low
set lib_options [concat {*}[lmap lib $libraries { list --lib $lib }]]
exec gatesyn ref --top $top {*}$lib_options {*}$blackbox_options -o $work/in/reference.v \
  --findings $work/in/findings.txt --remove-port scan_out {*}$sources >@ stdout 2>@ stderr

# netlist with the scan outputs made inner wires
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regsub {,\s*scan_out\)\;} $text {);} text] && ![regsub {scan_out,\s*} $text {} text]} {
  error "equivalence: no scan_out port in $netlist"
}
if {![regsub -line {^(\s*)output(\s+\[[0-9]+:0\])?\s+scan_out;} $text {\1wire\2 scan_out;} text]} {
  error "equivalence: no scan_out declaration in $netlist"
}

# Lockup latches stand only between one flip-flop's QN and the next one's SI, which
# scan_en at 0 leaves unread. eqcheck finds no partner for them and then no relation
# between the registers at all (no proof on the tile), so each becomes a wire from D
# to Q.
set start 0
while {[regexp -indices -start $start "$scan_lockup\\s+\\S+\\s*\\((\[^;\]*)\\);" $text whole pins]} {
  set connections [string range $text {*}$pins]
  if {![regexp {\.D\(([^)]*)\)} $connections -> data] || ![regexp {\.Q\(([^)]*)\)} $connections -> out]} {
    error "equivalence: a lockup latch in $netlist lacks D or Q"
  }
  set wire "assign $out = $data ;"
  set text [string replace $text {*}$whole $wire]
  set start [expr {[lindex $whole 0] + [string length $wire]}]
}

set channel [open $work/in/netlist.v w]
puts -nonewline $channel $text
close $channel

# The stages of each synthesis that gave the netlist's cells are hints: an ECO's
# netlist holds cells of two.
set hints {}
foreach folder $stages {
  set copy stages[llength $hints]
  file copy $folder $work/in/$copy
  lappend hints 'in/$copy'
}

# job from the template
set channel [open $project/tools/equiv.job]
set job [read $channel]
close $channel
set quoted [lmap name $clocks { format '%s' $name }]
set quoted_libraries [lmap lib $libraries { format '%s' $lib }]
set budget 900
if {[info exists ::env(EQUIV_BUDGET_S)]} {
  set budget $::env(EQUIV_BUDGET_S)
}
set job [string map [list @TOP@ $top @CLOCKS@ [join $quoted {, }] @LIBERTY@ [join $quoted_libraries {, }] \
  @HINTS@ [join $hints {, }] @BUDGET@ $budget] $job]

# With several clocks the proof leaves glitches on clocks and resets to the crossing checks.
if {[llength $clocks] > 1} {
  append job "control_rule: off\n"
}
set channel [open $work/job.yaml w]
puts -nonewline $channel $job
close $channel

# Only exit code 0 is a proof. A difference ends with 1, an undecided search with 2.
cd $work
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set code [lindex [dict get $options -errorcode] end]
  puts stderr "equivalence: $netlist against the RTL of $top ends with exit code $code, no proof"
  exit 1
}
puts "equivalence: $netlist is equal to the RTL of $top"
