# C library of the host port

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../..)

# Take a relative C_BUILD from the repository root, wherever make runs
C_BUILD ?= build/c
BUILD := $(if $(filter /%,$(C_BUILD)),$(C_BUILD),$(ROOT)/$(C_BUILD))

SANITIZE ?= 0
ifeq ($(SANITIZE),1)
OUT := $(BUILD)/sanitize
SANITIZER_FLAGS := -fsanitize=address,undefined -fno-omit-frame-pointer -g
else
OUT := $(BUILD)
SANITIZER_FLAGS :=
endif

CC := cc
CFLAGS := -std=c11 -O2 -Wall -Wextra -Werror $(SANITIZER_FLAGS)
CPPFLAGS := -I$(HERE)/include -I$(ROOT)/host/include -MMD -MP
LDFLAGS := $(SANITIZER_FLAGS)

# The device back end needs libftdi1, and a build without it fails
FTDI_CFLAGS = $(shell pkg-config --cflags libftdi1)
FTDI_LIBS = $(shell pkg-config --libs libftdi1)

LIBRARY_SOURCES := awg.c port.c records.c trace.c simulation.c device.c
LIBRARY_OBJECTS := $(addprefix $(OUT)/obj/,$(LIBRARY_SOURCES:.c=.o))
FAKE_OBJECTS := $(OUT)/obj/fake.o
EXAMPLE_OBJECTS := $(OUT)/obj/example.o

.PHONY: all test check-libftdi clean

all: $(OUT)/libholm_awg.a $(OUT)/libholm_awg_fake.a $(OUT)/holm_awg_example
	@echo "clib: library, fake and example in $(OUT)"

# Unit tests, built with the sanitizers into $(C_BUILD)/tests
test:
	$(MAKE) -C tests C_BUILD=$(C_BUILD)

check-libftdi:
	@pkg-config --exists libftdi1 || { echo "clib: FAIL pkg-config does not find libftdi1, which the device back end needs; install the apt package libftdi1-dev"; exit 1; }

$(OUT)/obj/device.o: $(HERE)/src/device.c | check-libftdi
	@mkdir -p $(@D)
	$(CC) $(CPPFLAGS) $(FTDI_CFLAGS) $(CFLAGS) -c $< -o $@

$(OUT)/obj/%.o: $(HERE)/src/%.c
	@mkdir -p $(@D)
	$(CC) $(CPPFLAGS) $(CFLAGS) -c $< -o $@

$(OUT)/obj/example.o: $(HERE)/examples/example.c
	@mkdir -p $(@D)
	$(CC) $(CPPFLAGS) $(CFLAGS) -c $< -o $@

$(OUT)/libholm_awg.a: $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(OUT)/libholm_awg_fake.a: $(FAKE_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(OUT)/holm_awg_example: $(EXAMPLE_OBJECTS) $(OUT)/libholm_awg_fake.a $(OUT)/libholm_awg.a | check-libftdi
	$(CC) $(LDFLAGS) $^ $(FTDI_LIBS) -lm -o $@

clean:
	rm -rf $(OUT)/obj $(OUT)/libholm_awg.a $(OUT)/libholm_awg_fake.a $(OUT)/holm_awg_example

-include $(wildcard $(OUT)/obj/*.d)
