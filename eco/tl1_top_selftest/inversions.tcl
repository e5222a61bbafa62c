# Top, self-test ECO: inversions pushed through gates

# Each proc changes only the cells for which the command given as allowed returns 1.
proc any_cell {inst} {
  return 1
}

# Give the cell that drives an input pin, when that pin is the only load of its net
proc sole_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Turn each AND whose inputs are mostly XNORs or inverters that feed nothing else into a NOR, and each such OR into a NAND
# Each such XNOR becomes an XOR, each such inverter goes, and each other input gets an inverter. Return the counts of
# gates changed, inverters removed and inverters added.
proc push_inversions {allowed} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pushed_function {AND2 NOR2xp33 AND3 NOR3xp33 AND4 NOR4xp25 AND5 NOR5xp2 OR2 NAND2xp33 OR3 NAND3xp33 OR4 NAND4xp25
    OR5 NAND5xp2}
  set pushed 0
  set removed 0
  set added 0
  foreach inst [$block getInsts] {
    if {![regexp {^(AND[2-5]|OR[2-5])x[0-9p]+(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> function suffix]
        || ![{*}$allowed $inst]} {
      continue
    }
    set inverted {}
    set others {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set driver [sole_driver $iterm]
      if {$driver ne "" && [{*}$allowed $driver] && [regexp {^(XNOR2|INV)} [[$driver getMaster] getName] -> kind]} {
        lappend inverted [list $iterm $driver $kind]
      } else {
        lappend others $iterm
      }
    }
    if {[llength $inverted] <= [llength $others]} {
      continue
    }
    foreach item $inverted {
      lassign $item iterm driver kind
      if {$kind eq "XNOR2"} {
        $driver swapMaster [$db findMaster [string map {XNOR2 XOR2} [[$driver getMaster] getName]]]
      } else {
        set source [[$driver findITerm A] getNet]
        set old_net [$iterm getNet]
        $iterm disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        $iterm connect $source
        incr removed
      }
    }
    foreach iterm $others {
      set net [$iterm getNet]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1$suffix] [unique_name $block selftest_push_inverter]]
      set inverted_net [odb::dbNet_create $block [unique_name $block selftest_push_net]]
      $inverter setLocation {*}[$inst getLocation]
      $inverter setPlacementStatus [$inst getPlacementStatus]
      $iterm disconnect
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      $iterm connect $inverted_net
      incr added
    }
    $inst swapMaster [$db findMaster [dict get $pushed_function $function]$suffix]
    incr pushed
  }
  return [list $pushed $removed $added]
}

# Give a name that no instance or net of the block holds yet
proc unique_name {block prefix} {
  upvar #0 unique_name_count count
  if {![info exists count]} {
    set count 0
  }
  while {[$block findInst ${prefix}_$count] ne "NULL" || [$block findNet ${prefix}_$count] ne "NULL"} {
    incr count
  }
  set name ${prefix}_$count
  incr count
  return $name
}

# Fold each inverter into the gate before it, where that gate feeds nothing else, and return the count
proc fold_inverters {allowed} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set complement {AND2 NAND2xp33 AND3 NAND3xp33 AND4 NAND4xp25 AND5 NAND5xp2 NAND2 AND2x2 NAND3 AND3x1 NAND4 AND4x1
    NAND5 AND5x1 OR2 NOR2xp33 OR3 NOR3xp33 OR4 NOR4xp25 OR5 NOR5xp2 NOR2 OR2x2 NOR3 OR3x1 NOR4 OR4x1 NOR5 OR5x1
    XOR2 XNOR2xp5 XNOR2 XOR2xp5}
  set folded 0
  foreach inst [$block getInsts] {
    if {![string match INV* [[$inst getMaster] getName]] || ![{*}$allowed $inst]} {
      continue
    }
    set gate [sole_driver [$inst findITerm A]]
    if {$gate eq "" || ![{*}$allowed $gate]
        || ![regexp {^((?:N?AND|N?OR|XN?OR)[2-5])x[0-9p]+(_ASAP7_75t_.*)$} [[$gate getMaster] getName] -> function suffix]
        || ![dict exists $complement $function]} {
      continue
    }
    set inner_net [[$inst findITerm A] getNet]
    set outer_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    [$gate findITerm Y] disconnect
    odb::dbNet_destroy $inner_net
    [$gate findITerm Y] connect $outer_net
    $gate swapMaster [$db findMaster [dict get $complement $function]$suffix]
    incr folded
  }
  return $folded
}
