BUILD ?= build
PNR_ROOT ?= $(BUILD)/pnr
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
MEASURE ?= $(BUILD)/measure
MEASURE_THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
# the timer of the flat run; any with OpenSTA's commands serves
FLAT_STA ?= $(STA)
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

measure_env = PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_STAGE=$(MEASURE_STAGE) MEASURE_TREE=$(MEASURE_TREE) \
	MEASURE_EXTRACTED=$(if $(measure_extracted),1,0)
sar_design = MEASURE_TOP=lupine_sar MEASURE_BLOCK=lupine_port \
	MEASURE_NETLISTS="$(MEASURE_PORT_NETLIST) $(MEASURE_SAR_NETLIST)" \
	MEASURE_SPEF="$(MEASURE_SAR_SPEF)" MEASURE_BLOCK_SPEF="$(MEASURE_PORT_SPEF)"

.PHONY: measure measure-faults clock-report-port scan-shift scan-shift-port scan-shift-sar scan-shift-fault clock-report \
	clock-report-fault flat-timing flat-timing-fault measures measures-port measures-sar measures-fault

measure: scan-shift clock-report flat-timing measures measure-faults

# Each script is fed a bad input on which it must fail. These targets pass only when it fails, and for that cause.
measure-faults: scan-shift-fault clock-report-fault flat-timing-fault measures-fault

# A run passes only with status 0 and its own PASS line. One that stops before its verdict, on a Tcl error or a
# crash, is given a FAIL line here.
measure_verdict = status=$$?; grep -E '^($(2)|Error)' $(1); \
	if [ $$status -eq 0 ] && grep -q -E '^$(2) [^:]*: PASS' $(1); then exit 0; fi; \
	grep -q -E '^$(2)( [^:]*)?: FAIL' $(1) || echo "$(2): FAIL, stopped before its verdict (status $$status), see $(1)"; \
	exit 1

# a fault target passes when the run failed and its log names the expected cause
measure_fault = status=$$?; grep -E '^($(2)|Error)' $(1); \
	if [ $$status -eq 0 ]; then echo "$(2) fault: FAIL, the bad input passed"; exit 1; fi; \
	if grep -q -E '$(3)' $(1); then echo "$(2) fault: PASS, the bad input failed as expected"; exit 0; fi; \
	echo "$(2) fault: FAIL, the bad input failed for another cause than '$(3)'"; exit 1

# scan shift through every chain of each level's netlist, on the cell models read from the kit's Liberty
MEASURE_CELLS := $(MEASURE)/cells/cells.v
scan_shift = $(PYTHON) scripts/scan_shift.py --cells $(MEASURE_CELLS) --platform $(PLATFORM_DIR) \
	--threads $(MEASURE_THREADS) --verilator $(VERILATOR)

scan-shift: scan-shift-port scan-shift-sar

scan-shift-port:
	mkdir -p $(MEASURE)/scan/lupine_port
	$(scan_shift) --top lupine_port --netlist $(MEASURE_PORT_NETLIST) --report $(MEASURE_PORT_CHAINS) \
		--out $(MEASURE)/scan/lupine_port > $(MEASURE)/scan/lupine_port/shift.log 2>&1; \
		$(call measure_verdict,$(MEASURE)/scan/lupine_port/shift.log,scan shift)

scan-shift-sar:
	mkdir -p $(MEASURE)/scan/lupine_sar
	$(scan_shift) --top lupine_sar --netlist $(MEASURE_SAR_NETLIST) --report $(MEASURE_SAR_CHAINS) \
		--block lupine_port --block-netlist $(MEASURE_PORT_NETLIST) \
		--block-report $(MEASURE_PORT_CHAINS) --models model/fakeregfile_128x64.sv \
		--out $(MEASURE)/scan/lupine_sar > $(MEASURE)/scan/lupine_sar/shift.log 2>&1; \
		$(call measure_verdict,$(MEASURE)/scan/lupine_sar/shift.log,scan shift)

