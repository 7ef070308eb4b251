# Inputs of the own timing scripts, which take their files and settings from the environment. A
# missing setting or file ends the script with status 2, so that the check fails.
proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 2
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path]} {
    puts "FAIL no file $path"
    exit 2
  }
  return $path
}

proc optional {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
