# Layout dump

foreach name {INPUT_DB DUMP_FILE} {
  if {![info exists ::env($name)]} {
    error "layout dump: $name is not set"
  }
}
set input_db $::env(INPUT_DB)
set dump_file $::env(DUMP_FILE)
set start [clock milliseconds]

read_db $input_db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "layout dump: $input_db holds no block"
}

# Mark the clock tree cells
# A cell is taken as part of the tree when one of its outputs drives a net of signal type CLOCK, which the tree
# builder sets on every net it buffers. Registers only read such nets, so they are left out.
array set clock_driver {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_driver([[$iterm getInst] getName]) 1
    }
  }
}

# Open the dump under a temporary name
# The dump is renamed only once it is complete, so that a failed session leaves no file that looks whole.
set partial $dump_file.partial
set out [open $partial w]
fconfigure $out -buffering full -translation lf
puts $out "# Layout dump of $input_db, written by scripts/layout_dump.tcl"
puts $out "design [$block getName] [$block getDbUnitsPerMicron]"

# Write the die and core outlines
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Write the instances
set instance_count 0
set blocks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set line "[$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  puts $out "inst $name $line [expr {[info exists clock_driver($name)] ? "clock" : "-"}]"
  if {[$master isBlock]} {
    lappend blocks "block $name $line"
  }
  incr instance_count
}

# Write the macros and partitions
foreach line $blocks {
  puts $out $line
}

# Write the supply wires
# A via shape carries no layer of its own, so its bottom layer stands in the layer column.
set swire_count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set prefix "swire [$net getName] [$net getSigType]"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
        set via_name [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
        set via_name -
      }
      puts $out "$prefix $layer $via_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      incr swire_count
    }
  }
}

# Write the port shapes
# A port without a shape gets a line of its own, so that a lost pin shows as a difference.
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    foreach box [$bpin getBoxes] {
      puts $out "pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $status"
      incr shapes
    }
  }
  if {$shapes == 0} {
    puts $out "pin $name - 0 0 0 0 NONE"
    set shapes 1
  }
  incr pin_count $shapes
}

# Close with the counts
puts $out "end inst $instance_count block [llength $blocks] swire $swire_count pin $pin_count"
close $out
file rename -force $partial $dump_file
puts "layout dump of $input_db: $instance_count instances, [llength $blocks] macros and partitions,\
  [array size clock_driver] clock tree cells, $swire_count supply shapes, $pin_count pin shapes,\
  [expr {[clock milliseconds] - $start}] ms"
