# Failure and settings of the project's own checks; the caller names its check in ::check_name

proc fail {message} {
  puts "FAIL: $::check_name: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}
