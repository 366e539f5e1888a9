ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/rtlA/smoke
LANES ?= 4
SOURCES := $(wildcard $(ROOT)/rtl/*.v) $(ROOT)/tb/fakeram_256x64.v ICGx1_ASAP7_75t_R.v smoke_tb.sv
BINARY := $(BUILD)/lanes$(LANES)/Vsmoke_tb
TESTS := sweep stall held events reset ring

$(BINARY): $(SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module smoke_tb \
	  -GLANES=$(LANES) -Mdir $(dir $@) $(SOURCES)

$(TESTS): $(BINARY)
	$(BINARY) +test=$@

all: $(TESTS)

.PHONY: all $(TESTS)
