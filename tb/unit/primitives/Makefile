# Primitive model checks in both simulators

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/primitives
$(shell mkdir -p $(BUILD))
MODELS := $(addprefix $(ROOT)/tb/primitives/,DELAYG.sv IFS1P3BX.sv IFS1P3DX.sv OFS1P3BX.sv OFS1P3DX.sv BB.sv TRELLIS_IO.sv)

.PHONY: all verilator icarus fault

all: verilator icarus fault

$(BUILD)/verilator/primitives_tb: primitives_tb.sv $(MODELS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module primitives_tb \
	  -Mdir $(BUILD)/verilator -o primitives_tb primitives_tb.sv $(MODELS) > $(BUILD)/verilator_build.log 2>&1 \
	  || { tail -20 $(BUILD)/verilator_build.log; exit 1; }

# Pass only on the PASS line, so a crash or a time-out fails
verilator: $(BUILD)/verilator/primitives_tb
	$< | tee $(BUILD)/verilator.log
	grep -q "^PASS primitives_tb" $(BUILD)/verilator.log

icarus: primitives_tb.sv $(MODELS)
	iverilog -g2012 -s primitives_tb -o $(BUILD)/primitives_tb.vvp primitives_tb.sv $(MODELS)
	vvp -n $(BUILD)/primitives_tb.vvp | tee $(BUILD)/icarus.log
	grep -q "^PASS primitives_tb" $(BUILD)/icarus.log

# Take the time-0 level out of a copy of DELAYG and expect Verilator to see its output stay low
fault:
	mkdir -p $(BUILD)/fault
	sed 's/^      fork$$/      @(A);\n      fork/' $(ROOT)/tb/primitives/DELAYG.sv > $(BUILD)/fault/DELAYG.sv
	! cmp -s $(ROOT)/tb/primitives/DELAYG.sv $(BUILD)/fault/DELAYG.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module primitives_tb \
	  -Mdir $(BUILD)/fault/obj -o primitives_tb primitives_tb.sv $(BUILD)/fault/DELAYG.sv \
	  $(filter-out %/DELAYG.sv,$(MODELS)) > $(BUILD)/fault/build.log 2>&1
	$(BUILD)/fault/obj/primitives_tb > $(BUILD)/fault/run.log || true
	grep -q "FAIL zero-hold delay of a high input after 1.475 ns" $(BUILD)/fault/run.log
	grep -q "^FAIL primitives_tb" $(BUILD)/fault/run.log
	@echo "fault: the check caught a delay cell that waits for the first change of its input"
