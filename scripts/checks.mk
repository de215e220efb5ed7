# Project's own checks

CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_LEVELS := $(PART_DESIGN) $(TOP_DESIGN)
CHECK_PYTHON ?= python3

FLAT_RUNS := ss-func ss-shift ff-func ff-shift

.PHONY: scan-sim reset-check flat-timing flat-timing-placed vt-share clock-report $(addprefix flat-timing-,$(FLAT_RUNS)) \
  $(foreach level,$(CHECK_LEVELS),scan-sim-$(level) vt-share-$(level) clock-report-$(level))

# Stop a recipe when the tool layer is missing
need_tools = $(foreach name,$(1),$(if $(value $(name)),,$(error $(name) is not set: tools/checks.mk is missing)))

# Fail with the last lines of a log: $(call show_failure,LOG,TEXT)
define show_failure
{ status=$$?; echo "FAIL: $(2) (exit $$status), last lines of $(1):"; tail -n 20 $(1); exit 1; }
endef

# Scan shift
SCAN_STAGE ?= 3_place
SCAN_CELLS := $(CHECK_DIR)/cells.v
SCAN_MACRO_MODELS := $(filter-out %/ICGx1_ASAP7_75t_R.v,$(MODELS))

$(SCAN_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/cell_models.py $@

scan-sim: $(addprefix scan-sim-,$(CHECK_LEVELS))

# Write the stage's netlist, trace its chains and shift a pattern through them
$(addprefix scan-sim-,$(CHECK_LEVELS)): scan-sim-%: $(SCAN_CELLS)
	$(call need_tools,LAYOUT_SESSION NETLIST_SIM)
	@mkdir -p $(CHECK_DIR)/$*/scan
	@rm -f $(CHECK_DIR)/$*/scan/*
	@echo "scan-sim $*: writing the netlist of $(BUILD_DIR)/$*/$(SCAN_STAGE).odb"
	@$(call LAYOUT_SESSION,scripts/write_netlist.tcl,$(CHECK_DIR)/$*/scan/netlist.log,\
	  LEVEL=$* STAGE=$(SCAN_STAGE) BUILD_DIR=$(BUILD_DIR) NETLIST=$(CHECK_DIR)/$*/scan/$(SCAN_STAGE).v) \
	  || $(call show_failure,$(CHECK_DIR)/$*/scan/netlist.log,no netlist of $*)
	@status=0; $(CHECK_PYTHON) scripts/scan_chains.py $(CHECK_DIR)/$*/scan/$(SCAN_STAGE).v \
	  --out $(CHECK_DIR)/$*/scan $(SCAN_CHAIN_OPTIONS) | tee $(CHECK_DIR)/$*/scan/chains.log || status=$$?; \
	[ -f $(CHECK_DIR)/$*/scan/scan_dut.sv ] || exit 1; \
	printf '%s\n' $(SCAN_CELLS) $(if $(filter $(TOP_DESIGN),$*),$(CHECK_DIR)/$*/scan/partition_stub.sv,$(SCAN_MACRO_MODELS)) \
	  $(CHECK_DIR)/$*/scan/$(SCAN_STAGE).v $(CHECK_DIR)/$*/scan/scan_chains_pkg.sv $(CHECK_DIR)/$*/scan/scan_dut.sv \
	  scripts/scan_shift_tb.sv > $(CHECK_DIR)/$*/scan/files.f; \
	echo "scan-sim $*: shifting through every chain, log in $(CHECK_DIR)/$*/scan/sim.log"; \
	$(call NETLIST_SIM,$(CHECK_DIR)/$*/scan/files.f,scan_shift_tb,$(CHECK_DIR)/$*/scan/sim.log) || status=$$?; \
	grep -E '^chain |passed, .* failed|^SCAN SHIFT|ERROR' $(CHECK_DIR)/$*/scan/sim.log | head -n 200 || true; \
	if [ $$status -ne 0 ] || [ "$$(grep -c '^SCAN SHIFT PASS' $(CHECK_DIR)/$*/scan/sim.log)" -ne 1 ]; then \
	  echo "scan-sim $*: FAIL"; grep -h '^FAIL' $(CHECK_DIR)/$*/scan/chains.log; exit 1; fi; \
	echo "scan-sim $*: pass"

# Four-state reset
RESET_FILES ?= $(RTL) $(MODELS) tb/reset_check_tb.sv

reset-check:
	$(call need_tools,RTL_SIM)
	@mkdir -p $(CHECK_DIR)/reset
	@printf '%s\n' $(RESET_FILES) > $(CHECK_DIR)/reset/files.f
	@echo "reset-check: simulating from unknown state, log in $(CHECK_DIR)/reset/sim.log"
	@status=0; $(call RTL_SIM,$(CHECK_DIR)/reset/files.f,reset_check_tb,$(CHECK_DIR)/reset/sim.log) || status=$$?; \
	grep -E '^[0-9]+ ps:|^  [a-z_]+:|^RESET CHECK|^ERROR|^reset check' $(CHECK_DIR)/reset/sim.log | head -n 60 || true; \
	if [ $$status -ne 0 ] || [ "$$(grep -c '^RESET CHECK PASS' $(CHECK_DIR)/reset/sim.log)" -ne 1 ]; then \
	  echo "reset-check: FAIL"; exit 1; fi; \
	echo "reset-check: pass"

# Stream ports, a directed testbench from the interface specification
STREAM_DIR ?= $(CHECK_DIR)/stream
STREAM_FILES := $(RTL) $(MODELS) tests/directed/stream_ports_tb.sv
STREAM_ARGS = +vectors=$(STREAM_DIR)/vectors +period_ns=$(BENCH_PERIOD_NS)
STREAM_LINES := '^scenario |^  (pass|FAIL|cycle)|^       rule|^STREAM CHECK|^stream check|%Error|ERROR|FATAL'

# Pass a run only on a zero status and a single verdict line that passes:
# $(call stream_verdict,LOG,NAME)
define stream_verdict
grep -E $(STREAM_LINES) $(1) || true; \
if [ $$status -ne 0 ] || [ "$$(grep -c '^STREAM CHECK PASS' $(1))" -ne 1 ]; then \
  echo "stream-check $(2): FAIL (exit $$status), log in $(1)"; exit 1; fi; \
echo "stream-check $(2): pass"
endef

.PHONY: stream-check stream-check-verilator stream-check-simulator stream-vectors
stream-check:
	@failed=; for run in verilator simulator; do \
	  $(MAKE) --no-print-directory stream-check-$$run || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "stream-check: FAIL in$$failed"; exit 1; fi; \
	echo "stream-check: pass"

# Write the reports and expected readouts from the reference model
stream-vectors:
	@rm -rf $(STREAM_DIR)/vectors
	$(CHECK_PYTHON) tests/directed/stream_vectors.py --out $(STREAM_DIR)/vectors

stream-check-verilator: stream-vectors
	@rm -rf $(STREAM_DIR)/verilator && mkdir -p $(STREAM_DIR)/verilator
	@printf '%s\n' $(STREAM_FILES) > $(STREAM_DIR)/verilator/files.f
	@echo "stream-check verilator: building, log in $(STREAM_DIR)/verilator/build.log"
	@verilator --binary --timing -Wno-fatal -j $(CHECK_THREADS) --top-module stream_ports_tb \
	  -Mdir $(STREAM_DIR)/verilator/obj -f $(STREAM_DIR)/verilator/files.f > $(STREAM_DIR)/verilator/build.log 2>&1 \
	  || $(call show_failure,$(STREAM_DIR)/verilator/build.log,no stream check build)
	@echo "stream-check verilator: running, log in $(STREAM_DIR)/verilator/sim.log"
	@status=0; timeout $(CHECK_TIME_LIMIT) $(STREAM_DIR)/verilator/obj/Vstream_ports_tb $(STREAM_ARGS) \
	  > $(STREAM_DIR)/verilator/sim.log 2>&1 || status=$$?; \
	$(call stream_verdict,$(STREAM_DIR)/verilator/sim.log,verilator)

# The simulator takes the run's plusargs from its file list
stream-check-simulator: stream-vectors
	$(call need_tools,RTL_SIM)
	@rm -rf $(STREAM_DIR)/simulator && mkdir -p $(STREAM_DIR)/simulator
	@printf '%s\n' $(STREAM_FILES) $(STREAM_ARGS) > $(STREAM_DIR)/simulator/files.f
	@echo "stream-check simulator: running in four states, log in $(STREAM_DIR)/simulator/sim.log"
	@status=0; $(call RTL_SIM,$(STREAM_DIR)/simulator/files.f,stream_ports_tb,$(STREAM_DIR)/simulator/sim.log) \
	  || status=$$?; \
	$(call stream_verdict,$(STREAM_DIR)/simulator/sim.log,simulator)

# Reset ports and clock crossing, a directed testbench from the interface specification
RESET_PORTS_DIR ?= $(CHECK_DIR)/reset_ports
RESET_PORTS_FILES := $(RTL) $(MODELS) tests/directed/reset_ports_tb.sv
RESET_PORTS_SEED ?= 1
RESET_PORTS_ARGS = +vectors=$(RESET_PORTS_DIR)/vectors +period_ns=$(BENCH_PERIOD_NS) +seed=$(RESET_PORTS_SEED)
RESET_PORTS_LINES := '^scenario |^  (pass|FAIL|cycle)|^       rule|^measured: |^RESET PORTS CHECK|^reset ports check|^late synchronizer|%Error|ERROR|FATAL'

# Pass a run only on a zero status, one verdict line that passes and none
# that fails: $(call reset_ports_verdict,LOG,NAME)
define reset_ports_verdict
grep -E $(RESET_PORTS_LINES) $(1) || true; \
if [ $$status -ne 0 ] || [ "$$(grep -c '^RESET PORTS CHECK PASS' $(1))" -ne 1 ] \
  || grep -q '^RESET PORTS CHECK FAIL' $(1); then \
  echo "reset-ports-check $(2): FAIL (exit $$status), log in $(1)"; exit 1; fi; \
echo "reset-ports-check $(2): pass"
endef

.PHONY: reset-ports-check reset-ports-check-verilator reset-ports-check-simulator reset-ports-check-late reset-ports-vectors
reset-ports-check:
	@failed=; for run in verilator simulator late; do \
	  $(MAKE) --no-print-directory reset-ports-check-$$run || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "reset-ports-check: FAIL in$$failed"; exit 1; fi; \
	echo "reset-ports-check: pass"

# Write the reports and expected outputs from the reference model
reset-ports-vectors:
	@rm -rf $(RESET_PORTS_DIR)/vectors
	$(CHECK_PYTHON) tests/directed/reset_vectors.py --out $(RESET_PORTS_DIR)/vectors

# Start every register at a random value, as the simulator starts it unknown
reset-ports-check-verilator: reset-ports-vectors
	@rm -rf $(RESET_PORTS_DIR)/verilator && mkdir -p $(RESET_PORTS_DIR)/verilator
	@printf '%s\n' $(RESET_PORTS_FILES) > $(RESET_PORTS_DIR)/verilator/files.f
	@echo "reset-ports-check verilator: building, log in $(RESET_PORTS_DIR)/verilator/build.log"
	@verilator --binary --timing -Wno-fatal -j $(CHECK_THREADS) --x-assign unique --x-initial unique \
	  --top-module reset_ports_tb -Mdir $(RESET_PORTS_DIR)/verilator/obj -f $(RESET_PORTS_DIR)/verilator/files.f \
	  > $(RESET_PORTS_DIR)/verilator/build.log 2>&1 \
	  || $(call show_failure,$(RESET_PORTS_DIR)/verilator/build.log,no reset ports check build)
	@echo "reset-ports-check verilator: running, log in $(RESET_PORTS_DIR)/verilator/sim.log"
	@status=0; timeout $(CHECK_TIME_LIMIT) $(RESET_PORTS_DIR)/verilator/obj/Vreset_ports_tb $(RESET_PORTS_ARGS) \
	  +run=verilator +verilator+rand+reset+2 +verilator+seed+$(RESET_PORTS_SEED) \
	  > $(RESET_PORTS_DIR)/verilator/sim.log 2>&1 || status=$$?; \
	$(call reset_ports_verdict,$(RESET_PORTS_DIR)/verilator/sim.log,verilator)

# The simulator takes the run's plusargs from its file list
reset-ports-check-simulator: reset-ports-vectors
	$(call need_tools,RTL_SIM)
	@rm -rf $(RESET_PORTS_DIR)/simulator && mkdir -p $(RESET_PORTS_DIR)/simulator
	@printf '%s\n' $(RESET_PORTS_FILES) $(RESET_PORTS_ARGS) +run=simulator > $(RESET_PORTS_DIR)/simulator/files.f
	@echo "reset-ports-check simulator: running in four states, log in $(RESET_PORTS_DIR)/simulator/sim.log"
	@status=0; $(call RTL_SIM,$(RESET_PORTS_DIR)/simulator/files.f,reset_ports_tb,$(RESET_PORTS_DIR)/simulator/sim.log) \
	  || status=$$?; \
	$(call reset_ports_verdict,$(RESET_PORTS_DIR)/simulator/sim.log,simulator)

# Synchronizers that resolve late, by instance or at random from a seed
# (RESET_PORTS_LATE=+late_seed=N), in place of the RTL's sync_cell
RESET_PORTS_LATE_FILES := $(filter-out rtl/common/sync_cell.sv,$(RTL)) $(MODELS) tests/directed/sync_cell_late.sv \
  tests/directed/reset_ports_tb.sv
RESET_PORTS_LATE ?= +late_sync=u_config_crossing.u_request_sync
RESET_PORTS_LATE_SCENARIOS ?= release_at_call_drop

reset-ports-check-late: reset-ports-vectors
	@rm -rf $(RESET_PORTS_DIR)/late && mkdir -p $(RESET_PORTS_DIR)/late
	@printf '%s\n' $(RESET_PORTS_LATE_FILES) > $(RESET_PORTS_DIR)/late/files.f
	@echo "reset-ports-check late: building with the late synchronizer model, log in $(RESET_PORTS_DIR)/late/build.log"
	@verilator --binary --timing -Wno-fatal -j $(CHECK_THREADS) --x-assign unique --x-initial unique -DSYNC_CELL_LATE \
	  --top-module reset_ports_tb -Mdir $(RESET_PORTS_DIR)/late/obj -f $(RESET_PORTS_DIR)/late/files.f \
	  > $(RESET_PORTS_DIR)/late/build.log 2>&1 \
	  || $(call show_failure,$(RESET_PORTS_DIR)/late/build.log,no late synchronizer build)
	@echo "reset-ports-check late: running $(RESET_PORTS_LATE_SCENARIOS) with $(RESET_PORTS_LATE), log in $(RESET_PORTS_DIR)/late/sim.log"
	@status=0; timeout $(CHECK_TIME_LIMIT) $(RESET_PORTS_DIR)/late/obj/Vreset_ports_tb $(RESET_PORTS_ARGS) \
	  +run=verilator-late +scenarios=$(RESET_PORTS_LATE_SCENARIOS) $(RESET_PORTS_LATE) \
	  +verilator+rand+reset+2 +verilator+seed+$(RESET_PORTS_SEED) > $(RESET_PORTS_DIR)/late/sim.log 2>&1 || status=$$?; \
	$(call reset_ports_verdict,$(RESET_PORTS_DIR)/late/sim.log,late)

# Flat timing, one session a corner and mode: setup and hold at SS, hold at FF
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/$(TOP_DESIGN)/6_final.v
FLAT_PART_NETLIST ?= $(BUILD_DIR)/$(PART_DESIGN)/6_final.v
FLAT_TOP_SPEF ?= $(BUILD_DIR)/$(TOP_DESIGN)/6_final_@.spef
FLAT_PART_SPEF ?= $(BUILD_DIR)/$(PART_DESIGN)/6_final_@.spef
FLAT_PARASITICS ?= extracted
FLAT_CLOCKS ?= propagated
FLAT_DIR ?= $(CHECK_DIR)/flat
# A level may write one SPEF for all corners, without the corner in its name:
# $(call corner_file,PATH WITH @,CORNER)
corner_file = $(firstword $(wildcard $(subst @,$(2),$(1)) $(subst _@,,$(1))) $(subst @,$(2),$(1)))
flat_corner = $(word 1,$(subst -, ,$(1)))
flat_mode = $(word 2,$(subst -, ,$(1)))
flat_checks = $(if $(filter ss,$(call flat_corner,$(1))),setup hold,hold)

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@echo "flat-timing: pass, reports in $(FLAT_DIR)"

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(call need_tools,LAYOUT_SESSION)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$*.txt
	@echo "flat-timing: corner $(call flat_corner,$*), mode $(call flat_mode,$*), log in $(FLAT_DIR)/$*.log"
	@$(call LAYOUT_SESSION,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log,CORNER=$(call flat_corner,$*) \
	  MODE=$(call flat_mode,$*) CHECKS="$(call flat_checks,$*)" \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) \
	  TOP_SPEF=$(call corner_file,$(FLAT_TOP_SPEF),$(call flat_corner,$*)) \
	  PART_SPEF=$(call corner_file,$(FLAT_PART_SPEF),$(call flat_corner,$*)) \
	  PARASITICS=$(FLAT_PARASITICS) CLOCKS=$(FLAT_CLOCKS) REPORT=$(FLAT_DIR)/$*.txt) \
	  || { status=$$?; grep -E '^\[flat\]|^NOTE|^FAIL|^PASS|ERROR' $(FLAT_DIR)/$*.log || true; \
	       echo "flat-timing $*: FAIL (exit $$status)"; exit 1; }
	@grep -E '^\[flat\]|^NOTE|^PASS' $(FLAT_DIR)/$*.log

