# ASAP7 views and routing data

set platform_dir $::env(PLATFORM_DIR)
set memory_masters {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128}
set threshold_tags {L R SL}

# Cells kept out of every step. Only the rising-edge DFFHQN sizes have a
# scan twin (SDFH), so the other flip-flops and latches stay out, and the
# scan flops themselves come only from the swap. The fractional-drive
# cells stay out as the platform has them.
set kit_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*}

proc read_kit_lefs {{memories 1}} {
  global platform_dir memory_masters threshold_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $threshold_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  if {$memories} {
    foreach memory $memory_masters {
      read_lef $platform_dir/lef/$memory.lef
    }
  }
}

# Liberty of one corner (SS, TT or FF). The memories have a typical view only.
proc read_kit_libs {corner {memories 1}} {
  global platform_dir memory_masters
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty $file
      }
    }
  }
  if {$memories} {
    foreach memory $memory_masters {
      read_liberty $platform_dir/lib/NLDM/$memory.lib
    }
  }
}

# Wire and via resistance and capacitance from the kit's correlation
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Routing tracks. Each layer's own tracks start half a minimum width from
# the origin, and its off-direction tracks follow the layer below. M2 keeps
# the cells' seven-track grid inside each 270 nm row.
proc make_kit_tracks {} {
  set tech [ord::get_db_tech]
  set below_pitch 0.036
  set below_offset 0.009
  foreach name {M1 M3 M4 M5 M6 M7 M8 M9} {
    set layer [$tech findLayer $name]
    set pitch [ord::dbu_to_microns [$layer getPitch]]
    set offset [expr {[ord::dbu_to_microns [$layer getWidth]] / 2.0}]
    if {$name eq "M1"} {
      make_tracks M1 -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
    } elseif {[$layer getDirection] eq "HORIZONTAL"} {
      make_tracks $name -x_offset $below_offset -x_pitch $below_pitch -y_offset $offset -y_pitch $pitch
    } else {
      make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $below_offset -y_pitch $below_pitch
    }
    set below_pitch $pitch
    set below_offset $offset
  }
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
}
