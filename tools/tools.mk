# Tools of the flow

# Programs
SYNTH := gatesyn
PNR := laypnr
PNR_FLAGS := -no_splash -exit
SIM := poppy
EQUIV := eqcheck

# Check that the programs are installed
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; done
	@echo "synthesis, layout, simulation and equivalence programs found"

# Settings of the layout program that the flow's scripts source by name
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# Threads, pinned so that runs repeat and share the machine
SYNTH_THREADS := 8
PNR_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 4

# Synthesis reads the slow corner of every threshold flavour
SYNTH_LIBS := $(call ss_libs,RVT LVT SLVT)

# Synthesis
# $(call synthesis,LEVEL,SOURCES,SETTINGS,BOX LIBRARIES)
define synthesis
build/$(1)/stamps/synth: private STAMP_SETTINGS = $(3)
build/$(1)/stamps/synth: $(2) $(4) constraints/$(1)/flow.sdc tools/synth.tcl $(SYNTH_LIBS) $(MACRO_LIBS) FORCE
	$$(update_stamp)

build/$(1)/1_synth.v build/$(1)/1_synth.sdc &: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	rm -rf build/$(1)/stages
	$(SYNTH) tools/synth.tcl top $(1) out build/$(1) threads $(SYNTH_THREADS) \
	  platform $(PLATFORM_DIR) libs '$(SYNTH_LIBS)' macro_libs '$(MACRO_LIBS)' box_libs '$(4)' \
	  sdc constraints/$(1)/flow.sdc files '$(2)' $(3) 2>&1 | tee build/$(1)/logs/1_synth.log
endef

# The partition, with any parameter given on the command line
# (make synth-part PART_PARAMETERS=CORRELATOR_LANES=6)
PART_PARAMETERS ?=
$(eval $(call synthesis,csir_part,$(RTL_COMMON) $(RTL_PART),$(if $(PART_PARAMETERS),parameters '$(PART_PARAMETERS)')))

# The top, with the partition as a box: by its Liberty view once the layout
# has written one, else by its RTL's ports alone
PART_VIEW := build/csir_part/csir_part_ss.lib
ifneq ($(wildcard $(PART_VIEW)),)
$(eval $(call synthesis,csir_top,$(RTL_COMMON) $(RTL_TOP),,$(PART_VIEW)))
else
$(eval $(call synthesis,csir_top,$(RTL_COMMON) $(RTL_PART) $(RTL_TOP),blackboxes csir_part))
endif

# Netlist of a layout stage, for equivalence and simulation
build/%/3_place.v: build/%/3_place.odb scripts/write_netlist.tcl
	BUILD_DIR=build LEVEL=$* STAGE=3_place NETLIST=$@ $(PNR) $(PNR_FLAGS) -threads 4 scripts/write_netlist.tcl

# Equivalence of a partition netlist and its RTL: $(call equivalence,FOLDER,NETLIST)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. The reset is held
# for 3 cycles, because the partition registers it once before its flops see
# it. Scan is held off and the chain outputs are left out on both sides.
define equivalence
build/csir_part/stamps/$(1): $(2) $(RTL_COMMON) $(RTL_PART) tools/eqcheck_job.py $(SYNTH_LIBS) $(MACRO_LIBS) FORCE
	$$(update_stamp)

build/csir_part/$(1)/passed: build/csir_part/stamps/$(1)
	rm -rf build/csir_part/$(1) && mkdir -p build/csir_part/$(1)/in
	$(SYNTH) ref --top csir_part $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings build/csir_part/$(1)/ref.findings -o build/csir_part/$(1)/in/ref.v $(RTL_COMMON) $(RTL_PART) \
	  2>&1 | tee build/csir_part/$(1)/ref.log
	cp -r build/csir_part/stages build/csir_part/$(1)/in/stages
	python3 tools/eqcheck_job.py --netlist $(2) --findings build/csir_part/$(1)/ref.findings \
	  --out build/csir_part/$(1) --top csir_part \
	  --remove-port scan_out --clock core_clk --constant scan_en=0 --reset core_rst_n=0 --reset-cycles 3 \
	  --threads $(EQUIV_THREADS) --budget 3600 $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS))
	cd $$$$(realpath build/csir_part/$(1)) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.log
	touch $$@
endef

