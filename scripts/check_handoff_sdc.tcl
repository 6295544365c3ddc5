# ------------------------------------------------------------------------------
# check_handoff_sdc.tcl
# Hand-off constraints alone against the flow's timing
# ------------------------------------------------------------------------------

# One corner a session, on the hand-off netlist and parasitics. The session
# runs in the layout tool, whose timer gave the flow's report: OpenSTA's sta
# 3.1.0 read the same parasitics up to 5 ps differently on some paths.
source [file join [file dirname [info script]] .. flow settings.tcl]

set sdc    $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set label  "[file tail $sdc] at $corner"
set failures {}

# Output of a command, with its error if it fails
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "\nError: $message"
  }
  return $text
}

# Every warning or error in the output is a failure
proc complaints {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {^\s*(\[?(WARNING|ERROR)|Warning|Error)}]
}

# ------------------------------------------------------------------------------
# Cells, netlist and parasitics
# ------------------------------------------------------------------------------

# The kit's libraries of the corner, as the layout reads them
set code    [dict get {slow SS fast FF} $corner]
source [file join [file dirname [info script]] .. flow corner_libraries.tcl]

# Cell and macro abstracts, which the layout tool's netlist reader needs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $design

foreach line [complaints [captured [list read_spef $::env(HANDOFF_SPEF)]]] {
  lappend failures "parasitics: $line"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# No file of this machine may be read or named, since the chip team has none
set stream [open $sdc]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  if {[regexp {^\s*source\s|(^|[\s\{\[\"])/[A-Za-z]} $line]} {
    lappend failures "constraints: line $number names a file of this machine: $line"
  }
}
close $stream

foreach line [complaints [captured [list read_sdc $sdc]]] {
  lappend failures "constraints: $line"
}

# Every endpoint timed, every register clocked, no loop. The layout tool's
# timer lists an input that drives nothing as an unconstrained endpoint;
# such inputs are the unread ones that sign-off allows, and are named. Any
# other line fails.
set gaps [captured {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks}]
set unread {}
foreach line [split $gaps "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
    continue
  }
  set port [get_ports -quiet $line]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    lappend unread $line
    continue
  }
  lappend failures "check_setup: $line"
}
if {[llength $unread]} {
  puts "$label: inputs that drive nothing, not timed: [join $unread {, }]"
}

# ------------------------------------------------------------------------------
# Slack against the flow's report
# ------------------------------------------------------------------------------

# The report lists the worst path of each group at each corner; the least
# slack of each kind and corner is the worst slack there.
set flow {}
set kind  ""
set where ""
set stream [open $::env(HANDOFF_REPORT)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^Startpoint:} $line]} {
    set kind  ""
    set where ""
  }
  regexp {^Path Type: (max|min)} $line -> kind
  regexp {^Corner: (\S+)} $line -> where
  if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack] && $kind ne "" && $where ne ""} {
    if {![dict exists $flow $kind $where] || $slack < [dict get $flow $kind $where]} {
      dict set flow $kind $where $slack
    }
  }
}
close $stream

# A picosecond covers the report's rounding and the parasitics read from SPEF
set tolerance 1.0
foreach {kind check} {max setup min hold} {
  set text [captured [list report_worst_slack -$kind -digits 3]]
  if {![regexp "worst slack $kind (-?\[0-9.\]+)" $text -> slack]} {
    lappend failures "no worst $check slack: [string trim $text]"
    continue
  }
  if {![dict exists $flow $kind $corner]} {
    lappend failures "[file tail $::env(HANDOFF_REPORT)] has no $check paths at $corner"
    continue
  }
  set reference [dict get $flow $kind $corner]
  puts [format "%-32s %-5s %9.3f ps, flow's report %7.1f ps" $label $check $slack $reference]
  if {abs($slack - $reference) > $tolerance} {
    lappend failures [format "worst %s slack %.3f ps differs from the flow's %.1f ps" $check $slack $reference]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $label: $failure"
  }
  puts "FAIL check_handoff_sdc $label"
  exit 1
}
puts "PASS check_handoff_sdc $label"
