# Settings and verdict lines of the own checks

# Read a setting from the environment, or take its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print one verdict line and count a failure
proc check {name ok detail} {
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}