$(eval $(call equivalence,equiv,build/csir_part/1_synth.v))
$(eval $(call equivalence,equiv_placed,build/csir_part/3_place.v))

# Simulation of the testbench, one run: $(call SIM_RUN,FILE LIST,TOP,PLUSARGS,LOG)
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --threads $(SIM_THREADS) $(3) > $(4) 2>&1

# ECO revision of the partition, from the patched copy of the RTL that
# flow/eco.mk writes
ECO_PART := build/eco/csir_part
ECO_PART_RTL := $(patsubst rtl/%,build/eco/rtl/%,$(RTL_COMMON) $(RTL_PART))

$(ECO_PART)/stamps/synth: private STAMP_SETTINGS =
$(ECO_PART)/stamps/synth: $(ECO_PART_RTL) constraints/csir_part/flow.sdc tools/synth.tcl $(SYNTH_LIBS) \
    $(MACRO_LIBS) FORCE
	$(update_stamp)

$(ECO_PART)/1_synth.v $(ECO_PART)/1_synth.sdc &: $(ECO_PART)/stamps/synth
	@mkdir -p $(ECO_PART)/logs
	rm -rf $(ECO_PART)/stages
	$(SYNTH) tools/synth.tcl top csir_part out $(ECO_PART) threads $(SYNTH_THREADS) \
	  platform $(PLATFORM_DIR) libs '$(SYNTH_LIBS)' macro_libs '$(MACRO_LIBS)' box_libs '' \
	  sdc constraints/csir_part/flow.sdc files '$(ECO_PART_RTL)' 2>&1 | tee $(ECO_PART)/logs/1_synth.log

# The same RTL with its logic on the spare kinds alone, from which the ECO
# takes its cones. The netlist above, whose logic is shaped like the base's,
# is the one that the sign-off and the equivalence proof compare against.
ECO_SPARE_SYNTH := $(ECO_PART)/spare_synth

$(ECO_PART)/stamps/spare_synth: private STAMP_SETTINGS = $(ECO_CELL_KINDS)
$(ECO_PART)/stamps/spare_synth: $(ECO_PART_RTL) constraints/csir_part/flow.sdc tools/synth.tcl $(SYNTH_LIBS) \
    $(MACRO_LIBS) FORCE
	$(update_stamp)

$(ECO_SPARE_SYNTH)/1_synth.v: $(ECO_PART)/stamps/spare_synth
	@mkdir -p $(ECO_SPARE_SYNTH)/logs
	rm -rf $(ECO_SPARE_SYNTH)/stages
	$(SYNTH) tools/synth.tcl top csir_part out $(ECO_SPARE_SYNTH) threads $(SYNTH_THREADS) \
	  platform $(PLATFORM_DIR) libs '$(SYNTH_LIBS)' macro_libs '$(MACRO_LIBS)' box_libs '' \
	  sdc constraints/csir_part/flow.sdc files '$(ECO_PART_RTL)' logic_cells '$(ECO_CELL_KINDS)' \
	  2>&1 | tee $(ECO_SPARE_SYNTH)/logs/1_synth.log

# Equivalence of the ECO's routed netlist and the patched RTL, as for the
# base, with test_mode held at 0 beside scan_en. The proof pairs registers by
# name before it searches: with the eight new registers under their spares'
# names it found no relation in 3,000 s, twice; with the spares named after
# the registers that they hold (in its copy of the netlist alone) it proved
# the netlist in about three minutes. Its hints are the ECO synthesis'
# stages; the base's stages number the reference's cells otherwise.
ECO_EQUIV := $(ECO_PART)/equiv_final

$(ECO_PART)/stamps/equiv_final: private STAMP_SETTINGS =
$(ECO_PART)/stamps/equiv_final: $(ECO_PART)/6_final.v $(ECO_PART)/spare_assignment.txt $(ECO_PART)/1_synth.v \
    $(ECO_PART_RTL) tools/eqcheck_job.py $(SYNTH_LIBS) \
    $(MACRO_LIBS) FORCE
	$(update_stamp)

