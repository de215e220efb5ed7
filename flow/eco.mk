# ECO revision of the partition: rounding quantizer

ECO_BUILD := $(BUILD_DIR)/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCH := eco/quantizer_rounding.patch
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))
ECO_CASES ?= $(ECO_BUILD)/cases

.PHONY: eco-rtl eco-cases eco-bench eco-bench-verilator eco-bench-simulator eco-bench-base

# Copy the RTL and apply the patch to the copy. The patch must apply exactly,
# without fuzz or offset, so that it cannot land on changed lines.
$(ECO_STAMPS)/rtl: private STAMP_SETTINGS =
$(ECO_STAMPS)/rtl: $(RTL) $(ECO_PATCH) FORCE
	$(update_stamp)

$(ECO_RTL) &: $(ECO_STAMPS)/rtl
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp -r rtl/. $(ECO_RTL_DIR)
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_BUILD) -i $(abspath $(ECO_PATCH)) \
	  | tee $(ECO_BUILD)/patch.log
	@if grep -q -i 'offset\|fuzz\|reject' $(ECO_BUILD)/patch.log; then echo "patch did not apply exactly"; exit 1; fi
	@echo "patched RTL in $(ECO_RTL_DIR)"

eco-rtl: $(ECO_RTL)

# Expected values of the ECO revision
$(ECO_STAMPS)/cases: private STAMP_SETTINGS = round
$(ECO_STAMPS)/cases: $(wildcard model/*.py) FORCE
	$(update_stamp)

$(ECO_BUILD)/cases/done: $(ECO_STAMPS)/cases
	python3 model/make_cases.py --quantizer round --out $(ECO_BUILD)/cases
	touch $@

eco-cases: $(ECO_BUILD)/cases/done

# Testbench on the patched RTL with the ECO's expected values, every run and
# the directed quantizer case. The bench reads its cases from tests/cases
# under the folder it runs in, so each run folder links that path to the
# cases it is given.
ECO_BENCH_RUNS = $(BENCH_RUNS) case=quantizer_edges

$(ECO_STAMPS)/bench: private STAMP_SETTINGS = $(ECO_BENCH_RUNS) $(ECO_CASES)
$(ECO_STAMPS)/bench: private STAMP_FILES = $(ECO_CASES)/*/*.hex
$(ECO_STAMPS)/bench: $(ECO_RTL) $(MODELS) $(TB) $(ECO_BUILD)/cases/done FORCE
	$(update_stamp)

$(ECO_BUILD)/bench/%: private RUN_FILES = $(ECO_RTL) $(MODELS) $(TB)
$(ECO_BUILD)/bench/%: private RUN_CASES = $(ECO_CASES)
$(ECO_BUILD)/bench/%: private RUN_LIST = $(ECO_BENCH_RUNS)

# The directed case on the base RTL, with the expected values of truncation
$(ECO_STAMPS)/bench_base: private STAMP_SETTINGS = case=quantizer_edges
$(ECO_STAMPS)/bench_base: private STAMP_FILES = tests/cases/quantizer_edges/*.hex
$(ECO_STAMPS)/bench_base: $(RTL) $(MODELS) $(TB) FORCE
	$(update_stamp)

$(ECO_BUILD)/bench_base/%: private RUN_FILES = $(RTL) $(MODELS) $(TB)
$(ECO_BUILD)/bench_base/%: private RUN_CASES = tests/cases
$(ECO_BUILD)/bench_base/%: private RUN_LIST = case=quantizer_edges

# Judge a run by the simulator's status and the bench's last verdict line,
# since Verilator prints its own report after the bench's last line
define eco_check_run
if [ $$status -ne 0 ] || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
  echo "FAIL $$run ($$log)"; failed=1; \
else echo "pass $$run $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; fi
endef

# Prepare a run folder: its file list and its link to the cases
define eco_run_folder
	rm -rf $(@D) && mkdir -p $(@D)/tests
	ln -s $(abspath $(RUN_CASES)) $(@D)/tests/cases
	printf '%s\n' $(abspath $(RUN_FILES)) > $(@D)/files.f
endef

$(ECO_BUILD)/%/verilator/passed: $(ECO_STAMPS)/%
	$(eco_run_folder)
	verilator --binary --timing -Wno-fatal -j 4 --top-module csir_tb -Mdir $(@D)/obj \
	  -f $(@D)/files.f > $(@D)/build.log 2>&1
	@failed=0; for run in $(RUN_LIST); do \
	  log=$(@D)/$$run.log; status=0; \
	  (cd $(@D) && obj/Vcsir_tb $$(echo +$$run | sed 's/,/ +/g')) > $$log 2>&1 || status=$$?; \
	  $(eco_check_run); \
	done; [ $$failed -eq 0 ]
	touch $@

$(ECO_BUILD)/%/simulator/passed: $(ECO_STAMPS)/%
	$(eco_run_folder)
	@failed=0; for run in $(RUN_LIST); do \
	  log=$(abspath $(@D))/$$run.log; status=0; \
	  (cd $(@D) && $(call SIM_RUN,files.f,csir_tb,$$(echo +$$run | sed 's/$(comma)/ +/g'),$$log)) || status=$$?; \
	  $(eco_check_run); \
	done; [ $$failed -eq 0 ]
	touch $@

eco-bench-verilator: $(ECO_BUILD)/bench/verilator/passed
eco-bench-simulator: $(ECO_BUILD)/bench/simulator/passed
eco-bench: eco-bench-verilator eco-bench-simulator
eco-bench-base: $(ECO_BUILD)/bench_base/verilator/passed $(ECO_BUILD)/bench_base/simulator/passed

# Layout ECO on the routed base partition. The base database and netlist are
# read, never built from here: they are hashed into the stamp, and a missing
# one stops the stage.
ECO_LAYOUT := $(ECO_BUILD)/$(PART_DESIGN)
ECO_BASE := $(PART_BUILD)/6_final
ECO_FINAL := $(addprefix $(ECO_LAYOUT)/6_final,.odb .def .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef)) \
  $(ECO_LAYOUT)/spare_assignment.txt
ECO_VIEW_FILES := $(ECO_LAYOUT)/$(PART_DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_LAYOUT)/$(PART_DESIGN)_$(corner).lib)
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

# Logic of the ECO netlist maps onto the spare cells' kinds alone
# (flow/csir_part/setup.tcl), so that the change can take spares in place
ECO_CELL_KINDS := $(addsuffix _ASAP7_75t_R,INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 \
  AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO21x1 AO22x1 AO221x1 AO32x1 OR3x1)

define eco_base_present
	@for file in $(ECO_BASE).odb $(ECO_BASE).v $(ECO_BASE).def; do \
	  [ -s $$file ] || { echo "missing base $$file: build the base partition first"; exit 1; }; done
endef

.PHONY: part-eco part-eco-gds part-eco-views eco-count

# Find the changed cones and the base signals they can reuse
$(ECO_STAMPS)/cones: private STAMP_SETTINGS = $(ECO_DONT_USE) $(ECO_CELL_KINDS)
$(ECO_STAMPS)/cones: private STAMP_FILES = $(ECO_BASE).v
$(ECO_STAMPS)/cones: $(ECO_SPARE_SYNTH)/1_synth.v scripts/eco_cones.py FORCE
	$(eco_base_present)
	$(update_stamp)

$(ECO_LAYOUT)/eco_cones.tcl: $(ECO_STAMPS)/cones
	$(PYTHON) scripts/eco_cones.py --base $(ECO_BASE).v --new $(ECO_SPARE_SYNTH)/1_synth.v \
	  $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --endpoint 'u_quantizer\.word\[' \
	  $(foreach pattern,$(ECO_DONT_USE),--dont-use '$(pattern)') $(addprefix --only ,$(ECO_CELL_KINDS)) \
	  --out $@ 2>&1 | tee $(ECO_LAYOUT)/eco_cones.log
	$(call record_outputs,$<,$@)

# Take the cones into the routed database, route them and write the final views
$(ECO_STAMPS)/final: private STAMP_SETTINGS =
$(ECO_STAMPS)/final: private STAMP_FILES = $(ECO_BASE).odb
$(ECO_STAMPS)/final: $(ECO_LAYOUT)/eco_cones.tcl $(PART_SETUP) $(PART_FLOW)/eco.tcl FORCE
	$(eco_base_present)
	$(update_stamp)

# Run a script of the partition's flow on the ECO folder, $(call eco_stage,SCRIPT,LOG,SETTINGS)
define eco_stage
	@mkdir -p $(ECO_LAYOUT)
	$(3) BUILD_DIR=$(ECO_BUILD) SDC_FILE=$(SDC_$(PART_DESIGN)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(PNR_FLAGS) -threads $(PNR_THREADS) -log $(ECO_LAYOUT)/$(2).log $(PART_FLOW)/$(1).tcl
endef

$(ECO_FINAL) &: $(ECO_STAMPS)/final
	$(call eco_stage,eco,6_eco,BASE_ODB=$(ECO_BASE).odb ECO_CONES=$(ECO_LAYOUT)/eco_cones.tcl)
	$(call record_outputs,$<,$(ECO_FINAL))

# Merge the cells' layout into the ECO partition
$(ECO_STAMPS)/gds: private STAMP_SETTINGS =
$(ECO_STAMPS)/gds: $(ECO_LAYOUT)/6_final.def $(PART_FLOW)/gds.py $(wildcard $(PLATFORM_DIR)/gds/*.gds) \
    $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	$(update_stamp)

$(ECO_LAYOUT)/6_final.gds: $(ECO_STAMPS)/gds
	$(KLAYOUT) -zz -r $(PART_FLOW)/gds.py -rd def=$(ECO_LAYOUT)/6_final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd design=$(PART_DESIGN) 2>&1 | tee $(ECO_LAYOUT)/6_final_gds.log
	$(call record_outputs,$<,$@)

# Write each corner's view in a session of its own, the LEF with the slow one
$(ECO_STAMPS)/views: private STAMP_SETTINGS = 6_final
$(ECO_STAMPS)/views: $(ECO_LAYOUT)/6_final.odb $(filter %.spef,$(ECO_FINAL)) $(PART_SETUP) \
    $(PART_FLOW)/views.tcl FORCE
	$(update_stamp)

$(ECO_LAYOUT)/$(PART_DESIGN).lef: $(ECO_LAYOUT)/$(PART_DESIGN)_ss.lib

$(ECO_LAYOUT)/$(PART_DESIGN)_%.lib: $(ECO_STAMPS)/views
	$(call eco_stage,views,views_$*,CORNER=$* VIEW_STAGE=6_final)
	$(call record_outputs,$<,$@ $(if $(filter ss,$*),$(ECO_LAYOUT)/$(PART_DESIGN).lef))

# Count the cells that the ECO added, removed and moved
$(ECO_LAYOUT)/eco_count.txt: $(ECO_LAYOUT)/6_final.def scripts/eco_count.py
	$(eco_base_present)
	$(PYTHON) scripts/eco_count.py $(ECO_BASE).def $(ECO_LAYOUT)/6_final.def | tee $@

part-eco: $(ECO_FINAL)
part-eco-gds: $(ECO_LAYOUT)/6_final.gds
part-eco-views: $(ECO_VIEW_FILES)
eco-count: $(ECO_LAYOUT)/eco_count.txt

# The top of the ECO revision is the base top's layout with the ECO
# partition's layout merged in; its netlist and wiring stay frozen
ECO_TOP := $(ECO_BUILD)/$(TOP_DESIGN)

$(ECO_STAMPS)/top_gds: private STAMP_SETTINGS =
$(ECO_STAMPS)/top_gds: private STAMP_FILES = $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/$(PART_DESIGN).lef
$(ECO_STAMPS)/top_gds: $(TOP_BUILD)/6_final.def $(TOP_FLOW)/gds.py $(wildcard $(PLATFORM_DIR)/gds/*.gds) \
    $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	$(update_stamp)

$(ECO_TOP)/6_final.gds: $(ECO_STAMPS)/top_gds
	@mkdir -p $(ECO_TOP)
	$(KLAYOUT) -zz -r $(TOP_FLOW)/gds.py -rd def=$(TOP_BUILD)/6_final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd design=$(TOP_DESIGN) \
	  -rd lefs="$(ECO_LAYOUT)/$(PART_DESIGN).lef" -rd gds="$(ECO_LAYOUT)/6_final.gds" 2>&1 | tee $(ECO_TOP)/6_final_gds.log
	$(call record_outputs,$<,$@)

.PHONY: top-eco-gds eco-layout
top-eco-gds: $(ECO_TOP)/6_final.gds
# The ECO layout takes its cones from the synthesis on the spare kinds; the
# sign-off compares it with the synthesis shaped like the base's, which no
# layout stage reads, so eco-synth builds both.
eco-layout: part-eco part-eco-gds part-eco-views eco-count top-eco-gds eco-synth
