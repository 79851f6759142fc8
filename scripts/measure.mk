BUILD ?= build
PNR_ROOT ?= $(BUILD)/pnr
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
MEASURE ?= $(BUILD)/measure
MEASURE_THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
VERILATOR ?= verilator

# the stage each script reads; the clock report, flat timing and IR drop are meant for the final stage
MEASURE_STAGE ?= 5_place
MEASURE_PORT_DIR ?= $(PNR_ROOT)/lupine_port
MEASURE_SAR_DIR ?= $(PNR_ROOT)/lupine_sar
MEASURE_PORT_NETLIST ?= $(MEASURE_PORT_DIR)/$(MEASURE_STAGE).v
MEASURE_SAR_NETLIST ?= $(MEASURE_SAR_DIR)/$(MEASURE_STAGE).v
MEASURE_PORT_DEF ?= $(MEASURE_PORT_DIR)/$(MEASURE_STAGE).def
MEASURE_SAR_DEF ?= $(MEASURE_SAR_DIR)/$(MEASURE_STAGE).def

# stages before the clock tree are timed with ideal clocks; a stage after global routing must bring the parasitics
# of each level as <stage>.spef beside its netlist
MEASURE_PLACED_STAGES ?= 1_floorplan 2_power 3_global 4_scan 5_place
MEASURE_UNEXTRACTED_STAGES ?= $(MEASURE_PLACED_STAGES) 6_cts 7_global_route
MEASURE_TREE ?= $(if $(filter $(MEASURE_PLACED_STAGES),$(MEASURE_STAGE)),0,1)
measure_extracted := $(if $(filter $(MEASURE_UNEXTRACTED_STAGES),$(MEASURE_STAGE)),,1)
MEASURE_PORT_SPEF ?= $(if $(measure_extracted),$(MEASURE_PORT_DIR)/$(MEASURE_STAGE).spef)
MEASURE_SAR_SPEF ?= $(if $(measure_extracted),$(MEASURE_SAR_DIR)/$(MEASURE_STAGE).spef)

# the final stage lists every chain element, the stitching stage each chain's length
MEASURE_PORT_CHAINS ?= $(firstword $(wildcard $(MEASURE_PORT_DIR)/reports/scan_chains.tsv) $(MEASURE_PORT_DIR)/reports/scan_chains.txt)
MEASURE_SAR_CHAINS ?= $(firstword $(wildcard $(MEASURE_SAR_DIR)/reports/scan_chains.tsv) $(MEASURE_SAR_DIR)/reports/scan_chains.txt)

MEASURE_SAR_SDC_func ?= constraints/lupine_sar/func.sdc
MEASURE_SAR_SDC_shift ?= constraints/lupine_sar/shift.sdc
MEASURE_PORT_SDC ?= constraints/lupine_port/func.sdc
MEASURE_MACRO_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

measure_env = PLATFORM_DIR=$(PLATFORM_DIR)
sar_design = MEASURE_TOP=lupine_sar MEASURE_BLOCK=lupine_port \
	MEASURE_NETLISTS="$(MEASURE_PORT_NETLIST) $(MEASURE_SAR_NETLIST)" \
	MEASURE_SPEF="$(MEASURE_SAR_SPEF)" MEASURE_BLOCK_SPEF="$(MEASURE_PORT_SPEF)"

.PHONY: measure clock-report-port scan-shift scan-shift-port scan-shift-sar scan-shift-fault clock-report flat-timing \
	measures measures-port measures-sar

measure: scan-shift clock-report flat-timing measures

# scan shift through every chain of each level's netlist, on the cell models read from the kit's Liberty
MEASURE_CELLS := $(MEASURE)/cells/cells.v
scan_shift = $(PYTHON) scripts/scan_shift.py --cells $(MEASURE_CELLS) --platform $(PLATFORM_DIR) \
	--threads $(MEASURE_THREADS) --verilator $(VERILATOR)

scan-shift: scan-shift-port scan-shift-sar

scan-shift-port:
	$(scan_shift) --top lupine_port --netlist $(MEASURE_PORT_NETLIST) \
		--report $(MEASURE_PORT_CHAINS) --out $(MEASURE)/scan/lupine_port

scan-shift-sar:
	$(scan_shift) --top lupine_sar --netlist $(MEASURE_SAR_NETLIST) --report $(MEASURE_SAR_CHAINS) \
		--block lupine_port --block-netlist $(MEASURE_PORT_NETLIST) \
		--block-report $(MEASURE_PORT_CHAINS) --models model/fakeregfile_128x64.sv \
		--out $(MEASURE)/scan/lupine_sar

# the bad input: a copy of the partition's netlist with one scan input moved past a flop; this target passes only
# when the shift simulation fails on it
scan-shift-fault:
	mkdir -p $(MEASURE)/scan/fault
	$(PYTHON) scripts/scan_break.py $(MEASURE_PORT_NETLIST) $(MEASURE)/scan/fault/lupine_port.v
	! $(scan_shift) --top lupine_port --netlist $(MEASURE)/scan/fault/lupine_port.v \
		--report $(MEASURE_PORT_CHAINS) --out $(MEASURE)/scan/fault