# Try the flat run on placed data, with parasitics estimated from the
# placement and ideal clocks, before the final netlists exist
FLAT_STAGE ?= 3_place
FLAT_PLACED := $(CHECK_DIR)/flat_$(FLAT_STAGE)

flat-timing-placed:
	$(call need_tools,LAYOUT_SESSION)
	@mkdir -p $(FLAT_PLACED)
	@for level in $(CHECK_LEVELS); do \
	  echo "flat-timing-placed: netlist and estimated parasitics of $$level $(FLAT_STAGE)"; \
	  $(call LAYOUT_SESSION,scripts/write_netlist.tcl,$(FLAT_PLACED)/$$level.netlist.log,\
	    LEVEL=$$level STAGE=$(FLAT_STAGE) BUILD_DIR=$(BUILD_DIR) NETLIST=$(FLAT_PLACED)/$$level.v) \
	    || $(call show_failure,$(FLAT_PLACED)/$$level.netlist.log,no netlist of $$level); \
	  $(call LAYOUT_SESSION,scripts/estimate_spef.tcl,$(FLAT_PLACED)/$$level.spef.log,\
	    LEVEL=$$level STAGE=$(FLAT_STAGE) BUILD_DIR=$(BUILD_DIR) SPEF=$(FLAT_PLACED)/$$level.spef) \
	    || $(call show_failure,$(FLAT_PLACED)/$$level.spef.log,no parasitics of $$level); \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_PLACED) \
	  FLAT_TOP_NETLIST=$(FLAT_PLACED)/$(TOP_DESIGN).v FLAT_PART_NETLIST=$(FLAT_PLACED)/$(PART_DESIGN).v \
	  FLAT_TOP_SPEF=$(FLAT_PLACED)/$(TOP_DESIGN).spef FLAT_PART_SPEF=$(FLAT_PLACED)/$(PART_DESIGN).spef \
	  FLAT_PARASITICS=estimated FLAT_CLOCKS=ideal

