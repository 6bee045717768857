source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set committed constraints/$mode.sdc
load_stage final $corner

# A gate whose inputs share one net is timed with those inputs taken one by one, as the timer at
# the top and the read-back's second timer take them. Timed as switching together, such an AO32
# came out about 15 ps faster at SS, which alone opened a 16.7 ps gap at the hold of apb_psel.
if {[info exists ::env(HANDOFF_HOOKS)] && $::env(HANDOFF_HOOKS) ne ""} {
  source $::env(HANDOFF_HOOKS)
}
if {[info procs ::hook_plain_gate_delays] ne ""} {
  hook_plain_gate_delays
}

proc fail {message} {
  puts "FAIL handoff_sdc: $message"
  exit 1
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc read_rows {path} {
  set handle [open $path]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  return $rows
}

# Every signal port's worst setup and hold slack, none where the port is untimed.
proc port_slacks {} {
  set signals {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend signals [$bterm getName]
    }
  }
  set rows {}
  foreach port [lsort -dictionary $signals] {
    set values {}
    foreach side {slack_max slack_min} {
      set value [get_property [get_ports $port] $side]
      lappend values [expr {[string is double -strict $value] && abs($value) < 1e9 ? [format %.3f $value] : "none"}]
    }
    lappend rows "$port [join $values { }]"
  }
  return $rows
}

# The port delays follow the registers' clock arrival on the extracted tree, so the parasitics
# stand before the constraints, and are read again for the port loads that these set.
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
set slacks_dir [file dirname $::env(HANDOFF_SLACKS)]

# RESOLUTION CHECK
# The written file, read without the sign-off installation, must give every port the committed
# file's slack. Inputs keep it exactly. An output may lose up to the reference register's
# early-to-late spread, the credit for the clock path that it shares with the port's register,
# and no port may gain.
if {[info exists ::env(HANDOFF_SDC_VERIFY)]} {
  if {[file exists /opt/signoff/sdc.tcl]} {
    fail "the sign-off installation is reachable in this session"
  }
  set written $::env(HANDOFF_SDC_OUT)
  sta::redirect_string_begin
  set status [catch {read_sdc $written} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$written does not read: $message"
  }
  set warnings [regexp -all -inline -line {^.*(?:[Ww]arning|[Ee]rror).*$} $text]
  if {[llength $warnings]} {
    fail "$written reads with [llength $warnings] warnings, such as [lindex $warnings 0]"
  }
  read_spef $::env(HANDOFF_SPEF)
  set resolved [port_slacks]
  write_text $::env(HANDOFF_SLACKS).resolved "[join $resolved \n]\n"

  set spread 0.0
  foreach {match early late} [regexp -all -inline {at ([-0-9.]+) ps early and ([-0-9.]+) ps late} [join [read_rows $written] \n]] {
    set spread [expr {max($spread, $late - $early)}]
  }
  set gained {0 ""}
  set lost {0 ""}
  set inputs {0 ""}
  set compared 0
  # A clock port's slack is that of a path that the clock launches, which may end at an output.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach before [read_rows $::env(HANDOFF_SLACKS)] after $resolved {
    if {[lindex $before 0] ne [lindex $after 0]} {
      fail "the ports differ between the two sessions at [lindex $before 0] and [lindex $after 0]"
    }
    set port [lindex $before 0]
    set input [expr {[[[ord::get_db_block] findBTerm $port] getIoType] eq "INPUT" && $port ni $clock_ports}]
    foreach side {slack_max slack_min} committed [lrange $before 1 2] value [lrange $after 1 2] {
      if {$committed eq "none"} {
        continue
      }
      if {$value eq "none"} {
        fail "$port $side is untimed under $written and $committed ps under $committed"
      }
      incr compared
      set delta [expr {$value - $committed}]
      if {$delta > [lindex $gained 0]} {
        set gained [list $delta "$port $side"]
      }
      if {-$delta > [lindex $lost 0]} {
        set lost [list [expr {-$delta}] "$port $side"]
      }
      if {$input && abs($delta) > [lindex $inputs 0]} {
        set inputs [list [expr {abs($delta)}] "$port $side"]
      }
    }
  }
  puts [format "%s %s: %d port slacks against the committed file; inputs within %.3f ps (%s); at most %.3f ps gained (%s) and %.3f ps lost (%s), spread %.1f ps" \
    $mode $corner $compared [lindex $inputs 0] [lindex $inputs 1] [lindex $gained 0] [lindex $gained 1] \
    [lindex $lost 0] [lindex $lost 1] $spread]
  if {!$compared} {
    fail "no port is timed"
  }
  if {[lindex $inputs 0] > 0.5 || [lindex $gained 0] > 0.5 || [lindex $lost 0] > $spread + 0.5} {
    fail "$written does not give the ports the committed slacks"
  }
  puts "PASS handoff_sdc: $mode $corner"
  exit 0
}

