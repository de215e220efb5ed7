# CSI reconstructor and pairing correlator

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ss_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Sources, packages first
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
RTL_COMMON := $(call packages_first,$(sort $(wildcard rtl/common/*.sv)))
RTL_PART := $(call packages_first,$(sort $(wildcard rtl/part/*.sv)))
RTL_TOP := $(call packages_first,$(sort $(wildcard rtl/top/*.sv)))
RTL := $(RTL_COMMON) $(RTL_PART) $(RTL_TOP)
MODELS := $(sort $(wildcard tb/models/*.v))
TB := $(call packages_first,$(sort $(wildcard tb/*.sv)))

# A stamp holds the hashes of a stage's inputs and its settings, and is
# rewritten only when they change, so that stages follow content, not dates.
# STAMP_FILES adds inputs that exist only once the prerequisites are made.
define update_stamp
@mkdir -p $(@D)
@{ echo '$(STAMP_SETTINGS)'; sha256sum $(sort $(filter-out FORCE,$^)) $(STAMP_FILES); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Beside its stamp, a stage records the hashes of the files it wrote under
# the stamp's own hash, so that the hand-off can tell a current file by
# content alone: $(call record_outputs,STAMP,FILES)
define record_outputs
@bash scripts/stage_record.sh write $(1) $(2)
endef

.PHONY: FORCE help synth-part synth-top equiv-part equiv-part-placed cases bench bench-verilator bench-simulator lint
FORCE:

help:
	@echo "make lint | cases | bench | synth-part | synth-top | equiv-part | signoff | release | handoff"
	@echo "layout stages: see flow/flow.mk; tools and their versions: tools/README.rst"

include tools/tools.mk
include flow/flow.mk
-include tools/checks.mk
-include scripts/checks.mk

# Synthesis and equivalence
synth-part: build/csir_part/1_synth.v
synth-top: build/csir_top/1_synth.v
equiv-part: build/csir_part/equiv/passed
equiv-part-placed: build/csir_part/equiv_placed/passed

# Every level from synthesis to GDS, signed off, with the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# The release runs of both levels and revisions, after make signoff has built
# them and recorded their figures: one whole run at a time, each compared
# with runs/signoff.csv and failing on any open item
RELEASE_RUNS := csir_part:base csir_top:base csir_part:eco csir_top:eco
.PHONY: release
release:
	@mkdir -p build/release
	@failed=; for run in $(RELEASE_RUNS); do \
	  level=$${run%%:*}; variant=$${run##*:}; \
	  echo "== $$level $$variant"; \
	  signoff run signoff/$$level.toml -D variant=$$variant --release -j $$(nproc) \
	    > build/release/$$level-$$variant.log 2>&1 || failed="$$failed $$level-$$variant"; \
	  tail -1 build/release/$$level-$$variant.log; \
	done; \
	if [ -n "$$failed" ]; then echo "release runs failed:$$failed"; exit 1; fi

# Lint
# The clock gate's simulation model is a latch on purpose, so its latch
# warning is waived for the models alone.
lint:
	@mkdir -p build/lint
	printf '`verilator_config\nlint_off -rule LATCH -file "tb/models/*"\n' > build/lint/models.vlt
	verilator --lint-only -Wall --top-module csir_top build/lint/models.vlt $(RTL) $(MODELS)
	@echo "lint clean"

# Test cases from the reference model
build/stamps/cases: $(wildcard model/*.py) FORCE
	$(update_stamp)

build/cases/done: build/stamps/cases
	python3 model/make_cases.py
	@mkdir -p $(@D) && touch $@

cases: build/cases/done

# Testbench
# Each run is the list of its plusargs, parted by commas
BENCH_RUNS := case=workload case=stalls,stall=30,seed=2 case=ranks case=rotating case=backtoback \
  case=race case=core_reset case=apb_reset case=two_residents case=malformed case=metric_stall case=sparse,test_mode=1
BENCH_FILES := $(RTL) $(MODELS) $(TB)
# Every run takes the core period of the design description, as sign-off's do
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("designs/csir_top.base.json"))["clocks"][0]["period_ns"])')
BENCH_DIR := build/bench
comma := ,

build/stamps/bench: private STAMP_SETTINGS = $(BENCH_RUNS) period_ns=$(BENCH_PERIOD_NS)
build/stamps/bench: private STAMP_FILES = tests/cases/*/*.hex
build/stamps/bench: $(BENCH_FILES) build/cases/done FORCE
	$(update_stamp)

# Judge a run by the simulator's status and the bench's last verdict, since
# Verilator prints its own report after the bench's last line
define check_run
if [ $$status -ne 0 ] || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then echo "FAIL $$run ($$log)"; failed=1; \
else echo "pass $$run $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; fi
endef

$(BENCH_DIR)/verilator/passed: build/stamps/bench
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/verilator/files.f
	verilator --binary --timing -Wno-fatal -j 4 --top-module csir_tb -Mdir $(BENCH_DIR)/verilator/obj \
	  -f $(BENCH_DIR)/verilator/files.f > $(BENCH_DIR)/verilator/build.log 2>&1
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$$run.log; status=0; \
	  $(BENCH_DIR)/verilator/obj/Vcsir_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  $(check_run); \
	done; [ $$failed -eq 0 ]
	touch $@

$(BENCH_DIR)/simulator/passed: build/stamps/bench
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/simulator/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/simulator/$$run.log; status=0; \
	  $(call SIM_RUN,$(BENCH_DIR)/simulator/files.f,csir_tb,$$(echo +$$run | sed 's/$(comma)/ +/g') +period_ns=$(BENCH_PERIOD_NS),$$log) || status=$$?; \
	  $(check_run); \
	done; [ $$failed -eq 0 ]
	touch $@

bench-verilator: $(BENCH_DIR)/verilator/passed
bench-simulator: $(BENCH_DIR)/simulator/passed
bench: bench-verilator bench-simulator