# clock report of the top with the partitions flat, a corner a session
MEASURE_CORNERS ?= slow fast
clock-report: $(foreach corner,$(MEASURE_CORNERS),clock-report-$(corner))
clock-report-port: $(foreach corner,$(MEASURE_CORNERS),clock-report-port-$(corner))

clock-report-%:
	mkdir -p $(MEASURE)/clock
	$(measure_env) $(sar_design) MEASURE_CORNER=$* MEASURE_SDC=$(MEASURE_SAR_SDC_func) \
		$(STA) -no_init -exit -threads $(MEASURE_THREADS) scripts/clock_report.tcl > $(MEASURE)/clock/$*.log 2>&1; \
		status=$$?; grep -v '^Warning' $(MEASURE)/clock/$*.log | grep -A200 '^clock '; exit $$status

# the partition alone, from its clock pins
clock-report-port-%:
	mkdir -p $(MEASURE)/clock
	$(measure_env) MEASURE_TOP=lupine_port MEASURE_NETLISTS=$(MEASURE_PORT_NETLIST) MEASURE_SPEF="$(MEASURE_PORT_SPEF)" \
		MEASURE_CORNER=$* MEASURE_SDC=$(MEASURE_PORT_SDC) \
		$(STA) -no_init -exit -threads $(MEASURE_THREADS) scripts/clock_report.tcl > $(MEASURE)/clock/port_$*.log 2>&1; \
		status=$$?; grep -v '^Warning' $(MEASURE)/clock/port_$*.log | grep -A200 '^clock '; exit $$status

# flat timing across the hierarchy, each corner and mode a session
MEASURE_MODES ?= func shift
flat-timing: $(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES),flat-timing-$(corner)-$(mode)))

flat-timing-%:
	mkdir -p $(MEASURE)/flat
	$(measure_env) $(sar_design) MEASURE_CORNER=$(word 1,$(subst -, ,$*)) MEASURE_MODE=$(word 2,$(subst -, ,$*)) \
		MEASURE_SDC=$(MEASURE_SAR_SDC_$(word 2,$(subst -, ,$*))) MEASURE_TREE=$(MEASURE_TREE) \
		MEASURE_REPORT=$(MEASURE)/flat/$*.rpt \
		$(STA) -no_init -exit -threads $(MEASURE_THREADS) scripts/flat_timing.tcl > $(MEASURE)/flat/$*.log 2>&1; \
		status=$$?; grep '^flat_timing' $(MEASURE)/flat/$*.log; exit $$status

# utilization, channels, threshold share and static IR drop of each level; the top takes the partition's power
MEASURE_POWER_CORNER ?= typical
measures: measures-port measures-sar

measures-port:
	mkdir -p $(MEASURE)/measures/lupine_port
	$(measure_env) MEASURE_DESIGN=lupine_port MEASURE_DEF=$(MEASURE_PORT_DEF) MEASURE_SDC=$(MEASURE_PORT_SDC) \
		MEASURE_SPEF="$(MEASURE_PORT_SPEF)" MEASURE_TREE=$(MEASURE_TREE) MEASURE_CORNER=$(MEASURE_POWER_CORNER) \
		IR_MAX_PCT=0.5 MEASURE_OUT=$(MEASURE)/measures/lupine_port \
		MEASURE_POWER_OUT=$(MEASURE)/measures/lupine_port/power.txt \
		$(OPENROAD) -no_init -exit -threads $(MEASURE_THREADS) scripts/measures.tcl \
		> $(MEASURE)/measures/lupine_port/measures.log 2>&1; \
		status=$$?; grep '^measures' $(MEASURE)/measures/lupine_port/measures.log; exit $$status

measures-sar:
	mkdir -p $(MEASURE)/measures/lupine_sar
	$(measure_env) MEASURE_DESIGN=lupine_sar MEASURE_DEF=$(MEASURE_SAR_DEF) MEASURE_SDC=$(MEASURE_SAR_SDC_func) \
		MEASURE_LEFS="$(MEASURE_MACRO_LEF) $(MEASURE_PORT_DIR)/lupine_port.lef" \
		MEASURE_LIBS=$(MEASURE_PORT_DIR)/lupine_port_$(MEASURE_POWER_CORNER).lib \
		MEASURE_SPEF="$(MEASURE_SAR_SPEF)" MEASURE_TREE=$(MEASURE_TREE) MEASURE_CORNER=$(MEASURE_POWER_CORNER) \
		MEASURE_BLOCK_POWER=$(MEASURE)/measures/lupine_port/power.txt IR_MAX_PCT=2.0 \
		MEASURE_OUT=$(MEASURE)/measures/lupine_sar \
		$(OPENROAD) -no_init -exit -threads $(MEASURE_THREADS) scripts/measures.tcl \
		> $(MEASURE)/measures/lupine_sar/measures.log 2>&1; \
		status=$$?; grep '^measures' $(MEASURE)/measures/lupine_sar/measures.log; exit $$status