# the bad input: a copy of the partition's netlist with one scan input moved past a flop, so that its chain comes
# out a cycle early
scan-shift-fault:
	mkdir -p $(MEASURE)/scan/fault
	$(PYTHON) scripts/scan_break.py $(MEASURE_PORT_NETLIST) $(MEASURE)/scan/fault/lupine_port.v
	$(scan_shift) --top lupine_port --netlist $(MEASURE)/scan/fault/lupine_port.v \
		--report $(MEASURE_PORT_CHAINS) --out $(MEASURE)/scan/fault > $(MEASURE)/scan/fault/shift.log 2>&1; \
		$(call measure_fault,$(MEASURE)/scan/fault/shift.log,scan shift,chain [0-9]+ FAILS.* comes out after [0-9]+ cycles)

# clock report of the top with the partitions flat, a corner a session
MEASURE_CORNERS ?= slow fast
clock-report: $(foreach corner,$(MEASURE_CORNERS),clock-report-$(corner))
clock-report-port: $(foreach corner,$(MEASURE_CORNERS),clock-report-port-$(corner))

clock_report = $(measure_env) MEASURE_CORNER=$(1) $(STA) -no_init -exit -threads $(MEASURE_THREADS) scripts/clock_report.tcl

clock-report-%:
	mkdir -p $(MEASURE)/clock
	$(sar_design) MEASURE_SDC=$(MEASURE_SAR_SDC_func) $(call clock_report,$*) > $(MEASURE)/clock/$*.log 2>&1; \
		$(call measure_verdict,$(MEASURE)/clock/$*.log,clock_report)

# the partition alone, from its clock pins
port_clock = MEASURE_TOP=lupine_port MEASURE_SDC=$(MEASURE_PORT_SDC) MEASURE_SPEF="$(MEASURE_PORT_SPEF)"

clock-report-port-%:
	mkdir -p $(MEASURE)/clock
	$(port_clock) MEASURE_NETLISTS=$(MEASURE_PORT_NETLIST) $(call clock_report,$*) > $(MEASURE)/clock/port_$*.log 2>&1; \
		$(call measure_verdict,$(MEASURE)/clock/port_$*.log,clock_report)

# the bad input: the partition's netlist with the clock pin of its first clock tree sink left open
clock-report-fault:
	mkdir -p $(MEASURE)/clock/fault
	sed '0,/\.CLK(clknet_[^)]*)/s//.CLK()/' $(MEASURE_PORT_NETLIST) > $(MEASURE)/clock/fault/lupine_port.v
	if cmp -s $(MEASURE_PORT_NETLIST) $(MEASURE)/clock/fault/lupine_port.v; then \
		echo "clock_report fault: FAIL, no clock pin to open in $(MEASURE_PORT_NETLIST)"; exit 1; fi; \
	$(port_clock) MEASURE_NETLISTS=$(MEASURE)/clock/fault/lupine_port.v $(call clock_report,slow) \
		> $(MEASURE)/clock/fault/slow.log 2>&1; \
		$(call measure_fault,$(MEASURE)/clock/fault/slow.log,clock_report,FAIL [1-9][0-9]* of [0-9]+ flip-flops and macro clock pins see no)

# flat timing across the hierarchy, each corner and mode a session
MEASURE_MODES ?= func shift
flat-timing: $(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES),flat-timing-$(corner)-$(mode)))

flat_timing = $(measure_env) $(sar_design) MEASURE_CORNER=$(1) MEASURE_MODE=$(2) MEASURE_SDC=$(MEASURE_SAR_SDC_$(2)) \
	MEASURE_VIEWS=$(if $(filter 1,$(MEASURE_TREE)),$(MEASURE_PORT_DIR)/lupine_port_$(1).lib) $(3) \
	$(FLAT_STA) -no_init -exit -threads $(MEASURE_THREADS) scripts/flat_timing.tcl

