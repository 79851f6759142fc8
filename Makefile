BUILD ?= build
SIGNOFF ?= signoff

include tools/syn.mk

# the router's flow takes the synthesized netlists, and hands back the placed partition
PNR_ROOT = $(BUILD)/pnr
PORT_NETLIST = $(SYN_PORT_NETLIST)
SAR_NETLIST = $(SYN_SAR_NETLIST)
include tools/pnr.mk
include tools/pnr_sar.mk
include scripts/measure.mk
include tools/sim.mk

PLACED_PORT = $(PNR_ROOT)/lupine_port/5_place
PLACED_PORT_NETLIST = $(PLACED_PORT).v
$(PLACED_PORT).v $(PLACED_PORT).def: $(PLACED_PORT).odb ;

ifneq ($(wildcard murphi/model.mk),)
include murphi/model.mk
else
.PHONY: model
model:
	@echo "model: murphi/model.mk is missing"
	@exit 1
endif

.PHONY: all synth place check signoff signoff-port signoff-sar early early-port early-sar bench-port bench-sar ci
all: synth

synth: synth-port synth-sar

place: place-port

check: check-placed-port

# whole runs, the partition first, since the top reads the partition's views and its report
signoff: signoff-port signoff-sar

signoff-port: $(PNR_ROOT)/lupine_port/final.def
	$(SIGNOFF) run signoff/lupine_port.toml

signoff-sar: signoff-port $(PNR_ROOT)/lupine_sar/final.def
	$(SIGNOFF) run signoff/lupine_sar.toml

# constraints and taps before routing, the partition on its placed layout and the top on its synthesized netlist
# with the placed partition's views
early: early-port early-sar

early-port: $(PLACED_PORT).def
	$(SIGNOFF) run signoff/lupine_port.toml --early $(PLACED_PORT).def

PORT_VIEWS = $(PNR_ROOT)/lupine_port

early-sar: $(SYN_SAR_NETLIST) $(foreach corner,slow typical fast,$(PORT_VIEWS)/lupine_port_$(corner).lib)
	$(SIGNOFF) run signoff/lupine_sar.toml --early $(SYN_SAR_NETLIST) -D port_views=$(PORT_VIEWS)

# the partition is tested where it stands in the top's bench
bench-port:
	$(SIGNOFF) run signoff/lupine_port.toml --only lock,design,bench

bench-sar:
	$(SIGNOFF) run signoff/lupine_sar.toml --only lock,design,bench,mutants

# the landing check, one step after another, which .ci/run runs in lanes side by side
ci: bench-port bench-sar place-port synth-sar equiv-port check-placed-port early-port early-sar
