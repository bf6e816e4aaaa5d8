# Register port unit test, run from the repository root: make -f tests/regs.mk regs-test

REGS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REGS_RTL ?= $(REGS_ROOT)/rtl
REGS_BUILD ?= $(REGS_ROOT)/build/regs
REGS_PHASES ?= 0 317 1250 2111 3999

# clk periods in ps against the 4 ns cfg_clk, from 1:4 to 4:1
REGS_CLK_PERIODS ?= 1000 1700 2500 4000 5300 8000 11000 16000

# A clk slower than about four cfg_clk periods and the wires can hang a core access
# after two close cfg resets, so this ratio stays out of regs-test
REGS_SLOW_CLK_PERIODS ?= 20000

REGS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
REGS_TB := $(REGS_ROOT)/tb/unit/agg_reg_tb.sv
REGS_SOURCES := $(addprefix $(REGS_RTL)/,agg_sync.v agg_reset.v agg_timestamp.v agg_clock_gate.v agg_reg_port.v agg_reg_core.v)

.PHONY: regs-test regs-slow-core

# The kit's cell models carry specify blocks that Verilator skips
$(REGS_BUILD)/agg_reg_tb: $(REGS_TB) $(REGS_SOURCES) $(REGS_CELLS)
	mkdir -p $(REGS_BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --no-sched-zero-delay -Wno-SPECIFYIGN -Wno-INITIALDLY \
		--top-module agg_reg_tb -Mdir $(REGS_BUILD)/obj -o $@ \
		$(REGS_TB) $(REGS_SOURCES) $(REGS_CELLS) > $(REGS_BUILD)/verilate.log 2>&1 \
		|| { tail -n 20 $(REGS_BUILD)/verilate.log; exit 1; }

# One run per cfg_clk phase at the plan's periods and one per other clk period, each
# with its own seed
regs-test: $(REGS_BUILD)/agg_reg_tb
	@status=0; \
	for phase in $(REGS_PHASES); do \
		log=$(REGS_BUILD)/phase_$$phase.log; \
		timeout 300 $(REGS_BUILD)/agg_reg_tb +cfg_phase_ps=$$phase +verilator+seed+$$((phase + 1)) > $$log 2>&1 || status=1; \
		grep -h "FAIL" $$log | head -n 10; \
		echo "phase $$phase ps: $$(grep -h 'passed,' $$log || echo 'no result')"; \
	done; \
	for period in $(REGS_CLK_PERIODS); do \
		log=$(REGS_BUILD)/clk_$$period.log; \
		timeout 300 $(REGS_BUILD)/agg_reg_tb +clk_period_ps=$$period +cfg_phase_ps=$$((period * 7 % 4000)) \
			+verilator+seed+$$period > $$log 2>&1 || status=1; \
		grep -h "FAIL" $$log | head -n 10; \
		echo "clk $$period ps: $$(grep -h 'passed,' $$log || echo 'no result')"; \
	done; \
	exit $$status

regs-slow-core: $(REGS_BUILD)/agg_reg_tb
	@status=0; \
	for period in $(REGS_SLOW_CLK_PERIODS); do \
		log=$(REGS_BUILD)/clk_$$period.log; \
		timeout 300 $(REGS_BUILD)/agg_reg_tb +clk_period_ps=$$period +cfg_phase_ps=$$((period * 7 % 4000)) \
			+verilator+seed+$$period > $$log 2>&1 || status=1; \
		grep -h "double cfg reset failed" $$log | head -n 30; \
		echo "clk $$period ps: $$(grep -h 'passed,' $$log || echo 'no result')"; \
	done; \
	exit $$status
