# checks: the model, the testbench through sign-off, the early constraint
# runs and the floorplan targets; `make ci` is what CI runs
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS := model bench-top bench-tile mutants coverage-top coverage-tile four-state-reset four-state-reset-demo bank-reset bank-reset-demo stall-bench stall-bench-demo phase-bound phase-bound-demo tile-place top-synth early-tile early-top check-floorplan-tile check-floorplan-demo

.PHONY: ci test $(CHECKS)
test: model bench-top

model:
	python3 model/test_model.py

bench-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench-top

bench-tile:
	signoff run signoff/$(TILE).toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench-tile

mutants:
	signoff run signoff/$(TOP).toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants

# coverage runs in CI from RTL freeze on
coverage-top:
	signoff run signoff/$(TOP).toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/coverage-top

coverage-tile:
	signoff run signoff/$(TILE).toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/coverage-tile

early-tile: $(BUILD)/$(TILE)/3_place.odb
	signoff run signoff/$(TILE).toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/early-tile

early-top: $(BUILD)/$(TOP)/1_synth.v
	signoff run signoff/$(TOP).toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/early-top

# no control output unknown after a reset of minimum length, in Icarus with
# every register starting unknown
RESET_SIM := $(BUILD)/four_state_reset/sim

$(RESET_SIM): tb/reset/brookite_reset_x_tb.v $(TOP_RTL) $(wildcard tb/models/*.v)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s brookite_reset_x_tb $^

four-state-reset: $(RESET_SIM)
	vvp -n $(RESET_SIM)

# the same check on a design that is never reset must fail
four-state-reset-demo: $(RESET_SIM)
	! vvp -n $(RESET_SIM) +no_reset

# rst_n falling in mid-cycle during bank accesses and array writes, with no
# bank SRAM input changing between clk edges
BANK_RESET_SIM := $(BUILD)/bank_reset/sim

$(BANK_RESET_SIM): tb/reset/brookite_reset_bank_tb.v $(TOP_RTL) $(wildcard tb/models/*.v)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s brookite_reset_bank_tb $^

bank-reset: $(BANK_RESET_SIM)
	vvp -n $(BANK_RESET_SIM)

# one bank input moved between edges must fail
bank-reset-demo: $(BANK_RESET_SIM)
	! vvp -n $(BANK_RESET_SIM) +inject_glitch > $(BUILD)/bank_reset/demo.log
	grep "between resets: .* bank input changes between clk edges" $(BUILD)/bank_reset/demo.log

# The sustained run with stalls injected at random cycles beside the bank
# reads. The testbench's main process becomes one C++ function of some
# 290,000 lines, which the compiler takes over an hour to optimize at -Os, so
# the bench is built at -O0.
STALL_DIR := $(BUILD)/stall_bench
STALL_SIM := $(STALL_DIR)/sim
STALL_RUN := +test=stalls +bank_spacing=16 +stall_percent=9 +period_ns=8.695

$(STALL_SIM): tb/stalls/brookite_stall_tb.sv tb/brookite_dpd_tb.sv $(TOP_RTL) $(wildcard tb/models/*.v)
	@mkdir -p $(STALL_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module brookite_stall_tb \
	  -Mdir $(STALL_DIR) -o sim $^ > $(STALL_DIR)/build.log 2>&1

# $(1) plusargs, $(2) log; passes on a last line of BENCH PASS and no BENCH FAIL
stall_run = { $(STALL_SIM) $(1) > $(2) 2>&1; status=$$?; grep -E '^(fold|solve):|BENCH' $(2); \
  test $$status = 0 && ! grep -q 'BENCH FAIL' $(2) && grep -v '^- ' $(2) | tail -1 | grep -qx 'BENCH PASS'; }

stall-bench: $(STALL_SIM)
	$(call stall_run,$(STALL_RUN) +seed=1,$(STALL_DIR)/seed1.log)
	$(call stall_run,$(STALL_RUN) +seed=2,$(STALL_DIR)/seed2.log)

# bank reads alone, ten cycles apart on average, must fail the rate check
stall-bench-demo: $(STALL_SIM)
	! $(call stall_run,+test=stalls +bank_spacing=10 +stall_percent=0 +period_ns=8.695 +seed=1,$(STALL_DIR)/demo.log)
	grep 'fewer than one in eight' $(STALL_DIR)/demo.log

# the rotation phase of the tile never passes 20, by k-induction in Yosys;
# the demo asserts a bound of 19, which the phase reaches, and must fail
PHASE_BOUND_DIR := $(BUILD)/phase_bound
phase_bound_run = yosys -q -l $(PHASE_BOUND_DIR)/$(1).log -p 'read_slang $(2) -G MULTS_PER_TILE=$(or $(MULTS_PER_TILE),3) \
  --top brookite_rotation_control tb/formal/clock_gate_open.v rtl/tile/brookite_rotation_control.v \
  tb/formal/phase_bound.sv; script tb/formal/phase_bound.ys' > /dev/null

.PHONY: phase-bound phase-bound-demo
phase-bound:
	@mkdir -p $(PHASE_BOUND_DIR)
	$(call phase_bound_run,proof,)
	grep -q 'Induction step proven: SUCCESS' $(PHASE_BOUND_DIR)/proof.log
	@echo "PHASE BOUND PASS: the rotation phase never passes 20"

phase-bound-demo:
	@mkdir -p $(PHASE_BOUND_DIR)
	! $(call phase_bound_run,demo,-D PHASE_BOUND=19)
	grep -q 'model found for base case: FAIL' $(PHASE_BOUND_DIR)/demo.log

# every check as a make job with a log of its own, the long ones first
CI_DIR := $(BUILD)/ci
CI_LONG := tile-place top-synth mutants coverage-top coverage-tile bench-top bench-tile stall-bench

# The tile's synthesis and placement are the longest chain, so it and the
# checks on its results keep normal priority and the simulations fill the
# other cores at nice 10.
CI_CRITICAL := tile-place top-synth early-tile early-top check-floorplan-tile check-floorplan-demo

# A check on another check's product waits for it and takes the product as it
# stands (make -o), because two makes would otherwise run one stage at once.
# It fails unrun when that check failed, so that a stale product is never
# judged.
CI_PRODUCT_tile-place := $(BUILD)/$(TILE)/3_place.odb
CI_PRODUCT_top-synth := $(BUILD)/$(TOP)/1_synth.v

$(CI_DIR)/early-tile $(CI_DIR)/check-floorplan-tile $(CI_DIR)/check-floorplan-demo: $(CI_DIR)/tile-place
$(CI_DIR)/early-top: $(CI_DIR)/top-synth
$(CI_DIR)/four-state-reset-demo: $(CI_DIR)/four-state-reset
$(CI_DIR)/bank-reset-demo: $(CI_DIR)/bank-reset
$(CI_DIR)/stall-bench-demo: $(CI_DIR)/stall-bench

$(addprefix $(CI_DIR)/,$(CHECKS)): $(CI_DIR)/%:
	@start=$$(date +%s); result=pass; \
	for needed in $(foreach check,$(notdir $^),$(if $(CI_PRODUCT_$(check)),$(check))); do \
	  grep -q '^pass' $(CI_DIR)/$$needed || { echo "not run, since $$needed failed" > $@.log; result=FAIL; }; \
	done; \
	if [ $$result = pass ]; then \
	  $(if $(filter $*,$(CI_CRITICAL)),,nice -n 10) $(MAKE) --no-print-directory $* \
	    $(foreach check,$(notdir $^),$(addprefix -o ,$(CI_PRODUCT_$(check)))) > $@.log 2>&1 || result=FAIL; \
	fi; \
	echo "$$result $$(( $$(date +%s) - start ))" > $@

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(THREADS) $(addprefix $(CI_DIR)/,$(CI_LONG) $(filter-out $(CI_LONG),$(CHECKS))); \
	passed=0; failed=0; \
	for check in $(CHECKS); do \
	  cat $(CI_DIR)/$$check.log 2>/dev/null; \
	  result=FAIL; seconds=-; \
	  test -f $(CI_DIR)/$$check && read result seconds < $(CI_DIR)/$$check; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "check $$check: $$result ($$seconds s)"; \
	done; \
	echo "ci took $$(( $$(date +%s) - start )) s with $(THREADS) threads"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

# scan flush of the final netlists: every chain repeats its input one chain
# length later in shift mode, with cell models read from the kit's Liberty
SCAN_DIR := $(BUILD)/scan_flush
SCAN_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(SCAN_DIR)/cells.v: $(SCAN_LIB)
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIB); write_verilog -noattr $@"

$(SCAN_DIR)/tile/sim: tb/scan/brookite_scan_flush_tb.sv $(BUILD)/$(TILE)/6_final.v $(SCAN_DIR)/cells.v tb/models/sg13g2_slgcp_1.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --top-module brookite_scan_flush_tb \
	  -Mdir $(SCAN_DIR)/tile -o sim $^ > $(SCAN_DIR)/tile_build.log 2>&1

$(SCAN_DIR)/top/sim: tb/scan/brookite_scan_flush_tb.sv $(BUILD)/$(TOP)/6_final.v $(BUILD)/$(TILE)/6_final.v $(SCAN_DIR)/cells.v tb/models/sg13g2_slgcp_1.v $(wildcard tb/models/RM_*.v)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 -DLEVEL_TOP --top-module brookite_scan_flush_tb \
	  -Mdir $(SCAN_DIR)/top -o sim $^ > $(SCAN_DIR)/top_build.log 2>&1

chain_lengths = $(shell awk '/^chain [0-9]+ elements/ {printf " +length%s=%s", $$2, $$4}' $(BUILD)/$(1)/reports/scan_chains.txt)

.PHONY: scan-flush scan-flush-tile scan-flush-top scan-flush-demo
scan-flush: scan-flush-tile scan-flush-top

scan-flush-tile: $(SCAN_DIR)/tile/sim
	$< $(call chain_lengths,$(TILE))

scan-flush-top: $(SCAN_DIR)/top/sim
	$< $(call chain_lengths,$(TOP))

# expecting every chain one stage longer must fail
scan-flush-demo: $(SCAN_DIR)/tile/sim
	! $< $(call chain_lengths,$(TILE)) +offset=1

# clock insertion delay at every flop and SRAM clock pin, the tiles' flops
# through their views, and the cap_ and coef_ ports against neighbours
# clocked at the insertion limit; STAGE names the database
STAGE ?= 6_final
OWN_STA = LEVEL=$(1) STAGE=$(STAGE) CORNER=$(2) THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit

.PHONY: insertion-delay insertion-delay-demo port-neighbours flat-timing flat-timing-demo
insertion-delay:
	$(call OWN_STA,top,slow) scripts/insertion_delay.tcl
	$(call OWN_STA,top,fast) scripts/insertion_delay.tcl

# a limit under the tile's own tree must fail
insertion-delay-demo:
	! INSERTION_LIMIT=1.0 $(call OWN_STA,tile,slow) scripts/insertion_delay.tcl

port-neighbours:
	$(call OWN_STA,top,slow) scripts/port_neighbours.tcl
	$(call OWN_STA,top,fast) scripts/port_neighbours.tcl

flat-timing:
	sta -no_init -exit scripts/flat_timing.tcl

# the skew that the clk and cfg_clk pins may have, from the slack of the
# paths between the two domains
.PHONY: clock-skew-window clock-skew-window-demo
clock-skew-window:
	$(call OWN_STA,top,slow) scripts/clock_skew_window.tcl
	$(call OWN_STA,top,fast) scripts/clock_skew_window.tcl

# cfg_clk a whole clk period late must fail
clock-skew-window-demo:
	! CFG_CLK_TRAIL=8.695 $(call OWN_STA,top,slow) scripts/clock_skew_window.tcl

# five tiles' parasitics of six must fail the annotation check
flat-timing-demo:
	@mkdir -p $(BUILD)/flat
	! FLAT_TILES=5 sta -no_init -exit scripts/flat_timing.tcl > $(BUILD)/flat/demo.log 2>&1
	grep -q "drivers without parasitics at the slow corner" $(BUILD)/flat/demo.log

# the static IR drops of the last whole runs of both levels, added
IR_REPORTS := $(SIGNOFF_OUT)/tile-whole/report.json $(SIGNOFF_OUT)/top-whole/report.json

.PHONY: ir-drop-sum ir-drop-sum-demo
ir-drop-sum:
	python3 scripts/ir_drop_sum.py $(IR_REPORTS)

# drops of 0.1% and 3.0%, 3.1% together, must fail
ir-drop-sum-demo:
	@mkdir -p $(BUILD)/ir_demo
	echo '{"figures": {"ir_drop_pct": 0.1}}' > $(BUILD)/ir_demo/tile.json
	echo '{"figures": {"ir_drop_pct": 3.0}}' > $(BUILD)/ir_demo/top.json
	! python3 scripts/ir_drop_sum.py $(BUILD)/ir_demo/tile.json $(BUILD)/ir_demo/top.json

# every level from the committed files, both whole runs of the command with
# their figures recorded, and the project's own checks; each step runs
# whatever the others give
SIGNOFF_STEPS := signoff-tile signoff-top check-floorplan scan-flush insertion-delay port-neighbours flat-timing clock-skew-window ir-drop-sum

.PHONY: signoff signoff-tile signoff-top
signoff: flow
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "step $$step: pass"; \
	  else failed=$$((failed + 1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "$$failed steps failed"; \
	test $$failed = 0

signoff-tile:
	signoff run signoff/$(TILE).toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/tile-whole

signoff-top:
	signoff run signoff/$(TOP).toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/top-whole

# the hand-off views opened as integration opens them: both abstracts in
# OpenROAD, both streams in KLayout, the netlists linked against the kit and
# the tile's views, and each mode's constraints read on the netlist. A
# warning in any log fails, as a failed command does.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_WARNINGS := '^(Warning|Error|ERROR)|\[(WARNING|ERROR) '
HANDOFF_SHOWN := '^(brookite|build/|Warning|Error|ERROR|  [^ ])|\[(WARNING|ERROR) '

# $(1) log name, $(2) commands
handoff_open = ( { $(2); } > $(HANDOFF_CHECK)/$(1).log 2>&1; status=$$?; \
  grep -E $(HANDOFF_SHOWN) $(HANDOFF_CHECK)/$(1).log | head -20; \
  test $$status = 0 && ! grep -qE $(HANDOFF_WARNINGS) $(HANDOFF_CHECK)/$(1).log )

HANDOFF_OPENROAD := openroad -no_init -threads $(THREADS) -exit scripts/handoff_check.tcl
HANDOFF_STA := sta -no_init -exit scripts/handoff_check.tcl

.PHONY: handoff-check handoff-check-demo
handoff-check: handoff
	@mkdir -p $(HANDOFF_CHECK)
	$(call handoff_open,lef,CHECK=lef $(HANDOFF_OPENROAD))
	$(call handoff_open,gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) scripts/handoff_gds.py)
	$(call handoff_open,tile_supplies,CHECK=supplies LEVEL=tile CHECK_DIR=$(HANDOFF_CHECK) $(HANDOFF_OPENROAD) && yosys -q -s $(HANDOFF_CHECK)/tile_supplies.ys)
	$(call handoff_open,top_supplies,CHECK=supplies LEVEL=top CHECK_DIR=$(HANDOFF_CHECK) $(HANDOFF_OPENROAD) && yosys -q -s $(HANDOFF_CHECK)/top_supplies.ys)
	$(call handoff_open,tile_func,CHECK=netlist LEVEL=tile MODE=func $(HANDOFF_STA))
	$(call handoff_open,tile_shift,CHECK=netlist LEVEL=tile MODE=shift $(HANDOFF_STA))
	$(call handoff_open,top_func,CHECK=netlist LEVEL=top MODE=func $(HANDOFF_STA))
	$(call handoff_open,top_shift,CHECK=netlist LEVEL=top MODE=shift $(HANDOFF_STA))

# a top netlist with one cell renamed must fail to link
HANDOFF_DEMO := $(HANDOFF)/demo

handoff-check-demo: handoff
	@mkdir -p $(HANDOFF_CHECK) $(HANDOFF_DEMO)/top
	ln -sf $(CURDIR)/$(HANDOFF)/tile $(HANDOFF_DEMO)/
	ln -sf $(CURDIR)/$(HANDOFF)/top/$(TOP)_slow.lib $(CURDIR)/$(HANDOFF)/top/$(TOP).func.sdc $(HANDOFF_DEMO)/top/
	sed '0,/^ sg13g2_buf_8 /s// sg13g2_buf_9 /' $(HANDOFF)/top/$(TOP).v > $(HANDOFF_DEMO)/top/$(TOP).v
	! $(call handoff_open,demo,HANDOFF_DIR=$(HANDOFF_DEMO) CHECK=netlist LEVEL=top MODE=func $(HANDOFF_STA))
	grep -q "sg13g2_buf_9" $(HANDOFF_CHECK)/demo.log
