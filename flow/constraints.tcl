# Constraint check of one mode

# Read the stage's layout with the mode's constraints, which stops on an object not found
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/read.tcl

# List the endpoints that no clock times
with_output_to_variable messages {check_setup -verbose -unconstrained_endpoints}
puts -nonewline $messages

# Stop on those that no exception bounds either
# An endpoint reached only from an asynchronous reset port has no clocked path, but its set_max_delay times it.
set unconstrained {}
foreach line [split $messages "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  set paths [find_timing_paths -to $object -path_delay max]
  if {[llength $paths] == 0 || abs([get_property [lindex $paths 0] slack]) > 1e20} {
    lappend unconstrained $name
  } else {
    puts "Bounded by an exception: $name"
  }
}
if {[llength $unconstrained] > 0} {
  error "constraints: [file tail $::env(SDC_FILE)] leaves [llength $unconstrained] endpoints untimed: [lrange $unconstrained 0 9]"
}
puts "Constraint check: [file tail $::env(SDC_FILE)] matches the design and times every endpoint"