flat-timing-%:
	mkdir -p $(MEASURE)/flat
	MEASURE_REPORT=$(MEASURE)/flat/$*.rpt $(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
		> $(MEASURE)/flat/$*.log 2>&1; \
		$(call measure_verdict,$(MEASURE)/flat/$*.log,flat_timing)

# The bad input: the partition's parasitics cut off at the first net past half of their lines. The file still
# reads, and only the annotation check can find that half of each partition is timed without wires. The top's own
# parasitics are not read, so that only drivers inside the partitions are judged.
flat-timing-fault:
	mkdir -p $(MEASURE)/flat/fault
	lines=$$(wc -l < $(MEASURE_PORT_SPEF)) && awk -v half=$$((lines / 2)) 'NR > half && /^\*D_NET/ {exit} {print}' \
		$(MEASURE_PORT_SPEF) > $(MEASURE)/flat/fault/lupine_port.spef
	MEASURE_REPORT=$(MEASURE)/flat/fault/slow-func.rpt $(call flat_timing,slow,func,MEASURE_SPEF= MEASURE_EXTRACTED=0 \
		MEASURE_BLOCK_SPEF=$(MEASURE)/flat/fault/lupine_port.spef) > $(MEASURE)/flat/fault/slow-func.log 2>&1; \
		$(call measure_fault,$(MEASURE)/flat/fault/slow-func.log,flat_timing,[1-9][0-9]* drivers with loads have no parasitics)

# Utilization, channels, threshold share and static IR drop of each level. The top takes the partition's power from
# measures-port. Each level is fed at the supply sources of its sign-off configuration, or over its pins on their
# highest layer where it gives none. MEASURE_SAR_POWER may name any file with sources.VDD and sources.VSS lists in
# the configuration's form, such as the output of scripts/bumps.py.
MEASURE_POWER_CORNER ?= typical
MEASURE_PORT_POWER ?= signoff/lupine_port.toml
MEASURE_SAR_POWER ?= signoff/lupine_sar.toml
measures: measures-port measures-sar

port_measures = $(measure_env) MEASURE_DESIGN=lupine_port MEASURE_DEF=$(MEASURE_PORT_DEF) MEASURE_SDC=$(MEASURE_PORT_SDC) \
	MEASURE_SPEF="$(MEASURE_PORT_SPEF)" MEASURE_CORNER=$(MEASURE_POWER_CORNER) IR_MAX_PCT=0.5 $(1) \
	$(OPENROAD) -no_init -exit -threads $(MEASURE_THREADS) scripts/measures.tcl

measures-port:
	mkdir -p $(MEASURE)/measures/lupine_port
	$(call port_measures,MEASURE_POWER_CONFIGURATION=$(MEASURE_PORT_POWER) MEASURE_OUT=$(MEASURE)/measures/lupine_port \
		MEASURE_POWER_OUT=$(MEASURE)/measures/lupine_port/power.txt) > $(MEASURE)/measures/lupine_port/measures.log 2>&1; \
		$(call measure_verdict,$(MEASURE)/measures/lupine_port/measures.log,measures)

measures-sar:
	mkdir -p $(MEASURE)/measures/lupine_sar
	$(measure_env) MEASURE_DESIGN=lupine_sar MEASURE_DEF=$(MEASURE_SAR_DEF) MEASURE_SDC=$(MEASURE_SAR_SDC_func) \
		MEASURE_LEFS="$(MEASURE_MACRO_LEF) $(MEASURE_PORT_DIR)/lupine_port.lef" \
		MEASURE_LIBS=$(MEASURE_PORT_DIR)/lupine_port_$(MEASURE_POWER_CORNER).lib \
		MEASURE_SPEF="$(MEASURE_SAR_SPEF)" MEASURE_CORNER=$(MEASURE_POWER_CORNER) \
		MEASURE_BLOCK_POWER=$(MEASURE)/measures/lupine_port/power.txt IR_MAX_PCT=2.0 \
		MEASURE_POWER_CONFIGURATION=$(MEASURE_SAR_POWER) MEASURE_OUT=$(MEASURE)/measures/lupine_sar \
		$(OPENROAD) -no_init -exit -threads $(MEASURE_THREADS) scripts/measures.tcl \
		> $(MEASURE)/measures/lupine_sar/measures.log 2>&1; \
		$(call measure_verdict,$(MEASURE)/measures/lupine_sar/measures.log,measures)

# the bad input: the partition fed at a point that lies on none of its straps, outside its die
measures-fault:
	mkdir -p $(MEASURE)/measures/fault
	printf '[power]\nsources.VDD = [["M6", -1.0, -1.0]]\n' > $(MEASURE)/measures/fault/power.toml
	$(call port_measures,MEASURE_POWER_CONFIGURATION=$(MEASURE)/measures/fault/power.toml \
		MEASURE_OUT=$(MEASURE)/measures/fault) > $(MEASURE)/measures/fault/measures.log 2>&1; \
		$(call measure_fault,$(MEASURE)/measures/fault/measures.log,measures,feed point .* lies on no M6 wire of VDD)
