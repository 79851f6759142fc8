Runs
====

Each row is one run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and the constraints' uncertainty, in ps. Placed figures use ideal clocks and placement-estimated wires. Global
route, detailed route and DRC have not been run yet, so those columns read "not run".

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Commit
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-channels
     - lupine_port
     - synthesis at CHANNELS 16 to 48
     - 0d31098
     - met by estimate
     - 0
     - not run
     - not run
     - not run
     - 8,830 at 16
     - channel-sizing
   * - place-1
     - lupine_port
     - placement, stand-in ingress
     - 6d0f884
     - +56.2
     - 0
     - not run
     - not run
     - not run
     - 10,084 (synthesized)
     - placement
   * - place-2
     - lupine_port
     - placement, full RTL, inferred clock gates
     - b104882
     - +38.5
     - 0
     - +20.3
     - not run
     - not run
     - 11,089 cells, 48.8%
     - placement
   * - place-1
     - lupine_sar
     - placement, partition as black box
     - 6d0f884
     - -131.6 (functional)
     - not recorded
     - not run
     - not run
     - not run
     - die 734.4 x 388.8 um
     - placement
   * - place-2
     - lupine_sar
     - placement, partition views from place-2
     - b104882
     - +47.2
     - 0
     - +15.1
     - not run
     - not run
     - die 699.84 x 380.16 um
     - placement
   * - ci-1
     - both
     - landing check: bench on RTL, partition placement, equivalence, early runs
     - 1b56c72
     - +38.5 (partition, placed)
     - 0
     - +20.3
     - not run
     - not run
     - workload 104.764 Gb/s
     - placement
