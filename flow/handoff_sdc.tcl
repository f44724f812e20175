# Hand-off constraints

if {$argc < 3} {
  puts stderr "usage: tclsh flow/handoff_sdc.tcl SOURCE_SDC TARGET_SDC ARRIVAL_FILE..."
  exit 2
}
lassign $argv source target
set arrival_files [lrange $argv 2 end]

proc fail {message} {
  puts stderr "handoff_sdc: $message"
  exit 1
}

# Read the arrival of each corner, one line a file
set arrivals {}
foreach path $arrival_files {
  if {![file readable $path] || [file size $path] == 0} {
    fail "no clock arrival measured in $path"
  }
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  if {[llength [split $text \n]] != 1 || [catch {llength $text} size] || $size % 2 != 1} {
    fail "$path holds more than one line of the form CORNER mean M early E late L registers N reference PIN"
  }
  set corner [lindex $text 0]
  set fields [lrange $text 1 end]
  foreach key {mean early late registers} {
    if {![dict exists $fields $key] || ![string is double -strict [dict get $fields $key]]} {
      fail "$path has no figure for $key"
    }
  }
  if {![dict exists $fields reference] || [dict get $fields reference] eq ""} {
    fail "$path names no reference register"
  }
  if {[dict exists $arrivals $corner]} {
    fail "corner $corner is measured twice ($path)"
  }
  dict with fields {
    if {$registers < 1 || $early > $mean || $mean > $late} {
      fail "$path does not hold the mean between the early and the late arrival"
    }
  }
  dict set arrivals $corner $fields
  puts "handoff_sdc: $corner mean [dict get $fields mean] ps, early [dict get $fields early], late [dict get $fields late]"
}

# Write the figures and the corner choice in place of the arrival procedures' call
proc arrival_block {clock arrivals} {
  set lines {
    "# Port budgets count from the clock arrival at the register nearest"
    "# the mean arrival at the registers, as in sign-off. Setup checks take"
    "# it late and hold checks early, so each input delay adds that figure"
    "# and each output delay subtracts it. The figures are in ps for each"
    "# corner, from the final layout and its own extracted parasitics. Set"
    "# sma_corner to one of the corners before you read this file."
    "# Reference registers:"
  }
  dict for {corner fields} $arrivals {
    lappend lines "#   $corner [dict get $fields reference]"
  }
  lappend lines "set clock_arrival \{"
  dict for {corner fields} $arrivals {
    lappend lines [format "  %s {mean %.3f early %.3f late %.3f}" $corner \
      [dict get $fields mean] [dict get $fields early] [dict get $fields late]]
  }
  lappend lines "\}" \
    "if \{!\[info exists ::sma_corner\] || !\[dict exists \$clock_arrival \$::sma_corner\]\} \{" \
    "  error \"set sma_corner to one of \[dict keys \$clock_arrival\] before reading this file\"" \
    "\}" \
    "set early_arrival \[dict get \$clock_arrival \$::sma_corner early\]" \
    "set late_arrival \[dict get \$clock_arrival \$::sma_corner late\]" \
    "set outside \{-clock $clock\}"
  return $lines
}

# Rewrite the committed constraints line by line
if {![file readable $source]} {
  fail "no constraints in $source"
}
set channel [open $source]
set source_lines [split [string trimright [read $channel] \n] \n]
close $channel

set output [list [lindex $source_lines 0] \
  "# Written by flow/handoff_sdc.tcl from $source" \
  "# and the clock arrival measured on the final layout. Edit those, not" \
  "# this file."]
set header [llength $output]
set sourced 0
set references 0
set delays {input 0 output 0}
set number 1
foreach line [lrange $source_lines 1 end] {
  incr number
  # Drop the arrival procedures' source line and the comment above it, which the figures replace
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    incr sourced
    while {[llength $output] > $header && [string match "#*" [lindex $output end]]} {
      set output [lrange $output 0 end-1]
    }
    continue
  }
  if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} {
    incr references
    lappend output {*}[arrival_block $clock $arrivals]
    continue
  }
  if {[regexp {^(set_(input|output)_delay) \{\*\}\$outside -(max|min) (\S+) (.+)$} $line -> command direction side value ports]} {
    if {![string is double -strict $value]} {
      fail "$source:$number: delay $value is not a number"
    }
    set figure {$early_arrival}
    if {$side eq "max"} {
      set figure {$late_arrival}
    }
    set sign +
    if {$direction eq "output"} {
      set sign -
    }
    lappend output "$command {*}\$outside -$side \[expr {$value $sign $figure}\] $ports"
    dict incr delays $direction
    continue
  }
  if {![string match "#*" [string trimleft $line]] && [regexp {\$outside|at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\s} $line]} {
    fail "$source:$number: no rule to rewrite this line: $line"
  }
  lappend output $line
}
if {$sourced != 1 || $references != 1} {
  fail "$source must source the arrival procedures once and call at_mean_arrival once, not $sourced and $references times"
}
if {[dict get $delays input] == 0 || [dict get $delays output] == 0} {
  fail "$source sets no input or no output delay from the mean arrival"
}

# Write the file whole, so that a failed run leaves none
set channel [open $target.new w]
puts $channel [join $output \n]
close $channel
file rename -force $target.new $target
puts "handoff_sdc: wrote $target with [dict get $delays input] input and [dict get $delays output] output delays for [join [dict keys $arrivals] {, }]"
