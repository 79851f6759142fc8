SAR_SHIFT_SDC ?= constraints/lupine_sar/shift.sdc

# the top's stages, with the partition as a hardened block; from the clock tree on, every mode that sign-off times
$(sar_dir)/%: NETLIST = $(SAR_NETLIST)
$(sar_dir)/%: SDC = $(SAR_SDC)
$(sar_dir)/%: MODE_SDCS = $(SAR_SDC) $(SAR_SHIFT_SDC)
$(sar_dir)/%: LEFS = $(MACRO_LEF) $(port_dir)/lupine_port.lef
$(sar_dir)/%: LIBS = $(MACRO_LIB) $(port_dir)/lupine_port_slow.lib

sar_flow := flow/lupine_sar/setup.tcl flow/lupine_sar/clock.tcl flow/lupine_sar/chains.tcl flow/lupine_sar/grid.tcl \
	$(flow_lib) constraints/lupine_sar/views.tcl

$(sar_dir)/1_floorplan.odb: flow/lupine_sar/floorplan.tcl $(sar_flow) $(SAR_NETLIST) $(SAR_SDC) \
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
$(sar_dir)/6_cts.odb: flow/lupine_sar/cts.tcl $(sar_dir)/5_place.odb $(SAR_SHIFT_SDC) $(port_dir)/lupine_port_fast.lib
	$(run_pnr)
$(sar_dir)/7_route.odb: flow/lupine_sar/route.tcl $(sar_dir)/6_cts.odb
	$(run_pnr)
$(sar_dir)/8_eco.odb: flow/lupine_sar/eco.tcl $(sar_dir)/7_route.odb
	$(run_pnr)

# An ECO repairs the layout that sign-off judged with sign-off's own parasitics of it, from a whole run or one with
# --only: make SAR_ECO=1 route-sar. ECO_SOURCE names the stage that sign-off judged, 8_eco or 9_eco.
SAR_ECO_PARASITICS ?= build/signoff/lupine_sar/parasitics
SAR_ECO_SOURCE ?= 8_eco
$(sar_dir)/9_eco.odb: flow/lupine_sar/signoff_eco.tcl $(sar_dir)/$(SAR_ECO_SOURCE).odb
	test -f $(SAR_ECO_PARASITICS)/SS.spef -a -f $(SAR_ECO_PARASITICS)/TT.spef -a -f $(SAR_ECO_PARASITICS)/FF.spef
	$(run_pnr)
$(sar_dir)/9_eco.odb: private STAGE_ENV = ECO_PARASITICS=$(abspath $(SAR_ECO_PARASITICS)) ECO_SOURCE=$(SAR_ECO_SOURCE)

# the ECO's layout, or the first one's, becomes final
SAR_FINAL_SOURCE = $(if $(filter 1,$(SAR_ECO)),9_eco,8_eco)
$(sar_dir)/final.odb: flow/lupine_sar/final.tcl $(sar_dir)/$(SAR_FINAL_SOURCE).odb
	$(run_pnr)
$(sar_dir)/final.odb: private STAGE_ENV = FINAL_SOURCE=$(SAR_FINAL_SOURCE)
$(sar_dir)/final.def $(sar_dir)/final.v $(sar_dir)/final.spef: $(sar_dir)/final.odb ;

# the integrator's views of the top, a corner a session, from the routed database and its extracted parasitics
SAR_VIEWS_ALL := $(sar_dir)/lupine_sar.lef $(foreach corner,slow typical fast,$(sar_dir)/lupine_sar_$(corner).lib)
$(sar_dir)/lupine_sar_slow.lib $(sar_dir)/lupine_sar.lef &: flow/lupine_sar/views.tcl $(sar_dir)/final.odb $(SAR_SDC)
	$(run_pnr)
$(sar_dir)/lupine_sar_%.lib: flow/lupine_sar/views.tcl $(sar_dir)/final.odb $(SAR_SDC)
	$(run_pnr)
$(sar_dir)/lupine_sar_slow.lib $(sar_dir)/lupine_sar.lef: private VIEW_CORNER = slow
$(sar_dir)/lupine_sar_typical.lib: private VIEW_CORNER = typical
$(sar_dir)/lupine_sar_fast.lib: private VIEW_CORNER = fast
$(SAR_VIEWS_ALL): private STAGE_ENV = VIEW_CORNER=$(VIEW_CORNER)
$(SAR_VIEWS_ALL): private LOG_SUFFIX = _$(VIEW_CORNER)

# The GDS is streamed from the DEF as the partition's is, with the partition's own GDS merged in; the register file
# macros have no layout and stay empty cells.
SAR_KLAYOUT_LEFS := $(PORT_KLAYOUT_LEFS) $(MACRO_LEF) $(port_dir)/lupine_port.lef
$(sar_dir)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(port_dir)/lupine_port.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(abspath $(SAR_KLAYOUT_LEFS)) --reference-dir $(@D)
$(sar_dir)/final.gds: $(sar_dir)/final.def $(sar_dir)/klayout.lyt $(port_dir)/final.gds
	GDS_ALLOW_EMPTY='^fakeregfile_128x64$$' $(KLAYOUT) -zz -rd design_name=lupine_sar -rd in_def=$< \
		-rd in_files="$(PORT_CELL_GDS) $(port_dir)/final.gds" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(sar_dir)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(sar_dir)/logs/gds.log 2>&1 || (tail -20 $(sar_dir)/logs/gds.log; exit 1)
	grep -h "ERROR\|WARN" $(sar_dir)/logs/gds.log || true

.PHONY: place-sar route-sar check-placed-sar
place-sar: $(sar_dir)/5_place.odb $(sar_dir)/5_place.png
route-sar: $(sar_dir)/final.def $(sar_dir)/final.gds $(sar_dir)/final.png
$(sar_dir)/final.png: $(sar_dir)/final.odb flow/lib/image.tcl
	printf 'source flow/lib/kit.tcl\nsource flow/lib/image.tcl\nsave_layout_image %s %s "%s"\n' \
		$(sar_dir)/final.def $@ "$(abspath $(LEFS))" | PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit

check-placed-sar: $(sar_dir)/5_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DESIGN=lupine_sar CHECK_DEF=$(sar_dir)/5_place.def \
		CHECK_LEFS="$(MACRO_LEF) $(port_dir)/lupine_port.lef" openroad -no_init -exit scripts/check_placed.tcl
