# Verdicts of the project's own timer and layout checks: one PASS or FAIL
# line an item, and the counts that the check's last line gives

set passed 0
set failed 0
proc judge {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}
