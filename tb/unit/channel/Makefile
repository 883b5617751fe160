# Channel unit benches

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/channel/unit
CORE := $(ROOT)/rtl/core
VERILATOR_FLAGS := --binary -Wall -Wno-fatal --timing -j 4 --assert
CODEC_SOURCES := $(CORE)/secded_pkg.sv $(CORE)/secded_encoder.sv $(CORE)/secded_decoder.sv codec_tb.sv

.PHONY: all codec codec_bad

all: codec channel

$(BUILD)/codec/Vcodec_tb: $(CODEC_SOURCES)
	mkdir -p $(BUILD)/codec
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/codec --top-module codec_tb $(CODEC_SOURCES)

codec: $(BUILD)/codec/Vcodec_tb
	python3 codec_vectors.py $(BUILD)/codec/vectors.hex
	$(BUILD)/codec/Vcodec_tb +vectors=$(BUILD)/codec/vectors.hex

# Show that the bench fails on a spoiled expected value
codec_bad: $(BUILD)/codec/Vcodec_tb
	python3 codec_vectors.py --corrupt $(BUILD)/codec/vectors_bad.hex
	! $(BUILD)/codec/Vcodec_tb +vectors=$(BUILD)/codec/vectors_bad.hex

# Channel bench against the model
CHANNEL_SOURCES := $(CORE)/awg_pkg.sv $(CORE)/secded_pkg.sv $(CORE)/awg_channel_pkg.sv \
	$(CORE)/secded_encoder.sv $(CORE)/secded_decoder.sv $(CORE)/sram_1rw.sv $(CORE)/sram_2p.sv \
	$(CORE)/awg_channel_commit.sv $(CORE)/awg_channel_sequencer.sv $(CORE)/awg_channel_funnel.sv \
	$(CORE)/awg_channel.sv channel_tb.sv
CASES := $(BUILD)/cases
RANDOM_CASES ?= 6

.PHONY: channel channel_bin channel_cases channel_bad

$(BUILD)/channel/Vchannel_tb: $(CHANNEL_SOURCES)
	mkdir -p $(BUILD)/channel
	verilator $(VERILATOR_FLAGS) -Wno-UNUSEDPARAM --Mdir $(BUILD)/channel --top-module channel_tb $(CHANNEL_SOURCES)

channel_bin: $(BUILD)/channel/Vchannel_tb

channel_cases:
	python3 channel_cases.py $(CASES) --random $(RANDOM_CASES)

channel: channel_bin channel_cases
	./run_channel.sh $(BUILD)/channel/Vchannel_tb $(CASES)

# Show that the bench fails on a spoiled word and event, and on a spoiled trigger condition
channel_bad: channel_bin
	python3 channel_cases.py --spoil $(BUILD)/spoiled
	! ./run_channel.sh $(BUILD)/channel/Vchannel_tb $(BUILD)/spoiled/word
	! ./run_channel.sh $(BUILD)/channel/Vchannel_tb $(BUILD)/spoiled/condition

# Same cases in Icarus, four-state
.PHONY: channel_icarus

$(BUILD)/icarus/channel_tb.vvp: $(CHANNEL_SOURCES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $@ -s channel_tb $(CHANNEL_SOURCES)

channel_icarus: $(BUILD)/icarus/channel_tb.vvp channel_cases
	./run_channel.sh "vvp -n $(BUILD)/icarus/channel_tb.vvp" $(CASES)