# SLVT share, from the stage's DEF or else its netlist
VT_STAGE ?= 6_final
VT_LIMIT ?= 32

vt-share: $(addprefix vt-share-,$(CHECK_LEVELS))

$(addprefix vt-share-,$(CHECK_LEVELS)): vt-share-%:
	@$(CHECK_PYTHON) scripts/vt_share.py $* --limit $(VT_LIMIT) \
	  $(firstword $(wildcard $(BUILD_DIR)/$*/$(VT_STAGE).def $(BUILD_DIR)/$*/$(VT_STAGE).v) $(BUILD_DIR)/$*/$(VT_STAGE).def)

# Clock insertion delay and skew, a session a corner
CLOCK_STAGE ?= 6_final
CLOCK_CORNERS ?= ss tt ff
CLOCK_SPEF ?= $(BUILD_DIR)/%/$(CLOCK_STAGE)_@.spef

clock-report: $(addprefix clock-report-,$(CHECK_LEVELS))

$(addprefix clock-report-,$(CHECK_LEVELS)): clock-report-%:
	$(call need_tools,LAYOUT_SESSION)
	@mkdir -p $(CHECK_DIR)/$*/clock $(BUILD_DIR)/$*/reports
	@rm -f $(BUILD_DIR)/$*/reports/clock.txt $(CHECK_DIR)/$*/clock/*.txt
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  echo "clock-report $*: corner $$corner, log in $(CHECK_DIR)/$*/clock/$$corner.log"; \
	  spef=$$(echo '$(subst %,$*,$(CLOCK_SPEF))' | sed "s/@/$$corner/"); \
	  [ -f $$spef ] || spef=$$(echo '$(subst %,$*,$(CLOCK_SPEF))' | sed "s/_@//"); \
	  $(call LAYOUT_SESSION,scripts/clock_report.tcl,$(CHECK_DIR)/$*/clock/$$corner.log,\
	    LEVEL=$* STAGE=$(CLOCK_STAGE) CORNER=$$corner BUILD_DIR=$(BUILD_DIR) SPEF=$$spef \
	    REPORT=$(CHECK_DIR)/$*/clock/$$corner.txt) || failed=1; \
	  grep -E '^NOTE|^FAIL' $(CHECK_DIR)/$*/clock/$$corner.log || true; \
	  if [ -f $(CHECK_DIR)/$*/clock/$$corner.txt ]; then \
	    sed '/^$$/q' $(CHECK_DIR)/$*/clock/$$corner.txt; \
	    cat $(CHECK_DIR)/$*/clock/$$corner.txt >> $(BUILD_DIR)/$*/reports/clock.txt; \
	    echo >> $(BUILD_DIR)/$*/reports/clock.txt; \
	  else grep -q '^FAIL' $(CHECK_DIR)/$*/clock/$$corner.log || tail -n 5 $(CHECK_DIR)/$*/clock/$$corner.log; \
	    failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock-report $*: FAIL"; exit 1; fi; \
	echo "clock-report $*: pass, report in $(BUILD_DIR)/$*/reports/clock.txt"

