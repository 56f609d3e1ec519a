# Supply nets and power grids

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Rails on M1 and M2, straps on M5 and M6, and the M6 straps as the block's
# supply pins. Each strap pitch holds one VDD and one VSS strap half a pitch
# apart. A VDD strap lies on the middle of the die and the pattern starts
# from whichever strap fits lowest, so that it lands on itself when the
# block is mirrored about x.
proc build_block_grid {memories m5_width m5_pitch m6_width m6_pitch halo} {
  global strapped_memories memory_m5_pitch
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set die_middle [expr {([ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die yMax]]) / 2.0}]

  set half [expr {$m6_pitch / 2.0}]
  set steps [expr {int(floor(($die_middle - $core_bottom - $m6_width / 2.0) / $half))}]
  set m6_offset [expr {$die_middle - $steps * $half - $core_bottom}]
  set m6_first [expr {$steps % 2 ? "GROUND" : "POWER"}]
  set m5_offset [expr {$m5_pitch / 4.0}]

  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name block -voltage_domains CORE -pins M6
  add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid block -layer M5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset $m5_offset -starts_with POWER
  add_pdn_stripe -grid block -layer M6 -width $m6_width -pitch $m6_pitch -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -offset $m6_offset -starts_with $m6_first -extend_to_boundary
  add_pdn_connect -grid block -layers {M1 M2}
  add_pdn_connect -grid block -layers {M2 M5}
  add_pdn_connect -grid block -layers {M5 M6}

  # Memories take their supply through M4 pins across their width. The
  # block's M5 straps cross the narrow range RAMs only once or twice a net,
  # and their whole current would enter through those few vias, so the
  # memories in strapped_memories get M5 straps of their own at a tight
  # pitch.
  set plain [lmap memory $memories {expr {$memory in $strapped_memories ? [continue] : $memory}}]
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $plain -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid memories -layers {M4 M5}

  define_pdn_grid -name strapped_memories -voltage_domains CORE -macro -cells $strapped_memories -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid strapped_memories -layer M5 -width $m5_width -pitch $memory_m5_pitch -offset [expr {$memory_m5_pitch / 4.0}] -starts_with POWER
  add_pdn_connect -grid strapped_memories -layers {M4 M5}
  add_pdn_connect -grid strapped_memories -layers {M5 M6}

  pdngen
}

# The tile's grid: rails and M5/M6 straps where the tile has cells, M7
# straps over its own regions, and an M8/M9 mesh. M8 carries a strap over
# every M6 strap of the slices, of the same net, and each slice gets M7
# straps of its own at fixed places in its frame, so that every placement is
# fed alike and the via stacks from M8 down to its pins stand where the two
# cross. M9 straps come in bundles, one bundle of each net in every M9
# pitch, and the bumps sit on the bundles.
proc build_tile_grid {slice_middle} {
  global m5_strap_width m5_strap_pitch m6_strap_width m6_strap_pitch
  global m7_strap_width m7_strap_pitch m7_slice_pitch
  global m8_strap_width m8_strap_pitch m9_strap_width m9_strap_pitch m9_bundle_straps m9_bundle_step macro_halo
  set core [[ord::get_db_block] getCoreArea]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set m6_half [expr {$m6_strap_pitch / 2.0}]

  set m6_steps [expr {int(floor(($slice_middle - $core_bottom - $m6_strap_width / 2.0) / $m6_half))}]
  set m6_offset [expr {$slice_middle - $m6_steps * $m6_half - $core_bottom}]
  set m6_first [expr {$m6_steps % 2 ? "GROUND" : "POWER"}]
  set m8_steps [expr {int(floor(($slice_middle - $core_bottom - $m8_strap_width / 2.0) / ($m8_strap_pitch / 2.0)))}]
  set m8_offset [expr {$slice_middle - $m8_steps * $m8_strap_pitch / 2.0 - $core_bottom}]
  set m8_first [expr {$m8_steps % 2 ? "GROUND" : "POWER"}]
  # The M9 pitch is fitted to the die, so that a VDD bundle is centred on
  # the die's west and east edges and on the notch. Both nets then have a
  # bundle within a quarter pitch of every edge.
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set m9_pitch [expr {$die_width / 2.0 / round($die_width / 2.0 / $m9_strap_pitch)}]
  set m9_half [expr {$m9_pitch / 2.0}]
  set m9_middle [expr {-[ord::dbu_to_microns [$core xMin]]}]

  # The slices' M7 straps are centred on the slice, so the outer two lie
  # near its edges.
  set slice_width [ord::dbu_to_microns [[[ord::get_db] findMaster lro_slice] getWidth]]
  set m7_half [expr {$m7_slice_pitch / 2.0}]
  set m7_count [expr {int(floor(($slice_width - $m7_strap_width) / $m7_half)) + 1}]
  set m7_slice_offset [expr {round(($slice_width - ($m7_count - 1) * $m7_half) / 2.0 * 1000) / 1000.0}]

  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name tile -voltage_domains CORE -pins M9
  add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -spacing [expr {$m5_strap_pitch / 2.0 - $m5_strap_width}] -offset [expr {$m5_strap_pitch / 4.0}] -starts_with POWER
  add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -spacing [expr {$m6_half - $m6_strap_width}] -offset $m6_offset -starts_with $m6_first
  add_pdn_stripe -grid tile -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -spacing [expr {$m7_strap_pitch / 2.0 - $m7_strap_width}] -offset [expr {$m7_strap_pitch / 4.0}] -starts_with POWER
  add_pdn_stripe -grid tile -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -spacing [expr {$m8_strap_pitch / 2.0 - $m8_strap_width}] -offset $m8_offset -starts_with $m8_first
  for {set strap 0} {$strap < $m9_bundle_straps} {incr strap} {
    set offset [expr {$m9_middle + ($strap - ($m9_bundle_straps - 1) / 2.0) * $m9_bundle_step}]
    set first POWER
    if {$offset < 0} {
      set offset [expr {$offset + $m9_half}]
      set first GROUND
    }
    add_pdn_stripe -grid tile -layer M9 -width $m9_strap_width -pitch $m9_pitch -spacing [expr {$m9_half - $m9_strap_width}] -offset $offset -starts_with $first
  }
  add_pdn_connect -grid tile -layers {M1 M2}
  add_pdn_connect -grid tile -layers {M2 M5}
  add_pdn_connect -grid tile -layers {M5 M6}
  # V6 cuts closer than the deck's spacing otherwise
  add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid tile -layers {M7 M8}
  # V8 cuts at the default pitch break the GDS wire rules
  add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name slices -voltage_domains CORE -macro -cells lro_slice -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width -pitch $m7_slice_pitch -spacing [expr {$m7_half - $m7_strap_width}] -offset $m7_slice_offset -starts_with POWER
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid slices -layers {M7 M8}

  pdngen
}