$(ECO_EQUIV)/passed: $(ECO_PART)/stamps/equiv_final
	rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/in
	$(SYNTH) ref --top csir_part $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(ECO_EQUIV)/ref.findings -o $(ECO_EQUIV)/in/ref.v $(ECO_PART_RTL) \
	  2>&1 | tee $(ECO_EQUIV)/ref.log
	cp -r $(ECO_PART)/stages $(ECO_EQUIV)/in/stages
	python3 tools/eqcheck_job.py --netlist $(ECO_PART)/6_final.v --findings $(ECO_EQUIV)/ref.findings \
	  --registers $(ECO_PART)/spare_assignment.txt --hints stages \
	  --out $(ECO_EQUIV) --top csir_part \
	  --remove-port scan_out --clock core_clk --constant scan_en=0 --constant test_mode=0 \
	  --reset core_rst_n=0 --reset-cycles 3 \
	  --threads $(EQUIV_THREADS) --budget 3600 $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS))
	cd $$(realpath $(ECO_EQUIV)) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.log
	touch $@

# Keep the verdict's lines with the command that gave them, without the
# log's time stamps, so that two builds of one commit hand off the same
# bytes. The build's summary is what the hand-off reads. The committed copy in tools/ changes
# only through make eco-equivalence-record, so that a build leaves the
# checkout clean.
ECO_EQUIVALENCE := $(ECO_PART)/eco_equivalence.txt
ECO_EQUIVALENCE_RECORD := tools/eco_equivalence.txt

$(ECO_EQUIVALENCE): $(ECO_EQUIV)/passed
	{ echo "Equivalence of $(ECO_PART)/6_final.v with the patched RTL"; \
	  echo "command: make eco-equivalence (eqcheck --config job.yaml in $(ECO_EQUIV))"; \
	  echo "netlist sha256: $$(sha256sum $(ECO_PART)/6_final.v | cut -d' ' -f1)"; \
	  echo "the proof's copy of the netlist gives the $$(grep -c '^register ' $(ECO_PART)/spare_assignment.txt)" \
	    "spare flops that hold registers the registers' names (spare_assignment.txt); cells and nets unchanged"; \
	  echo; grep -E 'generated-by|outputs|difference|Verdict' $(ECO_EQUIV)/eqcheck.log \
	    | $(call equivalence_lines,); } > $@
	$(call record_outputs,$(ECO_PART)/stamps/equiv_final,$@)
	cat $@

# Refresh the committed record from the build's summary. The verdict is the
# netlist's checksum and the verdict line; the other lines are compared
# without the log's time stamps, so a new run of the same proof reads as
# unchanged.
define equivalence_verdict
sed -n -e '/^netlist sha256: /p' -e 's/^.*\] \(Verdict: \)/\1/p' $(1)
endef

define equivalence_lines
sed -e 's/^\[[0-9][-0-9]* [0-9][:.0-9]*\] //' $(1)
endef

.PHONY: eco-equivalence-record
eco-equivalence-record: $(ECO_EQUIVALENCE)
	@grep -q '^netlist sha256: [0-9a-f]\{64\}$$' $< && grep -q '\] Verdict: ' $< \
	  || { echo "$<: no netlist checksum or verdict line, record left as it was"; exit 1; }
	@record=$(ECO_EQUIVALENCE_RECORD); \
	if [ ! -f $$record ]; then \
	  echo "$$record: new record"; \
	elif cmp -s $< $$record; then \
	  echo "$$record: unchanged"; \
	elif ! diff <($(call equivalence_verdict,$$record)) <($(call equivalence_verdict,$<)) > /dev/null; then \
	  echo "$$record: VERDICT CHANGED, recorded (<) and new (>):"; \
	  diff <($(call equivalence_verdict,$$record)) <($(call equivalence_verdict,$<)) || true; \
	elif diff <($(call equivalence_lines,$$record)) <($(call equivalence_lines,$<)) > /dev/null; then \
	  echo "$$record: verdict unchanged, new time stamps"; \
	else \
	  echo "$$record: verdict unchanged, other lines changed, recorded (<) and new (>):"; \
	  diff <($(call equivalence_lines,$$record)) <($(call equivalence_lines,$<)) || true; \
	fi
	cp $< $(ECO_EQUIVALENCE_RECORD)
	@sed -n -e 's/^netlist sha256: /netlist /p' -e 's/.*\] Verdict: \([^(]*(exit [0-9]*)\).*/verdict \1/p' $(ECO_EQUIVALENCE_RECORD)

.PHONY: eco-synth eco-equivalence
eco-synth: $(ECO_PART)/1_synth.v $(ECO_SPARE_SYNTH)/1_synth.v
eco-equivalence: $(ECO_EQUIVALENCE)
