# the top's stages, with the partition as a hardened block
$(sar_dir)/%: NETLIST = $(SAR_NETLIST)
$(sar_dir)/%: SDC = $(SAR_SDC)
$(sar_dir)/%: LEFS = $(MACRO_LEF) $(port_dir)/lupine_port.lef
$(sar_dir)/%: LIBS = $(MACRO_LIB) $(port_dir)/lupine_port_slow.lib

$(sar_dir)/1_floorplan.odb: flow/lupine_sar/floorplan.tcl flow/lupine_sar/setup.tcl $(flow_lib) $(SAR_NETLIST) $(SAR_SDC) \
		$(port_dir)/lupine_port.lef $(port_dir)/lupine_port_slow.lib
	$(run_pnr)
$(sar_dir)/2_power.odb: flow/lupine_sar/power.tcl $(sar_dir)/1_floorplan.odb
	$(run_pnr)
$(sar_dir)/3_global.odb: flow/lupine_sar/global.tcl $(sar_dir)/2_power.odb
	$(run_pnr)
$(sar_dir)/4_scan.odb: flow/lupine_sar/scan.tcl $(sar_dir)/3_global.odb
	$(run_pnr)
$(sar_dir)/5_place.odb: flow/lupine_sar/place.tcl $(sar_dir)/4_scan.odb
	$(run_pnr)

.PHONY: place-sar check-placed-sar
place-sar: $(sar_dir)/5_place.odb $(sar_dir)/5_place.png
check-placed-sar: $(sar_dir)/5_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DESIGN=lupine_sar CHECK_DEF=$(sar_dir)/5_place.def \
		CHECK_LEFS="$(MACRO_LEF) $(port_dir)/lupine_port.lef" openroad -no_init -exit scripts/check_placed.tcl
