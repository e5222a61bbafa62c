# Top, revision metal_fix: base layers check

# Stop if any cell, fill included, is added, removed, moved, turned or given another master since note_instances
# The router's own round takes the fill out and puts it back, so the fill is compared by name, master and place too.
proc check_base_layers {} {
  global block noted
  set now [dict create]
  foreach inst [$block getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set differences {}
  foreach name [array names noted] {
    if {![dict exists $now $name]} {
      lappend differences "removed $name"
    } elseif {[dict get $now $name] ne $noted($name)} {
      lappend differences "changed $name: $noted($name) -> [dict get $now $name]"
    }
  }
  dict for {name cell} $now {
    if {![info exists noted($name)]} {
      lappend differences "added $name $cell"
    }
  }
  puts "$::stage: base layers, [dict size $now] cells, [llength $differences] differences"
  if {[llength $differences] > 0} {
    foreach line [lrange $differences 0 19] {
      puts "$::stage: $line"
    }
    error "$::stage: the base layers changed in [llength $differences] cells"
  }
}
