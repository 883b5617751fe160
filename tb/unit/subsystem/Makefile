# Subsystem unit benches

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/subsystem
CORE := $(ROOT)/rtl/core
HERE := $(ROOT)/tb/unit/subsystem

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-ZERODLY \
  -Wno-WIDTH -Wno-BLKSEQ -Wno-INITIALDLY -Wno-SYNCASYNCNET
INTERPOLATOR := $(CORE)/awg_pkg.sv $(CORE)/halfband_pkg.sv $(CORE)/awg_interpolator.sv
TRIGGER := $(CORE)/awg_pkg.sv $(CORE)/awg_sub_pkg.sv $(CORE)/awg_trigger.sv
REGISTERS = $(CORE)/awg_pkg.sv $(CORE)/awg_sub_pkg.sv $(ROOT)/rtl/$(1)/clock_divider.sv $(CORE)/awg_registers.sv

# Whole subsystem in both versions of the wrappers
PACKAGES := $(addprefix $(CORE)/,secded_pkg.sv halfband_pkg.sv awg_pkg.sv awg_channel_pkg.sv awg_sub_pkg.sv)
UNITS := $(addprefix $(CORE)/,secded_encoder.sv secded_decoder.sv awg_channel_commit.sv awg_channel_funnel.sv \
  awg_channel_sequencer.sv awg_channel.sv awg_interpolator.sv awg_trigger.sv awg_registers.sv awg_subsystem.sv)
WRAPPERS = $(addprefix $(ROOT)/rtl/$(1)/,sram_1rw.sv sram_2p.sv clock_gate.sv clock_divider.sv)

.PHONY: all lint icarus interpolator interpolator-fail multipliers multipliers-fail trigger trigger-fail \
  registers registers-fail registers-map-fail subsystem subsystem-fail ooc

all: lint icarus interpolator interpolator-fail multipliers multipliers-fail trigger trigger-fail registers registers-fail \
  registers-map-fail subsystem subsystem-fail

# Compile the subsystem's own units in Icarus for the four-state run
icarus:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/interpolator.vvp -s awg_interpolator $(INTERPOLATOR)
	iverilog -g2012 -o $(BUILD)/icarus/trigger.vvp -s awg_trigger $(TRIGGER)
	iverilog -g2012 -o $(BUILD)/icarus/registers.vvp -s awg_registers $(call REGISTERS,core)
	@echo "icarus: interpolator, trigger conditioning and registers compile"

# Lint the subsystem with the silicon and the FPGA wrappers
lint:
	verilator --lint-only -Wall $(HERE)/lint_waivers.vlt $(PACKAGES) $(call WRAPPERS,core) $(UNITS) --top-module awg_subsystem
	verilator --lint-only -Wall $(HERE)/lint_waivers.vlt $(PACKAGES) $(call WRAPPERS,fpga) $(UNITS) --top-module awg_subsystem
	@echo "lint: awg_subsystem clean with both wrapper versions"

# Interpolator against the model's arithmetic
$(BUILD)/interpolator/obj/interpolator_tb: $(INTERPOLATOR) $(HERE)/interpolator_tb.sv
	mkdir -p $(BUILD)/interpolator
	$(VERILATOR) --top-module interpolator_tb -Mdir $(BUILD)/interpolator/obj -o interpolator_tb $^

interpolator: $(BUILD)/interpolator/obj/interpolator_tb
	python3 $(HERE)/interpolator_vectors.py $(BUILD)/interpolator/vectors
	$< +vectors=$(BUILD)/interpolator/vectors

interpolator-fail: $(BUILD)/interpolator/obj/interpolator_tb
	python3 $(HERE)/interpolator_vectors.py --corrupt $(BUILD)/interpolator/corrupt
	! $< +vectors=$(BUILD)/interpolator/corrupt
	@echo "interpolator-fail: the bench rejected the corrupted vectors as it should"

# Trigger latency, glitch filter, holdoff and sources
$(BUILD)/trigger/obj/trigger_tb: $(TRIGGER) $(HERE)/trigger_tb.sv
	mkdir -p $(BUILD)/trigger
	$(VERILATOR) --top-module trigger_tb -Mdir $(BUILD)/trigger/obj -o trigger_tb $^

