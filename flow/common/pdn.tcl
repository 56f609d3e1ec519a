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
  add_pdn_stripe -grid block -layer M5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset $m5_offset
  add_pdn_stripe -grid block -layer M6 -width $m6_width -pitch $m6_pitch -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -offset $m6_offset -starts_with $m6_first -extend_to_boundary
  add_pdn_connect -grid block -layers {M1 M2}
  add_pdn_connect -grid block -layers {M2 M5}
  add_pdn_connect -grid block -layers {M5 M6}

  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid memories -layers {M4 M5}

  pdngen
}