# Count each level's spare cells by kind
.PHONY: spare-use $(addprefix spare-use-,$(CHECK_LEVELS)) spare-use-eco
spare-use: $(addprefix spare-use-,$(CHECK_LEVELS))

$(addprefix spare-use-,$(CHECK_LEVELS)): spare-use-%:
	@mkdir -p $(CHECK_DIR)/$*
	$(CHECK_PYTHON) scripts/spare_use.py --def $(BUILD_DIR)/$*/6_final.def --out $(CHECK_DIR)/$*/spare_use.txt

# The pool must hold 1.5 times each kind that the ECO took from it
spare-use-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	$(CHECK_PYTHON) scripts/spare_use.py --def $(BUILD_DIR)/$(PART_DESIGN)/6_final.def \
	  --assignment $(ECO_LAYOUT)/spare_assignment.txt --out $(ECO_CHECK_DIR)/spare_use.txt

# The own checks of the ECO revision: the chains of its partition on the
# final netlist, the four-state reset check on the patched RTL, and flat
# timing of the base top with the ECO partition
ECO_CHECK_DIR := $(CHECK_DIR)/eco

.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory scan-sim-$(PART_DESIGN) BUILD_DIR=$(ECO_BUILD) SCAN_STAGE=6_final \
	  CHECK_DIR=$(ECO_CHECK_DIR)
	$(MAKE) --no-print-directory reset-check RESET_FILES="$(ECO_RTL) $(MODELS) tb/reset_check_tb.sv" \
	  CHECK_DIR=$(ECO_CHECK_DIR)
	$(MAKE) --no-print-directory flat-timing FLAT_PART_NETLIST=$(ECO_LAYOUT)/6_final.v \
	  FLAT_PART_SPEF=$(ECO_LAYOUT)/6_final_@.spef FLAT_DIR=$(ECO_CHECK_DIR)/flat
	$(MAKE) --no-print-directory spare-use-eco

