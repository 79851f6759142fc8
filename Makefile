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

# whole runs, the partition first, since the top reads the partition's views and its report; then the project's own
# measurements on the final layouts
signoff: signoff-port signoff-sar measure-final

signoff-port: route-port
	$(SIGNOFF) run signoff/lupine_port.toml

# the top's layout takes one repair round on sign-off's own parasitics of it before its whole run
signoff-sar: signoff-port route-sar
	$(SIGNOFF) run signoff/lupine_sar.toml --only slack --out $(BUILD)/signoff/lupine_sar
	$(MAKE) SAR_ECO=1 route-sar
	$(SIGNOFF) run signoff/lupine_sar.toml

.PHONY: measure-final
measure-final: route-port route-sar
	$(MAKE) measure control-outputs MEASURE_STAGE=final

# the hand-off views of each level: GDS, LEF, Liberty per corner, netlist, parasitics and constraints
HANDOFF = $(BUILD)/handoff

.PHONY: handoff
handoff: route-port route-sar $(PORT_VIEWS_ALL) $(SAR_VIEWS_ALL)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lupine_port $(HANDOFF)/lupine_sar
	cp $(PNR_ROOT)/lupine_port/final.gds $(PNR_ROOT)/lupine_port/final.v $(PNR_ROOT)/lupine_port/final.spef \
	   $(PNR_ROOT)/lupine_port/lupine_port.lef $(PNR_ROOT)/lupine_port/lupine_port_*.lib \
	   constraints/lupine_port/func.sdc constraints/lupine_port/shift.sdc $(HANDOFF)/lupine_port/
	cp $(PNR_ROOT)/lupine_sar/final.gds $(PNR_ROOT)/lupine_sar/final.v $(PNR_ROOT)/lupine_sar/final.spef \
	   $(SAR_VIEWS_ALL) constraints/lupine_sar/func.sdc constraints/lupine_sar/shift.sdc $(HANDOFF)/lupine_sar/

# constraints and taps before routing, the partition on its placed layout and the top on its synthesized netlist
# with the placed partition's views
early: early-port early-sar

early-port: $(PLACED_PORT).def
	$(SIGNOFF) run signoff/lupine_port.toml --early $(PLACED_PORT).def

PORT_PLACED_VIEW_DIR = $(PNR_ROOT)/lupine_port/placed_views

early-sar: $(SYN_SAR_NETLIST) $(PORT_PLACED_VIEWS)
	$(SIGNOFF) run signoff/lupine_sar.toml --early $(SYN_SAR_NETLIST) -D port_views=$(PORT_PLACED_VIEW_DIR)

# the partition is tested where it stands in the top's bench; each run of one configuration has its own folder
bench-port:
	$(SIGNOFF) run signoff/lupine_port.toml --only lock,design,bench,mutants

bench-sar:
	$(SIGNOFF) run signoff/lupine_sar.toml --only lock,design,bench,mutants

.PHONY: coverage coverage-port coverage-sar
coverage: coverage-port coverage-sar

coverage-port:
	$(SIGNOFF) run signoff/lupine_port.toml --only coverage --out $(BUILD)/signoff/lupine_port.coverage

coverage-sar:
	$(SIGNOFF) run signoff/lupine_sar.toml --only coverage --out $(BUILD)/signoff/lupine_sar.coverage

# the scan chains of the placed partition shift, and a chain cut one flop short is seen to fail
.PHONY: scan-shift-placed
scan-shift-placed: $(PLACED_PORT).v
	$(MAKE) scan-shift-port scan-shift-fault MEASURE_STAGE=5_place

# the landing check, one step after another, which .ci/run runs in lanes side by side
ci: bench-port bench-sar coverage-port coverage-sar place-port synth-sar equiv-port check-placed-port early-port \
	early-sar control-outputs control-outputs-fault bench-sim scan-shift-placed
