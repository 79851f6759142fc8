proc read_kit_lef {thresholds} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold $thresholds {
    set tag [string range $threshold 0 end-2]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

proc kit_libraries {threshold corner} {
  set platform $::env(PLATFORM_DIR)
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    # the kit has two fast SIMPLE libraries; the older one matches the other families
    lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${process}_nldm_*]] 0]
  }
  return $files
}

# slow corner until the clock tree, and one corner a session for the partition's views
proc read_kit {thresholds {corner slow}} {
  read_kit_lef $thresholds
  suppress_message STA 1212
  foreach threshold $thresholds {
    foreach file [kit_libraries $threshold $corner] {
      read_liberty $file
    }
  }
}

# From the clock tree on, setup and hold are repaired at every corner together, as sign-off times them. Every
# corner's libraries are read, and each corner's scenes name their own (scene_libraries).
proc read_kit_corners {thresholds corners} {
  read_kit_lef $thresholds
  suppress_message STA 1212
  suppress_message STA 9719
  foreach corner $corners {
    foreach threshold $thresholds {
      foreach file [kit_libraries $threshold $corner] {
        read_liberty $file
      }
    }
  }
}

proc scene_libraries {corner} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set names {}
  foreach library [get_libs *_${process}_*] {
    lappend names [get_name $library]
  }
  return $names
}
