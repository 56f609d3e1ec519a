# Constraints read so that an object query matching nothing is an error

set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set flags {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects}} {
      lappend flags $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {![llength [::flow_original_$command -quiet {*}$flags $pattern]]} {
      error "constraint matches nothing: $command $pattern"
    }
  }
  return [::flow_original_$command {*}$args]
}

proc read_block_constraints {block mode {file ""}} {
  global strict_queries
  set ::SIGNOFF_MODE $mode
  if {$file eq ""} {
    set file constraints/$block.sdc
  }
  foreach command $strict_queries {
    rename ::$command ::flow_original_$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch {read_sdc $file} message]
  foreach command $strict_queries {
    interp alias {} ::$command {}
    rename ::flow_original_$command ::$command
  }
  if {$failed} {
    error "$file: $message"
  }
}
