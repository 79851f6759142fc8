POPPY ?= poppy
SIM_THREADS ?= 4
SIM_DIR ?= $(BUILD)/measure/control_outputs
SIM_CELL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
sim_rtl_files = $(foreach pattern,$(shell jq -r '.files[]' designs/lupine_sar.json),$(wildcard $(pattern)))
sim_cell_files = $(foreach family,INVBUF SIMPLE AO OA SEQ,$(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_$(family)_RVT_TT_*.v))

# four states from an unknown start, the kit's cells for the wrappers' instances, timing checks off
sim_run = mkdir -p $(1) && \
	{ printf '%s\n' $(2) model/fakeregfile_128x64.sv model/cells/ICGx1_ASAP7_75t_R.sv; \
	  printf -- '-v %s\n' $(sim_cell_files); echo tools/sim/control_outputs_bench.sv; } > $(1)/files.f && \
	$(POPPY) sim -f $(1)/files.f -nospecify --top control_outputs_bench --seed 1 --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) --cache $(1)/cache > $(1)/run.log 2>&1; \
	status=$$?; grep -h '^control outputs\|^ERROR\|^FATAL' $(1)/run.log

.PHONY: control-outputs control-outputs-fault

# no control output of the top unknown after reset, with no port provisioned and with all eight
control-outputs:
	@test -n "$(sim_cell_files)" || { echo "control outputs: no cell models in $(SIM_CELL_DIR)"; exit 1; }
	$(call sim_run,$(SIM_DIR),$(sim_rtl_files)); exit $$status

# the bad input: the AXI slave with the reset of axi_bvalid taken out; this target passes only when the run fails
control-outputs-fault:
	mkdir -p $(SIM_DIR)/fault
	sed "/if (!reset_n) begin/,/end else begin/{/axi_bvalid <= 1'b0;/d}" rtl/top/sar_axi_slave.sv \
		> $(SIM_DIR)/fault/sar_axi_slave.sv
	! cmp -s rtl/top/sar_axi_slave.sv $(SIM_DIR)/fault/sar_axi_slave.sv
	$(call sim_run,$(SIM_DIR)/fault,$(filter-out rtl/top/sar_axi_slave.sv,$(sim_rtl_files)) \
		$(SIM_DIR)/fault/sar_axi_slave.sv); test $$status -ne 0

# the bench's runs in the simulator too, from one build, as sign-off runs them in Verilator
BENCH_SIM_DIR ?= $(BUILD)/measure/bench
BENCH_SIM_PERIOD ?= 0.8889

.PHONY: bench-sim
bench-sim:
	mkdir -p $(BENCH_SIM_DIR)
	{ printf '%s\n' $(sim_rtl_files) model/fakeregfile_128x64.sv model/cells/ICGx1_ASAP7_75t_R.sv; \
	  printf -- '-v %s\n' $(sim_cell_files); jq -r '.bench.files[]' designs/lupine_sar.json; } > $(BENCH_SIM_DIR)/files.f
	status=0; \
	for plusargs in $$(jq -r '.bench.plusargs[]' designs/lupine_sar.json | tr ' ' ','); do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ',=' '._'); \
	  $(POPPY) sim -f $(BENCH_SIM_DIR)/files.f -nospecify --timescale 1ns/1ps --top lupine_tb --seed 1 \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(BENCH_SIM_DIR)/cache \
	    $$(echo $$plusargs | tr ',' ' ') +period_ns=$(BENCH_SIM_PERIOD) > $(BENCH_SIM_DIR)/$$name.log 2>&1; \
	  if [ $$? -eq 0 ] && tail -1 $(BENCH_SIM_DIR)/$$name.log | grep -q '^BENCH PASS'; then echo "$$name pass"; \
	  else echo "$$name FAIL"; status=1; fi; \
	done; exit $$status
