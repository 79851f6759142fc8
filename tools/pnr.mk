FLOW_HOME ?= /opt/orfs/flow
PNR ?= laypnr
PNR_THREADS ?= 8
PNR_ROOT ?= build/pnr
# The layout tool times the flat hierarchy in about a minute a corner and mode, against half an hour in sta, with
# the same figures on route-7 (shift hold -515.6 against -519.0 ps at SS).
FLAT_STA ?= $(PNR)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PORT_NETLIST ?= build/syn/lupine_port/lupine_port.v
PORT_SDC ?= constraints/lupine_port/func.sdc
PORT_SHIFT_SDC ?= constraints/lupine_port/shift.sdc
SAR_NETLIST ?= build/syn/lupine_sar/lupine_sar.v
SAR_SDC ?= constraints/lupine_sar/func.sdc
MACRO_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

port_dir := $(PNR_ROOT)/lupine_port
sar_dir := $(PNR_ROOT)/lupine_sar
flow_lib := $(filter-out flow/lib/image.tcl,$(wildcard flow/lib/*.tcl))

# the first prerequisite is the stage's script
run_pnr = mkdir -p $(@D)/reports $(@D)/logs && \
	DESIGN_NAME=$(notdir $(@D)) RESULTS_DIR=$(@D) REPORTS_DIR=$(@D)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(PNR_THREADS) SDC_FILE=$(abspath $(SDC)) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	ADDITIONAL_LEFS="$(abspath $(LEFS))" ADDITIONAL_LIBS="$(abspath $(LIBS))" MODE_SDC_FILES="$(abspath $(MODE_SDCS))" $(STAGE_ENV) \
	$(PNR) -no_init -exit -threads $(PNR_THREADS) -log $(@D)/logs/$(basename $(notdir $<))$(LOG_SUFFIX).log $<

$(port_dir)/%: NETLIST = $(PORT_NETLIST)
$(port_dir)/%: SDC = $(PORT_SDC)
# from the clock tree on, every mode that sign-off times
$(port_dir)/%: MODE_SDCS = $(PORT_SDC) $(PORT_SHIFT_SDC)
# not inherited from a top target that needs the partition
$(port_dir)/%: LEFS =
$(port_dir)/%: LIBS =

$(port_dir)/1_floorplan.odb: flow/lupine_port/floorplan.tcl flow/lupine_port/setup.tcl $(flow_lib) $(PORT_NETLIST) $(PORT_SDC)
	$(run_pnr)
$(port_dir)/2_power.odb: flow/lupine_port/power.tcl $(port_dir)/1_floorplan.odb
	$(run_pnr)
# the partition's M5 straps stand 2.7 um apart (route-p1: static drop 0.385% against 0.689% at 5.4 um)
PORT_STRAP_PITCH ?= 2.7
$(port_dir)/2_power.odb: private STAGE_ENV = STRAP_PITCH=$(PORT_STRAP_PITCH)
$(port_dir)/3_global.odb: flow/lupine_port/global.tcl $(port_dir)/2_power.odb
	$(run_pnr)
$(port_dir)/4_scan.odb: flow/lupine_port/scan.tcl $(port_dir)/3_global.odb
	$(run_pnr)
$(port_dir)/5_place.odb: flow/lupine_port/place.tcl $(port_dir)/4_scan.odb
	$(run_pnr)
$(port_dir)/6_cts.odb: flow/lupine_port/cts.tcl $(port_dir)/5_place.odb $(PORT_SHIFT_SDC)
	$(run_pnr)
$(port_dir)/7_global_route.odb: flow/lupine_port/global_route.tcl $(port_dir)/6_cts.odb
	$(run_pnr)
$(port_dir)/8_route.odb: flow/lupine_port/route.tcl $(port_dir)/7_global_route.odb
	$(run_pnr)
$(port_dir)/8_route.spef: $(port_dir)/8_route.odb ;
$(port_dir)/9_repair.odb: flow/lupine_port/repair.tcl $(port_dir)/8_route.odb $(port_dir)/8_route.spef
	$(run_pnr)

# An ECO repairs the layout that sign-off judged with sign-off's own parasitics of it, from a whole run or one with
# --only: make PORT_ECO=1 route-port. ECO_SOURCE names the stage that sign-off judged, 9_repair or 10_eco.
PORT_ECO_PARASITICS ?= build/signoff/lupine_port/parasitics
PORT_ECO_SOURCE ?= 9_repair
$(port_dir)/10_eco.odb: flow/lupine_port/eco.tcl $(port_dir)/$(PORT_ECO_SOURCE).odb
	test -f $(PORT_ECO_PARASITICS)/SS.spef -a -f $(PORT_ECO_PARASITICS)/TT.spef -a -f $(PORT_ECO_PARASITICS)/FF.spef
	$(run_pnr)
$(port_dir)/10_eco.odb: private STAGE_ENV = ECO_PARASITICS=$(abspath $(PORT_ECO_PARASITICS)) ECO_SOURCE=$(PORT_ECO_SOURCE)

# the repaired layout, or the ECO's, becomes final; the SPEF holds its extracted parasitics
PORT_FINAL_SOURCE = $(if $(filter 1,$(PORT_ECO)),10_eco,9_repair)
$(port_dir)/final.odb: flow/lupine_port/final.tcl $(port_dir)/$(PORT_FINAL_SOURCE).odb
	$(run_pnr)
$(port_dir)/final.odb: private STAGE_ENV = FINAL_SOURCE=$(PORT_FINAL_SOURCE)
$(port_dir)/final.def $(port_dir)/final.v $(port_dir)/final.spef: $(port_dir)/final.odb ;

# the top's views of the partition, a corner a session, from the routed database and its extracted parasitics
PORT_VIEWS_ALL := $(port_dir)/lupine_port.lef $(foreach corner,slow typical fast,$(port_dir)/lupine_port_$(corner).lib)
$(port_dir)/lupine_port_slow.lib $(port_dir)/lupine_port.lef &: flow/lupine_port/views.tcl $(port_dir)/final.odb $(PORT_SDC)
	$(run_pnr)
$(port_dir)/lupine_port_%.lib: flow/lupine_port/views.tcl $(port_dir)/final.odb $(PORT_SDC)
	$(run_pnr)
$(port_dir)/lupine_port_slow.lib $(port_dir)/lupine_port.lef: private VIEW_CORNER = slow
$(port_dir)/lupine_port_typical.lib: private VIEW_CORNER = typical
$(port_dir)/lupine_port_fast.lib: private VIEW_CORNER = fast
$(PORT_VIEWS_ALL): private STAGE_ENV = VIEW_CORNER=$(VIEW_CORNER)
$(PORT_VIEWS_ALL): private LOG_SUFFIX = _$(VIEW_CORNER)

# views of the placed partition, a corner a session, which the top's early run reads in the landing check
placed_views := $(port_dir)/placed_views
PORT_PLACED_VIEWS := $(placed_views)/lupine_port.lef $(foreach corner,slow typical fast,$(placed_views)/lupine_port_$(corner).lib)
placed_view = mkdir -p $(@D) $(port_dir)/logs && \
	DESIGN_NAME=lupine_port RESULTS_DIR=$(port_dir) REPORTS_DIR=$(port_dir)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(PNR_THREADS) SDC_FILE=$(abspath $(PORT_SDC)) VIEW_CORNER=$(1) VIEW_SOURCE=5_place VIEW_DIR=$(abspath $(@D)) \
	$(PNR) -no_init -exit -threads $(PNR_THREADS) -log $(port_dir)/logs/placed_views_$(1).log $<
$(placed_views)/lupine_port_slow.lib $(placed_views)/lupine_port.lef &: flow/lupine_port/views.tcl $(port_dir)/5_place.odb $(PORT_SDC)
	$(call placed_view,slow)
$(placed_views)/lupine_port_typical.lib: flow/lupine_port/views.tcl $(port_dir)/5_place.odb $(PORT_SDC)
	$(call placed_view,typical)
$(placed_views)/lupine_port_fast.lib: flow/lupine_port/views.tcl $(port_dir)/5_place.odb $(PORT_SDC)
	$(call placed_view,fast)

# The GDS is streamed from the DEF with the platform's layer map (pins on datatype 251), the cells kept as
# instances. KLayout finds the LEFs of its technology file from the DEF's folder, so they are written relative to it.
KLAYOUT ?= klayout
PYTHON ?= python3
PORT_CELL_GDS := $(foreach threshold,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(threshold)_220121a.gds)
PORT_KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach threshold,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(threshold)_1x_220121a.lef)
$(port_dir)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PORT_KLAYOUT_LEFS) --reference-dir $(@D)
$(port_dir)/final.gds: $(port_dir)/final.def $(port_dir)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=lupine_port -rd in_def=$< -rd in_files="$(PORT_CELL_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(port_dir)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(port_dir)/logs/gds.log 2>&1 || (tail -20 $(port_dir)/logs/gds.log; exit 1)
	grep -h "ERROR\|WARN" $(port_dir)/logs/gds.log || true

# pictures and the placement check read the DEF in OpenROAD itself
%_place.png: %_place.odb flow/lib/image.tcl
	printf 'source flow/lib/kit.tcl\nsource flow/lib/image.tcl\nsave_layout_image %s %s "%s"\n' \
		$*_place.def $@ "$(abspath $(LEFS))" | PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit

$(port_dir)/final.png: $(port_dir)/final.odb flow/lib/image.tcl
	printf 'source flow/lib/kit.tcl\nsource flow/lib/image.tcl\nsave_layout_image %s %s ""\n' \
		$(port_dir)/final.def $@ | PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: place-port route-port check-placed-port
place-port: $(port_dir)/5_place.odb $(port_dir)/5_place.png
route-port: $(port_dir)/final.gds $(port_dir)/final.spef $(port_dir)/final.png $(PORT_VIEWS_ALL)

check-placed-port: $(port_dir)/5_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DESIGN=lupine_port CHECK_DEF=$(port_dir)/5_place.def CHECK_LEFS="" \
		openroad -no_init -exit scripts/check_placed.tcl
