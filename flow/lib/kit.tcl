proc read_kit_lef {thresholds} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold $thresholds {
    set tag [string range $threshold 0 end-2]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

# slow corner only until the clock tree
proc read_kit {thresholds} {
  set platform $::env(PLATFORM_DIR)
  read_kit_lef $thresholds
  suppress_message STA 1212
  foreach threshold $thresholds {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}_SS_nldm_*]
    }
  }
}
