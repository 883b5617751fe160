# Unit tests of the C library against the fake board and a fake of libftdi1

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LIBRARY := $(abspath $(HERE)/..)
ROOT := $(abspath $(HERE)/../../..)

# Take a relative C_BUILD from the repository root, wherever make runs
C_BUILD ?= build/c
BUILD := $(if $(filter /%,$(C_BUILD)),$(C_BUILD),$(ROOT)/$(C_BUILD))
OUT := $(BUILD)/tests

# Halt at the first sanitizer report, UndefinedBehaviorSanitizer included
SANITIZER_FLAGS := -fsanitize=address,undefined -fno-sanitize-recover=all -fno-omit-frame-pointer -g
CC := cc
CFLAGS := -std=c11 -O2 -Wall -Wextra -Werror $(SANITIZER_FLAGS)
CPPFLAGS := -I$(LIBRARY)/include -I$(ROOT)/host/include -I$(HERE) -MMD -MP
LDFLAGS := $(SANITIZER_FLAGS)

# The device back end is compiled against the libftdi1 header and linked with the fake of its calls
FTDI_CFLAGS = $(shell pkg-config --cflags libftdi1)

LIBRARY_SOURCES := $(notdir $(wildcard $(LIBRARY)/src/*.c))
TEST_SOURCES := runner.c bench.c fake_ftdi.c test_frames.c test_port.c test_subsystem.c test_records.c \
	test_trace.c test_retrain.c test_unplug.c test_device.c
OBJECTS := $(addprefix $(OUT)/library/,$(LIBRARY_SOURCES:.c=.o)) $(addprefix $(OUT)/obj/,$(TEST_SOURCES:.c=.o))

export ASAN_OPTIONS := halt_on_error=1:abort_on_error=0:detect_leaks=1
export UBSAN_OPTIONS := halt_on_error=1:print_stacktrace=1

.PHONY: test build check-libftdi clean

test: $(OUT)/holm_awg_tests
	@echo "ctests: running $<"
	$(OUT)/holm_awg_tests

build: $(OUT)/holm_awg_tests

check-libftdi:
	@pkg-config --exists libftdi1 || { echo "ctests: FAIL pkg-config does not find libftdi1, whose header the device back end needs; install the apt package libftdi1-dev"; exit 1; }

$(OUT)/library/%.o: $(LIBRARY)/src/%.c | check-libftdi
	@mkdir -p $(@D)
	$(CC) $(CPPFLAGS) $(FTDI_CFLAGS) $(CFLAGS) -c $< -o $@

$(OUT)/obj/%.o: $(HERE)/%.c | check-libftdi
	@mkdir -p $(@D)
	$(CC) $(CPPFLAGS) $(FTDI_CFLAGS) $(CFLAGS) -c $< -o $@

$(OUT)/holm_awg_tests: $(OBJECTS)
	$(CC) $(LDFLAGS) $^ -lm -o $@

clean:
	rm -rf $(OUT)

-include $(wildcard $(OUT)/library/*.d $(OUT)/obj/*.d)
