# Opening a saved stage for the back end

# Liberty files of one corner (SS, TT or FF). The kit also holds a later
# fast RVT file of the simple gates, whose arcs differ from the other
# corners', so only the first release of each group is taken.
proc kit_liberty_files {tag memories} {
  global platform_dir memory_masters
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  if {$memories} {
    foreach memory $memory_masters {
      lappend files $platform_dir/lib/NLDM/$memory.lib
    }
  }
  return $files
}

# Slow and fast Liberty in one session. The memories have one typical view,
# which both corners read.
proc read_kit_corners {memories} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach file [kit_liberty_files $tag $memories] {
      read_liberty -corner $corner $file
    }
  }
}

# Reads the database of an earlier stage with both corners and the block's
# constraints. A stage behind the clock tree sets tree_built, so that the
# constraints put the port budgets on the tree's mean arrival.
proc open_stage {block previous tree_built} {
  global uses_memories block_libs sdc_mode kit_dont_use signal_layers clock_layers
  read_kit_corners $uses_memories
  foreach lib $block_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_slow _fast} $lib]
  }
  read_db build/$block/$previous/$block.odb
  set ::clock_tree_built $tree_built
  read_block_constraints $block $sdc_mode
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_kit_rc
  set_dont_use $kit_dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Reads the constraints again once the wires are priced. The port budgets
# refer to the register nearest the tree's mean arrival, and that choice is
# made when the constraints are read, so it must see the wires it is
# timed with.
proc read_constraints_on_wires {block} {
  global sdc_mode
  read_block_constraints $block $sdc_mode
  set_propagated_clock [all_clocks]
}

# Worst setup and hold at each corner, into the stage's summary
proc report_corners {block stage} {
  set summary [open build/$block/$stage/corners.txt w]
  foreach corner {slow fast} {
    puts $summary [format "%-5s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $summary
  puts [read [set channel [open build/$block/$stage/corners.txt]]][close $channel]
}

# Hold repair options of the router in use, from the make include
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]

# The scan enable is constant under the mode's case analysis, and the
# repair leaves constant nets alone, so its tree is repaired with the case
# analysis lifted. Later placement moves its loads, so every stage that
# repairs slew does this.
proc repair_design_with_scan_enable {mode} {
  set scan_enable [get_ports -quiet scan_en]
  unset_case_analysis $scan_enable
  repair_design
  set_case_analysis [expr {$mode eq "shift"}] $scan_enable
}
