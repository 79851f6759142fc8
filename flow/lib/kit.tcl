proc read_kit_lef {thresholds} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold $thresholds {
    set tag [string range $threshold 0 end-2]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

# slow corner until the clock tree, and one corner a session for the partition's views
proc read_kit {thresholds {corner slow}} {
  set platform $::env(PLATFORM_DIR)
  set process [dict get {slow SS typical TT fast FF} $corner]
  read_kit_lef $thresholds
  suppress_message STA 1212
  foreach threshold $thresholds {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      # the kit has two fast SIMPLE libraries; the older one matches the other families
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${process}_nldm_*]] 0]
    }
  }
}
