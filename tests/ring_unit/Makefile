BUILD := ../../build/rtlB/ring_unit
RTL_DIR := ../../rtl
RTL := $(addprefix $(RTL_DIR)/,psw_synchronizer.v psw_reset_sync.v psw_core_reset.v psw_core_config.v psw_ring_node.v)

RUNS := nominal phase drift slow_core fast_ring near_equal
ARGS_nominal := +clk_ns=0.9435 +ring_ns=10 +ring_phase_ns=0.3 +seed=1 +verilator+seed+1
ARGS_phase := +clk_ns=0.9435 +ring_ns=10 +ring_phase_ns=4.71 +seed=2 +verilator+seed+2
ARGS_drift := +clk_ns=0.91 +ring_ns=10.4 +ring_phase_ns=7.2 +seed=3 +verilator+seed+3
ARGS_slow_core := +clk_ns=2.5 +ring_ns=10 +ring_phase_ns=1.1 +seed=4 +verilator+seed+4 +bounds=0
ARGS_fast_ring := +clk_ns=5 +ring_ns=3 +ring_phase_ns=0.7 +seed=5 +verilator+seed+5 +bounds=0
ARGS_near_equal := +clk_ns=9.7 +ring_ns=10 +ring_phase_ns=2.3 +seed=6 +verilator+seed+6 +bounds=0

.PHONY: all build $(RUNS)

all: $(RUNS)

build: $(BUILD)/Vring_unit_tb

$(BUILD)/Vring_unit_tb: ring_unit_tb.sv $(RTL)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-ZERODLY --x-initial unique --x-assign unique \
		--top-module ring_unit_tb -Mdir $(BUILD) -o Vring_unit_tb ring_unit_tb.sv $(RTL)

$(RUNS): build
	$(BUILD)/Vring_unit_tb $(ARGS_$@) +verilator+rand+reset+2 > $(BUILD)/$@.log
	grep -E '^(worst|UNIT|ERROR|bounds)' $(BUILD)/$@.log
	grep -q '^UNIT PASS' $(BUILD)/$@.log
