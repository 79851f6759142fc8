FLOW_HOME ?= /opt/orfs/flow
PNR ?= laypnr
PNR_THREADS ?= 8
PNR_ROOT ?= build/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PORT_NETLIST ?= build/syn/lupine_port/lupine_port.v
PORT_SDC ?= constraints/lupine_port/func.sdc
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
	ADDITIONAL_LEFS="$(abspath $(LEFS))" ADDITIONAL_LIBS="$(abspath $(LIBS))" $(STAGE_ENV) \
	$(PNR) -no_init -exit -threads $(PNR_THREADS) -log $(@D)/logs/$(basename $(notdir $<))$(LOG_SUFFIX).log $<

$(port_dir)/%: NETLIST = $(PORT_NETLIST)
$(port_dir)/%: SDC = $(PORT_SDC)
# not inherited from a top target that needs the partition
$(port_dir)/%: LEFS =
$(port_dir)/%: LIBS =

$(port_dir)/1_floorplan.odb: flow/lupine_port/floorplan.tcl flow/lupine_port/setup.tcl $(flow_lib) $(PORT_NETLIST) $(PORT_SDC)
	$(run_pnr)
$(port_dir)/2_power.odb: flow/lupine_port/power.tcl $(port_dir)/1_floorplan.odb
	$(run_pnr)
$(port_dir)/3_global.odb: flow/lupine_port/global.tcl $(port_dir)/2_power.odb
	$(run_pnr)
$(port_dir)/4_scan.odb: flow/lupine_port/scan.tcl $(port_dir)/3_global.odb
	$(run_pnr)
$(port_dir)/5_place.odb: flow/lupine_port/place.tcl $(port_dir)/4_scan.odb
	$(run_pnr)

# the top's views of the partition, a corner a session, from the placed database
PORT_VIEWS_ALL := $(port_dir)/lupine_port.lef $(foreach corner,slow typical fast,$(port_dir)/lupine_port_$(corner).lib)
$(port_dir)/lupine_port_slow.lib $(port_dir)/lupine_port.lef &: flow/lupine_port/views.tcl $(port_dir)/5_place.odb $(PORT_SDC)
	$(run_pnr)
$(port_dir)/lupine_port_%.lib: flow/lupine_port/views.tcl $(port_dir)/5_place.odb $(PORT_SDC)
	$(run_pnr)
$(port_dir)/lupine_port_slow.lib $(port_dir)/lupine_port.lef: private VIEW_CORNER = slow
$(port_dir)/lupine_port_typical.lib: private VIEW_CORNER = typical
$(port_dir)/lupine_port_fast.lib: private VIEW_CORNER = fast
$(PORT_VIEWS_ALL): private STAGE_ENV = VIEW_CORNER=$(VIEW_CORNER)
$(PORT_VIEWS_ALL): private LOG_SUFFIX = _$(VIEW_CORNER)

# pictures and the placement check read the DEF in OpenROAD itself
%_place.png: %_place.odb flow/lib/image.tcl
	printf 'source flow/lib/kit.tcl\nsource flow/lib/image.tcl\nsave_layout_image %s %s "%s"\n' \
		$*_place.def $@ "$(abspath $(LEFS))" | PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: place-port check-placed-port
place-port: $(port_dir)/5_place.odb $(port_dir)/5_place.png $(PORT_VIEWS_ALL)

check-placed-port: $(port_dir)/5_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DESIGN=lupine_port CHECK_DEF=$(port_dir)/5_place.def CHECK_LEFS="" \
		openroad -no_init -exit scripts/check_placed.tcl
