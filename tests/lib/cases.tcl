# Shared by the plain-tclsh unit tests of tests/*/: the proc under test, the
# cases and the verdict
# cases_proc returns the given proc, or the one named by CASES_PROC in the file
# named by CASES_FILE, which is how each run.sh tries the same cases on a bad input.
proc cases_proc {default} {
  if {[info exists ::env(CASES_FILE)]} {
    uplevel #0 [list source $::env(CASES_FILE)]
    return $::env(CASES_PROC)
  }
  return $default
}

# Positions in the tests are in database units, 1000 a micron
proc um {value} {
  return [expr {round($value * 1000)}]
}

set ::failures 0
proc expect {name condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $name"
  } else {
    puts "FAIL: $name"
    incr ::failures
  }
}

proc cases_end {title} {
  if {$::failures} {
    puts "FAIL: $::failures of the $title cases"
    exit 1
  }
  puts "PASS: $title"
}