trigger: $(BUILD)/trigger/obj/trigger_tb
	$<

trigger-fail: $(BUILD)/trigger/obj/trigger_tb
	! $< +extra_latency=1
	@echo "trigger-fail: the bench rejected a latency one cycle off as it should"

# Register port, map and channel requests, with each divider version
$(BUILD)/registers_%/obj/registers_tb: $(HERE)/registers_tb.sv $(CORE)/awg_pkg.sv $(CORE)/awg_sub_pkg.sv \
  $(CORE)/awg_registers.sv $(ROOT)/rtl/%/clock_divider.sv
	mkdir -p $(BUILD)/registers_$*
	$(VERILATOR) --top-module registers_tb -Mdir $(BUILD)/registers_$*/obj -o registers_tb \
	  $(call REGISTERS,$*) $(HERE)/registers_tb.sv

registers: $(BUILD)/registers_core/obj/registers_tb $(BUILD)/registers_fpga/obj/registers_tb
	$(BUILD)/registers_core/obj/registers_tb
	$(BUILD)/registers_fpga/obj/registers_tb

registers-fail: $(BUILD)/registers_core/obj/registers_tb
	! $< +access_cycles=3
	@echo "registers-fail: the bench rejected a wrong access latency as it should"

registers-map-fail: $(BUILD)/registers_core/obj/registers_tb
	! $< +unlisted_without_error
	@echo "registers-map-fail: the bench rejected the map without error responses as it should"

# Subsystem with the channels, against the model's interpolation, with each wrapper version
$(BUILD)/subsystem_%/obj/subsystem_tb: $(HERE)/subsystem_tb.sv $(PACKAGES) $(UNITS) $(call WRAPPERS,%)
	mkdir -p $(BUILD)/subsystem_$*
	$(VERILATOR) --top-module subsystem_tb -Mdir $(BUILD)/subsystem_$*/obj -o subsystem_tb \
	  $(PACKAGES) $(call WRAPPERS,$*) $(UNITS) $(HERE)/subsystem_tb.sv

subsystem: $(BUILD)/subsystem_core/obj/subsystem_tb $(BUILD)/subsystem_fpga/obj/subsystem_tb
	$(BUILD)/subsystem_core/obj/subsystem_tb +dump=$(BUILD)/subsystem_core/dump.txt
	python3 $(HERE)/subsystem_check.py $(BUILD)/subsystem_core/dump.txt
	$(BUILD)/subsystem_fpga/obj/subsystem_tb +dump=$(BUILD)/subsystem_fpga/dump.txt
	python3 $(HERE)/subsystem_check.py $(BUILD)/subsystem_fpga/dump.txt

subsystem-fail: subsystem
	! python3 $(HERE)/subsystem_check.py --corrupt $(BUILD)/subsystem_core/dump.txt
	@echo "subsystem-fail: the check rejected a corrupted output word as it should"

# Multiplier mapping in synth_ecp5
$(BUILD)/ooc/interpolator.json: $(INTERPOLATOR)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/synth.log -p "read_slang $(INTERPOLATOR) --top awg_interpolator; synth_ecp5 -nowidelut -top awg_interpolator -json $@; tee -o $(BUILD)/ooc/stat.txt stat"

multipliers: $(BUILD)/ooc/interpolator.json
	python3 $(HERE)/check_multipliers.py $< awg_interpolator

multipliers-fail: $(INTERPOLATOR)
	mkdir -p $(BUILD)/ooc
	yosys -q -p "read_slang $(INTERPOLATOR) --top awg_interpolator; synth_ecp5 -nodsp -nowidelut -top awg_interpolator -json $(BUILD)/ooc/nodsp.json"
	! python3 $(HERE)/check_multipliers.py $(BUILD)/ooc/nodsp.json awg_interpolator
	@echo "multipliers-fail: the check rejected the netlist without DSP blocks as it should"

# Out-of-context place and route, not part of CI
ooc: $(BUILD)/ooc/interpolator.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 53.3 --threads 1 \
	  --json $< --report $(BUILD)/ooc/report.json --log $(BUILD)/ooc/pnr.log
	grep -E "MULT18X18D|TRELLIS_FF|TRELLIS_COMB|Max frequency" $(BUILD)/ooc/pnr.log | tail -4
