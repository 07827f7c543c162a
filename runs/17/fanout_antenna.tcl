# =============================================================================
# fanout_antenna.tcl    Sinks of the flow's fanout misses, antenna diodes apart
# =============================================================================
#
# Reads the final database (DB) and, for each driver pin that the ECO
# stage's electrical report (REPORT, electrical.txt of the last round)
# lists under max fanout, counts the inputs that its net drives, with the
# antenna diode cells (sg13g2_antennanp) apart. Writes fanout_antenna.txt
# of run 17 with
#
#   DB=build/final/ucidmx.odb REPORT=build/eco/round4/electrical.txt \
#     openroad -no_init -no_splash -exit runs/17/fanout_antenna.tcl
#
# It fails when the report lists no fanout miss or names a pin that the
# database does not hold.

read_db $::env(DB)
set block [ord::get_db_block]

set pins {}
set section ""
set report [open $::env(REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^max (\w+)} $line -> section]} {
    continue
  }
  if {$section eq "fanout" && [regexp {^(\S+)\s+\d+\s+\d+\s+.*VIOLATED} $line -> pin]} {
    lappend pins $pin
  }
}
close $report
if {[llength $pins] == 0} {
  error "no fanout miss found in $::env(REPORT)"
}

puts [format "%-52s %6s %8s %7s" "driver pin" inputs diodes others]
set worst 0
foreach pin $pins {
  set split [string last / $pin]
  set name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  set inputs 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr inputs
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    }
  }
  set others [expr {$inputs - $diodes}]
  set worst [expr {max($worst, $others)}]
  puts [format "%-52s %6d %8d %7d" $pin $inputs $diodes $others]
}
puts "[llength $pins] nets, at most $worst inputs other than diodes"