# COMMITTED CONSTRAINTS
read_sdc $committed
read_spef $::env(HANDOFF_SPEF)

# REFERENCE REGISTERS
# The constraints give each port delay a reference pin, the register nearest its clock's mean
# arrival. Its early and late arrival replace it: the early one where that register would
# capture, the late one where it would launch, as the timer takes a reference pin.
set written $slacks_dir/$mode.$corner.as_read.sdc
write_sdc $written
set handle [open $written]
set text [read $handle]
close $handle
set references [dict create]
foreach {match clock pin} [regexp -all -inline -line \
    {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $text] {
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    fail "$clock has two reference pins, [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
}

set arrivals [dict create]
dict for {clock pin} $references {
  with_output_to_variable report {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $report match early late]} {
    fail "no rising arrival of $clock at $pin"
  }
  dict set arrivals $clock [list $early $late $pin [mean_clock_arrival $clock]]
  puts [format "%s %s at %s: early %.3f ps, late %.3f ps, mean of its registers %.3f ps" \
    $corner $clock $pin $early $late [mean_clock_arrival $clock]]
}

# PORT SLACKS
write_text $::env(HANDOFF_SLACKS) "[join [port_slacks] \n]\n"

# RESOLVED CONSTRAINTS
# The committed file, line by line, with the sign-off procedures taken out and each port delay
# counted from the clock's edge at its port.
set handle [open $committed]
set source_lines [split [read $handle] \n]
close $handle
set output [list \
  "# Written by flow/handoff_sdc.tcl from $committed on the final layout at $corner." \
  "# Port delays count from each clock's edge at its port, with the tree's arrival at $corner added." \
  ""]
set clock ""
set skip 0
foreach line $source_lines {
  if {[regexp {^# The flow sets this to 1} $line] || [regexp {^# which turns the port delays} $line]} {
    continue
  }
  if {[regexp {^if \{!\[info exists ::clock_tree_built\]\}} $line]} {
    set skip 2
    continue
  }
  if {$skip} {
    incr skip -1
    continue
  }
  if {[regexp {^if \{\$::clock_tree_built\} \{} $line]} {
    set skip 2
    lappend output "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^source /opt/signoff/sdc.tcl} $line]} {
    continue
  }
  if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line match clock]} {
    if {![dict exists $arrivals $clock]} {
      fail "$committed measures $clock, which no port delay refers to"
    }
    lassign [dict get $arrivals $clock] early late pin mean
    lappend output [format "# %s reaches %s, nearest the mean of %.1f ps, at %.1f ps early and %.1f ps late" \
      $clock $pin $mean $early $late]
    continue
  }
  if {[regexp {^(set_(input|output)_delay) \{\*\}\$outside -(min|max) ([-0-9.]+) (.+)$} $line match command direction side delay rest]} {
    lassign [dict get $arrivals $clock] early late
    switch $direction,$side {
      input,max {set value [expr {$delay + $late}]}
      input,min {set value [expr {$delay + $early}]}
      output,max {set value [expr {$delay - $early}]}
      output,min {set value [expr {$delay - $late}]}
    }
    lappend output [format "%s -clock %s -%s %.3f %s" $command $clock $side $value $rest]
    continue
  }
  lappend output $line
}
regsub {\n\n\n+} [string trimright [join $output \n]] "\n\n" result
append result \n
foreach word {$outside at_mean_arrival mean_clock_arrival /opt/signoff clock_tree_built} {
  if {[string first $word $result] >= 0} {
    fail "the written constraints still hold '$word'"
  }
}
if {[regexp -line {^\s*source\s} $result]} {
  fail "the written constraints still source a file"
}
write_text $::env(HANDOFF_SDC_OUT) $result
puts "wrote $::env(HANDOFF_SDC_OUT): [dict size $arrivals] clocks resolved"
