FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SDC_HELPER_DIR ?= /opt/signoff

comma := ,
empty :=
space := $(empty) $(empty)

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYN_THREADS ?= 8

# slow corner, RVT ahead of LVT; SLVT only where a path is shown to need it
SLOW_LIBS := $(foreach vt,RVT LVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib

# the placer's repair may take SLVT cells, so equivalence reads all three
CHECK_LIBS := $(SLOW_LIBS) $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# the kit's own bars, the scan flops that the layout flow swaps in, and DFFHQx4, which has no scan twin
SYN_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

design_files = $(foreach pattern,$(shell jq -r '.files[]' designs/$(1).json),$(wildcard $(pattern)))

SYN_PORT_DIR ?= $(BUILD)/syn/lupine_port
SYN_PORT_FILES ?= $(call design_files,lupine_port)
SYN_PORT_SDC ?= constraints/lupine_port/func.sdc
SYN_PORT_PARAMETERS ?=

SYN_SAR_DIR ?= $(BUILD)/syn/lupine_sar
SYN_SAR_FILES ?= $(call design_files,lupine_sar)
SYN_SAR_SDC ?= constraints/lupine_sar/func.sdc

SYN_PORT_NETLIST := $(SYN_PORT_DIR)/lupine_port.v
SYN_SAR_NETLIST := $(SYN_SAR_DIR)/lupine_sar.v

synth_env = SYN_TOP='$(1)' SYN_OUT='$(2)' SYN_FILES='$(3)' SYN_SDC='$(4)' SYN_SDC_DIR='$(SDC_HELPER_DIR)' \
            SYN_LIBS='$(5)' SYN_LEFS='$(CELL_LEFS)' SYN_DONT_USE='$(SYN_DONT_USE)' SYN_THREADS='$(SYN_THREADS)' \
            SYN_BLACKBOX='$(6)' SYN_PARAMETERS='$(7)'

$(SYN_PORT_NETLIST): $(SYN_PORT_FILES) $(SYN_PORT_SDC) tools/synth.tcl tools/syn.mk designs/lupine_port.json
	rm -rf $(SYN_PORT_DIR)
	mkdir -p $(SYN_PORT_DIR)
	$(call synth_env,lupine_port,$(SYN_PORT_DIR),$(SYN_PORT_FILES),$(SYN_PORT_SDC),$(SLOW_LIBS),,$(SYN_PORT_PARAMETERS)) \
	  $(GATESYN) tools/synth.tcl > $(SYN_PORT_DIR)/synth.log 2>&1 || (tail -30 $(SYN_PORT_DIR)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(SYN_PORT_DIR)/synth.log

# the macro's Liberty goes last: the first library sets the units
$(SYN_SAR_NETLIST): $(SYN_SAR_FILES) $(SYN_SAR_SDC) tools/synth.tcl tools/syn.mk designs/lupine_sar.json
	rm -rf $(SYN_SAR_DIR)
	mkdir -p $(SYN_SAR_DIR)
	$(call synth_env,lupine_sar,$(SYN_SAR_DIR),$(SYN_SAR_FILES),$(SYN_SAR_SDC),$(SLOW_LIBS) $(MACRO_LIBS),lupine_port,) \
	  $(GATESYN) tools/synth.tcl > $(SYN_SAR_DIR)/synth.log 2>&1 || (tail -30 $(SYN_SAR_DIR)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(SYN_SAR_DIR)/synth.log

.PHONY: synth-port synth-sar
synth-port: $(SYN_PORT_NETLIST)
synth-sar: $(SYN_SAR_NETLIST)

# equivalence of the partition's placed netlist with its RTL, in functional mode: scan_en held at 0, and the scan
# outputs taken off both sides, since the chains drive them only in the netlist
EQ_PORT_DIR ?= $(BUILD)/eqcheck/lupine_port
EQ_PORT_NETLIST ?= $(PLACED_PORT_NETLIST)
EQ_WALL_S ?= 1800

.PHONY: equiv-port
equiv-port: $(SYN_PORT_NETLIST) $(EQ_PORT_NETLIST)
	rm -rf $(EQ_PORT_DIR)
	mkdir -p $(EQ_PORT_DIR)/reference $(EQ_PORT_DIR)/netlist
	$(GATESYN) ref --top lupine_port $(foreach library,$(SLOW_LIBS),--lib $(library)) \
	  $(foreach parameter,$(SYN_PORT_PARAMETERS),-G $(parameter)) --remove-port scan_out \
	  --findings $(EQ_PORT_DIR)/reference/findings.txt -o $(EQ_PORT_DIR)/reference/lupine_port.v $(SYN_PORT_FILES) \
	  > $(EQ_PORT_DIR)/reference.log 2>&1 || (tail -20 $(EQ_PORT_DIR)/reference.log; exit 1)
	tclsh tools/eqcheck/drop_port.tcl $(EQ_PORT_NETLIST) lupine_port scan_out $(EQ_PORT_DIR)/netlist/lupine_port.v
	cp -r $(SYN_PORT_DIR)/hints $(EQ_PORT_DIR)/hints
	sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(CHECK_LIBS))|" -e 's|@WALL@|$(EQ_WALL_S)|' \
	  -e "s|@X@|$$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_PORT_DIR)/reference/findings.txt && echo dont_care || echo free)|" \
	  tools/eqcheck/lupine_port.job > $(EQ_PORT_DIR)/job.yaml
	cd $$(realpath $(EQ_PORT_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; test $$status -eq 0