# Run reports from the sign-off runs' folders
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
RUN_REPORT_DIR ?= $(BUILD_DIR)/reports
SIGNOFF_RUNS ?= $(foreach level,$(CHECK_LEVELS),$(level)-base $(level)-eco)
run_revision = $(lastword $(subst -, ,$(1)))

.PHONY: power-breakdown worst-paths worst-paths-flat worst-paths-flat-eco \
  $(addprefix power-breakdown-,$(SIGNOFF_RUNS)) $(addprefix worst-paths-,$(SIGNOFF_RUNS))

power-breakdown: $(addprefix power-breakdown-,$(SIGNOFF_RUNS))

# Split each run's power by kind, the top's partitions by their own run
$(addprefix power-breakdown-,$(SIGNOFF_RUNS)): power-breakdown-%:
	@$(CHECK_PYTHON) scripts/power_breakdown.py $(SIGNOFF_DIR)/$* \
	  $(if $(filter $(TOP_DESIGN)-%,$*),--block $(PART_DESIGN)=$(SIGNOFF_DIR)/$(PART_DESIGN)-$(call run_revision,$*)) \
	  --out $(RUN_REPORT_DIR)/power/$*.txt

worst-paths: $(addprefix worst-paths-,$(SIGNOFF_RUNS)) worst-paths-flat worst-paths-flat-eco

# List the worst paths of each sign-off run
$(addprefix worst-paths-,$(SIGNOFF_RUNS)): worst-paths-%:
	@$(CHECK_PYTHON) scripts/worst_paths.py signoff $(SIGNOFF_DIR)/$* --out $(RUN_REPORT_DIR)/paths/$*.txt

# List the worst paths of flat timing, after make flat-timing and make eco-checks
worst-paths-flat:
	@$(CHECK_PYTHON) scripts/worst_paths.py flat $(FLAT_DIR) --runs "$(FLAT_RUNS)" --title flat-base \
	  --out $(RUN_REPORT_DIR)/paths/flat-base.txt

worst-paths-flat-eco:
	@$(CHECK_PYTHON) scripts/worst_paths.py flat $(ECO_CHECK_DIR)/flat --runs "$(FLAT_RUNS)" --title flat-eco \
	  --out $(RUN_REPORT_DIR)/paths/flat-eco.txt
