BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PYTHON ?= python3

include tools/tools.mk

LANE := ulfh_lane
TOP := ulfh_top

# Packages come first, as their users import them.
PACKAGE_RTL := $(sort $(wildcard rtl/*_pkg.sv rtl/*/*_pkg.sv))
COMMON_RTL := $(PACKAGE_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(wildcard rtl/lane/*.sv)))
TOP_RTL := $(COMMON_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(wildcard rtl/top/*.sv) $(wildcard rtl/lane/*.sv)))

ulfh_lane_RTL := $(LANE_RTL)
ulfh_lane_MACROS := fakeram_256x128 fakeram7_64x28
ulfh_lane_BOXES :=
ulfh_lane_CLOCKS := clk_core
ulfh_top_RTL := $(TOP_RTL)
ulfh_top_MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128
ulfh_top_BOXES := ulfh_lane
ulfh_top_CLOCKS := clk_core clk_reg

FLOW_COMMON := flow/open.tcl tools/layout_hooks.tcl
LANE_VIEWS := $(BUILD)/$(LANE)/$(LANE).lef $(foreach corner,SS TT FF,$(BUILD)/$(LANE)/$(LANE)_$(corner).lib)
STAGES := floorplan scan pdn pins stitch place cts route eco

.PHONY: all place final signoff synth-lane synth-top lane-views ci-flow check-floorplan check-floorplan-case \
  test test-flow model-test signoff-ci lane-gds top-gds lane-final top-final \
  lane-checks lane-equivalence lane-early top-early images FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: place

# CONTENT STAMPS
# A stage's stamp holds the sums of all its inputs and changes only when one of them
# does, so a stage runs again only on new content, never on a newer date alone.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# SYNTHESIS
$(BUILD)/%/1_synth.sum: FORCE tools/synth.tcl tools/tools.mk constraints/%.func.sdc constraints/%.common.sdc
	$(stamp)
$(BUILD)/ulfh_lane/1_synth.sum: $(LANE_RTL)
$(BUILD)/ulfh_top/1_synth.sum: $(TOP_RTL)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sum
	$(call synthesize,$*,$($*_RTL),constraints/$*.func.sdc,$($*_MACROS),$($*_BOXES))
	@grep -h FLOW-040 $(BUILD)/$*/1_synth.log

synth-lane: $(BUILD)/$(LANE)/1_synth.v
synth-top: $(BUILD)/$(TOP)/1_synth.v

# LAYOUT STAGES
# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUT,OUTPUT,ENVIRONMENT)
define layout_stage
$(BUILD)/$(1)/$(5).sum: FORCE $(BUILD)/$(1)/$(4) flow/$(3) $(FLOW_COMMON) flow/$(1).vars.tcl \
    constraints/$(1).func.sdc constraints/$(1).common.sdc $(if $(filter $(TOP),$(1)),$(LANE_VIEWS))
	$$(stamp)

$(BUILD)/$(1)/$(5).odb: $(BUILD)/$(1)/$(5).sum
	$$(call layout,$(1),flow/$(3),$(BUILD)/$(1)/$(5).log,$(6))
	@grep -h -E '^(FLOORPLAN|SCAN|PINS|PLACE|TREE|CTS|GROUTE|ROUTE|ECO)' $(BUILD)/$(1)/$(5).log || true

$(if $(filter $(LANE),$(1)),lane,top)-$(2): $(BUILD)/$(1)/$(5).odb
endef

define level_stages
$(call layout_stage,$(1),floorplan,floorplan.tcl,1_synth.v,2_floorplan)
$(call layout_stage,$(1),scan,scan.tcl,2_floorplan.odb,3_scan,SCAN_STEP=swap)
$(call layout_stage,$(1),pdn,pdn.tcl,3_scan.odb,4_pdn)
$(call layout_stage,$(1),pins,pins.tcl,4_pdn.odb,5_pins)
$(call layout_stage,$(1),stitch,scan.tcl,5_pins.odb,6_stitch,SCAN_STEP=stitch)
$(call layout_stage,$(1),place,place.tcl,6_stitch.odb,8_place)
$(call layout_stage,$(1),cts,cts.tcl,8_place.odb,9_cts,CORNERS="SS FF")
$(call layout_stage,$(1),route,route.tcl,9_cts.odb,11_route,CORNERS="SS FF")
$(call layout_stage,$(1),eco,eco.tcl,11_route.odb,final,CORNERS="SS FF")
endef

$(eval $(call level_stages,$(LANE)))
$(eval $(call level_stages,$(TOP)))

# The stitch step and the clock tree order the scan chains with shared procedures.
$(foreach level,$(LANE) $(TOP),$(BUILD)/$(level)/6_stitch.sum $(BUILD)/$(level)/9_cts.sum): flow/scan_order.tcl
# Placement plans the scan enable tree, and the steps that repair hold read the scan
# enable's own constraints first.
$(foreach level,$(LANE) $(TOP),$(BUILD)/$(level)/8_place.sum): flow/scan_enable.tcl
$(BUILD)/$(LANE)/9_cts.sum $(BUILD)/$(LANE)/11_route.sum $(BUILD)/$(LANE)/final.sum: constraints/$(LANE).layout.sdc
$(BUILD)/$(TOP)/9_cts.sum $(BUILD)/$(TOP)/11_route.sum $(BUILD)/$(TOP)/final.sum: constraints/$(TOP).layout.sdc

.PHONY: $(foreach stage,$(STAGES),lane-$(stage) top-$(stage))

$(BUILD)/%/8_place.def $(BUILD)/%/8_place.v $(BUILD)/%/7_global.def: $(BUILD)/%/8_place.odb
	@test -f $@

$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb
	@test -f $@

# GDS
# The cells' and macros' layouts merged into the routed DEF; memories without a layout
# stay empty cells, and the top takes the lane's routed GDS.
GDS_LIBRARIES := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ulfh_lane_GDS :=
ulfh_top_GDS := $(BUILD)/$(LANE)/final.gds
ulfh_lane_LEF := $(foreach macro,$(ulfh_lane_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
ulfh_top_LEF := $(foreach macro,$(ulfh_top_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) $(BUILD)/$(LANE)/$(LANE).lef

$(BUILD)/%/gds.sum: FORCE $(BUILD)/%/final.def flow/gds.py
	$(stamp)
$(BUILD)/ulfh_top/gds.sum: $(ulfh_top_GDS) $(BUILD)/$(LANE)/$(LANE).lef

$(BUILD)/%/final.gds: $(BUILD)/%/gds.sum
	klayout -zz -r flow/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd design=$* -rd def_file=$(BUILD)/$*/final.def -rd out=$@ \
	  -rd lefs="$($*_LEF)" -rd gds="$(GDS_LIBRARIES) $($*_GDS)" -rd allow_empty="fake.*" \
	  > $(BUILD)/$*/gds.log 2>&1 || (tail -20 $(BUILD)/$*/gds.log; exit 1)
	@grep -h '^GDS' $(BUILD)/$*/gds.log

lane-gds: $(BUILD)/$(LANE)/final.gds
top-gds: $(BUILD)/$(TOP)/final.gds
lane-final: lane-gds lane-views
top-final: top-gds
final: lane-final top-final

# LANE VIEWS
# The top takes the lane as a hardened block, by an abstract and a timing model of its
# routed database, timed with sign-off's extraction, which runs ahead of the views.
LANE_PARASITICS := $(BUILD)/signoff/$(LANE).parasitics
LANE_SPEFS := $(foreach corner,SS TT FF,$(LANE_PARASITICS)/parasitics/$(corner).spef)

$(LANE_PARASITICS).sum: FORCE $(BUILD)/$(LANE)/final.def signoff/$(LANE).toml
	$(stamp)

$(LANE_SPEFS) &: $(LANE_PARASITICS).sum
	signoff run signoff/$(LANE).toml --only parasitics --out $(LANE_PARASITICS) > $(LANE_PARASITICS).log 2>&1 \
	  || (tail -n 5 $(LANE_PARASITICS).log; exit 1)

$(BUILD)/$(LANE)/views.sum: FORCE $(BUILD)/$(LANE)/final.odb flow/views.tcl $(FLOW_COMMON) \
    constraints/$(LANE).func.sdc constraints/$(LANE).common.sdc constraints/$(LANE).layout.sdc $(LANE_SPEFS)
	$(stamp)

$(BUILD)/$(LANE)/$(LANE).raw.lef $(filter %.lib,$(LANE_VIEWS)) &: $(BUILD)/$(LANE)/views.sum
	$(foreach corner,FF TT SS,$(call layout,$(LANE),flow/views.tcl,$(BUILD)/$(LANE)/views_$(corner).log,\
	  CORNER=$(corner) VIEWS_SPEF=$(LANE_PARASITICS)/parasitics/$(corner).spef) &&) true

# The supply straps of the abstract are cut into one piece for each of the top's M7
# landings, where sign-off then draws the lane's current.
SPLIT_PINS = $(PYTHON) flow/split_supply_pins.py --top_vars flow/$(TOP).vars.tcl
$(BUILD)/$(LANE)/pins.sum: FORCE $(BUILD)/$(LANE)/$(LANE).raw.lef flow/split_supply_pins.py flow/power_sources.py \
    flow/$(TOP).vars.tcl
	$(stamp)

$(BUILD)/$(LANE)/$(LANE).lef: $(BUILD)/$(LANE)/pins.sum
	cp $(BUILD)/$(LANE)/$(LANE).raw.lef $@
	$(SPLIT_PINS) --lef $@

.PHONY: split-pins-case
split-pins-case:
	@mkdir -p $(BUILD) && cp tests/cases/split_pins_bad/$(LANE).lef $(BUILD)/split_pins_case.lef
	@if $(SPLIT_PINS) --lef $(BUILD)/split_pins_case.lef > /dev/null 2>&1; then \
	  echo "the bad supply pins case passed"; exit 1; \
	else \
	  echo "the bad supply pins case fails, as it must"; \
	fi

lane-views: $(LANE_VIEWS)

place: lane-place top-place

# CI
# The lane through placement, held to its constraints, macros and supply, then the last
# netlist proved equal to the RTL.
$(BUILD)/%/check.sum: FORCE $(BUILD)/%/8_place.odb flow/check.tcl $(FLOW_COMMON) constraints/%.func.sdc constraints/%.common.sdc
	$(stamp)

$(BUILD)/%/check.log: $(BUILD)/%/check.sum
	$(call layout,$*,flow/check.tcl,$@.new,CHECK_STAGE=8_place) || (cat $@.new; exit 1)
	@$(call unmatched_constraints,$@.new) || (echo "constraints name objects that do not exist"; exit 1)
	@mv $@.new $@
	@grep -h '^CHECK' $@

lane-checks: $(BUILD)/$(LANE)/check.log

lane-equivalence: $(BUILD)/$(LANE)/8_place.v
	$(call equivalence,$(LANE),$<,$(LANE_RTL),$(ulfh_lane_MACROS),$(ulfh_lane_BOXES),$(ulfh_lane_CLOCKS))

ci-flow: lane-checks lane-equivalence check-floorplan check-floorplan-case check-power-sources check-power-sources-case split-pins-case \
  check-grid-case check-grid-doc check-ir-case

# POWER SOURCES
# Sign-off feeds the top at the bumps and the lane at the top's M7 landings; the points
# in both configurations are generated from the grid settings and the lane's layout.
POWER_SOURCES = $(PYTHON) flow/power_sources.py --top_vars flow/$(TOP).vars.tcl
.PHONY: power-sources check-power-sources check-power-sources-case

power-sources: $(BUILD)/$(LANE)/8_place.def
	$(POWER_SOURCES) --toml signoff/$(TOP).toml --write
	$(POWER_SOURCES) --toml signoff/$(LANE).toml --lane_def $< --write

check-power-sources: $(BUILD)/$(LANE)/8_place.def
	$(POWER_SOURCES) --toml signoff/$(TOP).toml
	$(POWER_SOURCES) --toml signoff/$(LANE).toml --lane_def $<

check-power-sources-case:
	@if $(POWER_SOURCES) --toml tests/cases/power_sources_bad/$(TOP).toml > /dev/null 2>&1; then \
	  echo "the bad power sources case passed"; exit 1; \
	else \
	  echo "the bad power sources case fails, as it must"; \
	fi

# POWER HANDOFF
# The bump file and the grid tables come from the grid settings and the grid script,
# with the lane's outline and M6 supply pins from its placed DEF. The check holds the
# tables against a database's supply straps, by layer, net and width.
POWER_OUT := $(BUILD)/handoff/power
POWER_LANE_DEF ?= $(BUILD)/$(LANE)/8_place.def
GRID_STAGE ?= final
GRID_LEF := $(foreach macro,$(ulfh_lane_MACROS) $(ulfh_top_MACROS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
POWER_TABLES = $(PYTHON) flow/power_tables.py --top_vars flow/$(TOP).vars.tcl --lane_vars flow/$(LANE).vars.tcl \
  --pdn flow/pdn.tcl --lane_def $(POWER_LANE_DEF)
GRID_DOC := doc/power_grid_tables.rst
.PHONY: power-reports power-tables bumps grid-tables grid-doc check-grid-doc check-grid check-grid-case

power-tables: $(POWER_LANE_DEF)
	$(POWER_TABLES) --top_toml signoff/$(TOP).toml --out $(POWER_OUT)

bumps grid-tables: power-tables

grid-doc: $(POWER_LANE_DEF)
	$(POWER_TABLES) --rst $(GRID_DOC)

check-grid-doc: $(POWER_LANE_DEF)
	@mkdir -p $(BUILD)
	@$(POWER_TABLES) --rst $(BUILD)/power_grid_tables.rst > /dev/null
	@if cmp -s $(BUILD)/power_grid_tables.rst $(GRID_DOC); then echo "GRID $(GRID_DOC) is current"; \
	else echo "GRID FAIL $(GRID_DOC) differs from the settings: run make grid-doc"; exit 1; fi

check-grid: $(POWER_LANE_DEF) $(BUILD)/$(LANE)/$(GRID_STAGE).def $(BUILD)/$(TOP)/$(GRID_STAGE).def
	$(POWER_TABLES) $(GRID_LEF) --check $(LANE) $(BUILD)/$(LANE)/$(GRID_STAGE).def --check $(TOP) $(BUILD)/$(TOP)/$(GRID_STAGE).def

# A lane DEF with one VSS strap of M6 moved to VDD must fail.
check-grid-case: $(POWER_LANE_DEF)
	@mkdir -p $(BUILD)
	@if $(POWER_TABLES) --check $(LANE) tests/cases/grid_bad/$(LANE).def > $(BUILD)/check_grid_case.log 2>&1; then \
	  echo "the bad grid case passed"; exit 1; \
	else \
	  grep 'GRID FAIL' $(BUILD)/check_grid_case.log; \
	fi

# IR AT 1.25 TIMES PEAK POWER
# Read from the sign-off's own IR results of each level's run and the DEF that the run
# read. The target fails when the hierarchy's sum exceeds 3% on a rail, or when an input
# or a field is missing or unread.
IR_LANE_RUN ?= $(BUILD)/signoff/$(LANE)
IR_TOP_RUN ?= $(BUILD)/signoff/$(TOP)
IR_LANE_LEF ?= $(BUILD)/$(LANE)/$(LANE).lef
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
IR_REPORT = $(PYTHON) flow/ir_report.py --tech_lef $(KIT_LEF)/asap7_tech_1x_201209.lef
ir_level = --level $(1) $(2) $(2)/layout/final.def signoff/$(1).limits.toml '$(3)'
comma := ,
.PHONY: ir-reports ir-images check-ir-case

ir-reports:
	@mkdir -p $(POWER_OUT)
	$(IR_REPORT) --out $(POWER_OUT) \
	  $(call ir_level,$(LANE),$(IR_LANE_RUN),$(subst $(eval) ,$(comma),$(foreach macro,$(ulfh_lane_MACROS),$(KIT_LEF)/$(macro).lef))) \
	  $(call ir_level,$(TOP),$(IR_TOP_RUN),$(subst $(eval) ,$(comma),$(foreach macro,$(ulfh_top_MACROS),$(KIT_LEF)/$(macro).lef) $(IR_LANE_LEF)))

# A report without the VSS drop item and a voltage file with an unread row must fail.
check-ir-case:
	@mkdir -p $(BUILD)/ir_case
	@for case in missing_item unread_row; do \
	  if $(IR_REPORT) --out $(BUILD)/ir_case $(call ir_level,$(LANE),tests/cases/ir_bad/$$case,) > $(BUILD)/ir_case/$$case.log 2>&1; then \
	    echo "the bad IR case $$case passed"; exit 1; \
	  elif ! grep -q '^IR FAIL' $(BUILD)/ir_case/$$case.log; then \
	    echo "the bad IR case $$case stopped without a verdict"; tail -n 3 $(BUILD)/ir_case/$$case.log; exit 1; \
	  else \
	    grep -h '^IR FAIL' $(BUILD)/ir_case/$$case.log; \
	  fi; \
	done

# The drop maps of the power grid notes.
ir-images: ir-reports
	cp $(POWER_OUT)/$(LANE).drop.png doc/images/$(LANE)_drop.png
	cp $(POWER_OUT)/$(TOP).drop.png doc/images/$(TOP)_drop.png

power-reports: power-tables ir-reports check-grid

# SIGN-OFF
# Every level in full, the lane first, as the top's levels check reads the lane's run.
# Both runs record their main figures in runs/signoff.csv, and the verdicts of every check
# that the project runs of its own follow in runs/signoff.log. A level whose run is open
# or failed does not stop the others: the target fails at the end.
SIGNOFF_LOG := runs/signoff.log

signoff: final
	@mkdir -p $(BUILD)/signoff
	@echo "make signoff, commit $$(git rev-parse --short HEAD)" > $(SIGNOFF_LOG)
	@status=0; \
	for level in $(LANE) $(TOP); do \
	  signoff run signoff/$$level.toml --record --out $(BUILD)/signoff/$$level > $(BUILD)/signoff/$$level.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF' $(BUILD)/signoff/$$level.log >> $(SIGNOFF_LOG); \
	  tail -n 1 $(BUILD)/signoff/$$level.log | grep -q -E '^SIGNOFF PASS' || status=1; \
	done; \
	for target in flat-timing scan-enable-hold scan-enable-hold-case trim-ends trim-ends-case vt-mix vt-mix-case check-floorplan check-power-sources check-grid; do \
	  echo "$$target" >> $(SIGNOFF_LOG); \
	  $(MAKE) --no-print-directory $$target > $(BUILD)/signoff/$$target.log 2>&1 || status=1; \
	  grep -E '^(FLAT|POWER|SCAN_ENABLE|scan enable floor|TRIM [0-9]+ ends|TRIM FAIL|trim floor|VT |GRID (PASS|FAIL)|PASS|FAIL)' $(BUILD)/signoff/$$target.log >> $(SIGNOFF_LOG); \
	done; \
	for target in scan-sim fourstate-netlist; do \
	  echo "$$target on the routed netlists" >> $(SIGNOFF_LOG); \
	  $(MAKE) --no-print-directory $$target SCAN_STAGE=final > $(BUILD)/signoff/$$target.log 2>&1 || status=1; \
	  tail -n 4 $(BUILD)/signoff/$$target.log >> $(SIGNOFF_LOG); \
	done; \
	for stage in rtl final; do \
	  echo "lane-port-check, $$stage" >> $(SIGNOFF_LOG); \
	  $(MAKE) --no-print-directory lane-port-check LANE_PORT_STAGE=$$stage > $(BUILD)/signoff/lane-port-check.$$stage.log 2>&1 || status=1; \
	  grep -E '^(FAIL|lane ports:)' $(BUILD)/signoff/lane-port-check.$$stage.log >> $(SIGNOFF_LOG); \
	done; \
	echo "lane-port-check-case" >> $(SIGNOFF_LOG); \
	$(MAKE) --no-print-directory lane-port-check-case > $(BUILD)/signoff/lane-port-check-case.log 2>&1 || status=1; \
	grep -E '^mutant' $(BUILD)/signoff/lane-port-check-case.log >> $(SIGNOFF_LOG); \
	for target in bank-check bank-check-case lane-bench lane-bench-case; do \
	  echo "$$target" >> $(SIGNOFF_LOG); \
	  $(MAKE) --no-print-directory $$target > $(BUILD)/signoff/$$target.log 2>&1 || status=1; \
	  grep -E '^[^ ].*: (BENCH|fails|passed|stopped)' $(BUILD)/signoff/$$target.log >> $(SIGNOFF_LOG); \
	done; \
	cat $(SIGNOFF_LOG); exit $$status

# SCAN ENABLE HOLD
# Hold from scan_en at FF in shift, against each level's floor (its worst hold of release
# 1.2): in each level's sign-off, under each level's hand-off constraints for shift, and
# across the hierarchy in flat timing, whose shift run at FF it reads. The case runs the
# lane's sign-off figure against a floor of 1 ns, which must fail.
SCAN_ENABLE_FLOOR_$(LANE) := 16.2
SCAN_ENABLE_FLOOR_$(TOP) := 8.6
SCAN_ENABLE_FLOOR = $(PYTHON) flow/scan_enable_floor.py

.PHONY: scan-enable-hold scan-enable-hold-case
scan-enable-hold: $(foreach level,$(LANE) $(TOP),$(BUILD)/handoff/$(level).shift.sdc)
	@status=0; for level in $(LANE) $(TOP); do \
	  floor=$$( [ $$level = $(LANE) ] && echo $(SCAN_ENABLE_FLOOR_$(LANE)) || echo $(SCAN_ENABLE_FLOOR_$(TOP)) ); \
	  $(SCAN_ENABLE_FLOOR) --label "$$level signoff shift FF" --floor $$floor --tsv $(BUILD)/signoff/$$level/timing/shift/FF/sta.tsv || status=1; \
	  $(call layout,$$level,flow/scan_enable_hold.tcl,$(BUILD)/$$level/scan_enable_hold.log, \
	    CORNER=FF SCAN_ENABLE_SDC=$(HANDOFF)/$$level.shift.sdc SIGNOFF_RUN=$(BUILD)/signoff/$$level) || status=1; \
	  $(SCAN_ENABLE_FLOOR) --label "$$level handoff shift FF" --floor $$floor --log $(BUILD)/$$level/scan_enable_hold.log || status=1; \
	done; \
	$(SCAN_ENABLE_FLOOR) --label "flat shift FF" --floor $(SCAN_ENABLE_FLOOR_$(TOP)) --log $(FLAT_DIR)/shift/FF/summary.txt || status=1; \
	exit $$status

scan-enable-hold-case:
	@if $(SCAN_ENABLE_FLOOR) --label "$(LANE) signoff shift FF, floor 1 ns" --floor 1000 \
	    --tsv $(BUILD)/signoff/$(LANE)/timing/shift/FF/sta.tsv; then \
	  echo "scan enable floor of 1 ns: passed, but must fail"; exit 1; \
	else \
	  echo "scan enable floor of 1 ns: fails as it must"; \
	fi

# ECO HOLD TRIM
# The top's ECO stage takes hold buffers off paths short of setup and puts back each one
# whose end its own timing reads under the floor. Every end that keeps a buffer off is held
# to the same floor at sign-off, at the worst of its FF hold in each mode. The lane's ECO
# takes none off.
TRIM_FLOOR := 15
TRIM_ENDS = $(PYTHON) flow/trim_ends.py --log $(BUILD)/$(TOP)/final.log --floor $(1) \
  $(foreach mode,func mbist shift,--tsv $(BUILD)/signoff/$(TOP)/timing/$(mode)/FF/sta.tsv)

.PHONY: trim-ends trim-ends-case
trim-ends:
	@$(call TRIM_ENDS,$(TRIM_FLOOR))

trim-ends-case:
	@if $(call TRIM_ENDS,1000) > $(BUILD)/trim_ends_case.log 2>&1; then \
	  echo "trim floor of 1 ns: passed, but must fail"; exit 1; \
	elif grep -q '^TRIM [0-9]* ends .*: FAIL' $(BUILD)/trim_ends_case.log; then \
	  echo "trim floor of 1 ns: fails as it must"; \
	else \
	  cat $(BUILD)/trim_ends_case.log; echo "trim floor of 1 ns: failed elsewhere"; exit 1; \
	fi

# THRESHOLD MIX
# The SLVT share of both routed netlists, for the lane, the top's own cells and the block
# with every lane instance, against the requirement's 25%. The repairs after placement add
# SLVT cells, so the count that placement prints is not the share delivered. The case
# checks the same netlists against a bound of 0.1%, and a lane netlist with an SRAM
# threshold cell, both of which must fail for that reason.
VT_BOUND := 25
VT_MIX = $(PYTHON) flow/vt_mix.py --lane $(1) --top $(BUILD)/$(TOP)/final.v --lane-module $(LANE) --top-module $(TOP) --bound $(2)

.PHONY: vt-mix vt-mix-case
vt-mix:
	@$(call VT_MIX,$(BUILD)/$(LANE)/final.v,$(VT_BOUND))

vt-mix-case:
	@status=0; \
	output=$$($(call VT_MIX,$(BUILD)/$(LANE)/final.v,0.1) 2>&1); result=$$?; \
	if [ $$result -eq 0 ]; then \
	  echo "VT bound of 0.1%: passed, but must fail"; status=1; \
	elif echo "$$output" | grep -q '^VT SLVT share above 0.1% at '; then \
	  echo "VT bound of 0.1%: fails as it must"; echo "$$output" | grep '^VT .*: [0-9,]* cells' | sed 's/^/  /'; \
	else \
	  echo "$$output"; echo "VT bound of 0.1%: failed elsewhere"; status=1; \
	fi; \
	output=$$($(call VT_MIX,tests/cases/vt_mix_bad/$(LANE).v,$(VT_BOUND)) 2>&1); result=$$?; \
	if [ $$result -eq 0 ]; then \
	  echo "VT SRAM threshold cell: passed, but must fail"; status=1; \
	elif echo "$$output" | grep -q '^VT FAIL .*_ASAP7_75t_SRAM) has no threshold flavour'; then \
	  echo "VT SRAM threshold cell: fails as it must"; echo "$$output" | sed 's/^/  /'; \
	else \
	  echo "$$output"; echo "VT SRAM threshold cell: failed elsewhere"; status=1; \
	fi; \
	exit $$status

# FLAT TIMING
# Both levels' routed netlists and parasitics from their sign-off runs, the lanes through
# their own gates and clock tree, one session a mode and corner. Every session prints its
# FLAT line, and the target fails if any of them is not a pass.
FLAT_LANE_RUN ?= $(BUILD)/signoff/$(LANE)
FLAT_TOP_RUN ?= $(BUILD)/signoff/$(TOP)
FLAT_DIR := $(BUILD)/flat_timing
FLAT_CASE := $(FLAT_DIR)/case

# $(call flat_timing,MODE,CORNER,LANE RUN,FOLDER)
flat_timing = $(call layout,$(4),flow/flat_timing.tcl,$(BUILD)/$(4)/$(1).$(2).log, \
  MODE=$(1) CORNER=$(2) LANE_RUN=$(3) TOP_RUN=$(FLAT_TOP_RUN))

.PHONY: flat-timing flat-timing-case

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for mode in func shift mbist; do for corner in SS TT FF; do \
	  $(call flat_timing,$$mode,$$corner,$(FLAT_LANE_RUN),flat_timing) || status=1; \
	  grep -h '^FLAT' $(FLAT_DIR)/$$mode.$$corner.log || echo "FLAT $$mode $$corner FAIL no verdict"; \
	  grep -q "^FLAT $$mode $$corner PASS" $(FLAT_DIR)/$$mode.$$corner.log || status=1; \
	  $(call unmatched_constraints,$(FLAT_DIR)/$$mode.$$corner.log) || { status=1; echo "FLAT $$mode $$corner FAIL constraints name objects that do not exist"; }; \
	done; done; exit $$status

# A lane SPEF cut off after two nets must fail on the nets left without parasitics.
flat-timing-case:
	@mkdir -p $(FLAT_CASE)/$(LANE)/layout $(FLAT_CASE)/$(LANE)/parasitics
	@ln -sf $(abspath $(FLAT_LANE_RUN))/layout/final.v $(FLAT_CASE)/$(LANE)/layout/final.v
	@cp tests/cases/flat_timing_bad/$(LANE).spef $(FLAT_CASE)/$(LANE)/parasitics/SS.spef
	@if $(call flat_timing,func,SS,$(FLAT_CASE)/$(LANE),flat_timing/case); then \
	  echo "cut lane SPEF: passed, but it must fail"; exit 1; \
	elif ! grep -q '^FLAT func SS FAIL.*parasitics' $(FLAT_CASE)/func.SS.log; then \
	  echo "cut lane SPEF: stopped without a verdict on parasitics"; tail -n 5 $(FLAT_CASE)/func.SS.log; exit 1; \
	else \
	  echo "cut lane SPEF: fails as it must"; grep -h '^FLAT' $(FLAT_CASE)/func.SS.log | sed 's/^/  /'; \
	fi

# HAND-OFF
# The views that chip integration takes, from the final databases and both sign-off runs.
# Nothing upstream is rebuilt: a missing input stops the target by name, and the inputs
# stand in the stamps' sums but never as prerequisites, so make never tries to remake them.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift mbist
signoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/signoff/$(1)/parasitics/$(corner).spef)
level_libs = $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)

HANDOFF_INPUTS := $(foreach level,$(LANE) $(TOP),$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.v \
  $(BUILD)/$(level)/final.gds $(BUILD)/signoff/$(level)/report.json $(call signoff_spefs,$(level))) $(LANE_VIEWS)
HANDOFF_FILES := $(foreach level,$(LANE) $(TOP),$(foreach kind,gds lef v,$(HANDOFF)/$(level).$(kind)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level).$(mode).sdc)) $(HANDOFF)/$(TOP).scan_chains

# $(call stamp_over,FILES): a stamp of the prerequisites and of files that are no targets here
define stamp_over
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) $(1) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# $(call handoff_level,LEVEL,ABSTRACT)
define handoff_level
$(BUILD)/$(1)/handoff_sdc.sum: FORCE flow/handoff_sdc.tcl $(FLOW_COMMON) flow/$(1).vars.tcl $(wildcard constraints/$(1).*.sdc)
	$$(call stamp_over,$(BUILD)/$(1)/final.odb $(call signoff_spefs,$(1)) $(if $(filter $(TOP),$(1)),$(LANE_VIEWS)))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1).$(mode).sdc) &: $(BUILD)/$(1)/handoff_sdc.sum
	@mkdir -p $(HANDOFF)
	$(foreach mode,$(HANDOFF_MODES),$$(call layout,$(1),flow/handoff_sdc.tcl,$(BUILD)/$(1)/handoff_$(mode).log, \
	  CORNERS="$(HANDOFF_CORNERS)" MODE=$(mode) SIGNOFF_RUN=$(BUILD)/signoff/$(1) SDC_OUT=$(HANDOFF)/$(1).$(mode).sdc) \
	  || (tail -n 5 $(BUILD)/$(1)/handoff_$(mode).log; exit 1);)
	@grep -h '^SDC' $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/handoff_$(mode).log)

$(BUILD)/$(1)/handoff_copies.sum: FORCE $(if $(filter $(TOP),$(1)),$(2) $(call level_libs,$(TOP)))
	$$(call stamp_over,$(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(call signoff_spefs,$(1)) \
	  $(if $(filter $(LANE),$(1)),$(LANE_VIEWS)))

$(HANDOFF)/$(1).gds $(HANDOFF)/$(1).v $(HANDOFF)/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib $(HANDOFF)/$(1)_$(corner).spef) &: \
    $(BUILD)/$(1)/handoff_copies.sum
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1).gds
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1).v
	cp $(2) $(HANDOFF)/$(1).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(BUILD)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)_$(corner).lib;)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(BUILD)/signoff/$(1)/parasitics/$(corner).spef $(HANDOFF)/$(1)_$(corner).spef;)
endef

# TOP VIEWS
# Written as the lane's, from the top's sign-off parasitics and its functional constraints
# without their driving cells, which the model writer would count into every arc.
TOP_VIEWS := $(BUILD)/$(TOP)/$(TOP).raw.lef $(call level_libs,$(TOP))

$(BUILD)/$(TOP)/views.func.sdc: $(HANDOFF)/$(TOP).func.sdc
	grep -v set_driving_cell $< > $@

$(BUILD)/$(TOP)/views.sum: FORCE flow/views.tcl $(FLOW_COMMON) $(BUILD)/$(TOP)/views.func.sdc constraints/$(TOP).layout.sdc
	$(call stamp_over,$(BUILD)/$(TOP)/final.odb $(call signoff_spefs,$(TOP)) $(LANE_VIEWS))

$(TOP_VIEWS) &: $(BUILD)/$(TOP)/views.sum
	$(foreach corner,FF TT SS,$(call layout,$(TOP),flow/views.tcl,$(BUILD)/$(TOP)/views_$(corner).log, \
	  CORNER=$(corner) VIEWS_SPEF=$(BUILD)/signoff/$(TOP)/parasitics/$(corner).spef \
	  VIEWS_SDC=$(BUILD)/$(TOP)/views.func.sdc) || (tail -n 5 $(BUILD)/$(TOP)/views_$(corner).log; exit 1);)

# The chip joins the top at its bumps alone, so the supply pins are the M9 strap pieces
# under the pads, which sign-off feeds.
$(BUILD)/$(TOP)/$(TOP).lef: $(BUILD)/$(TOP)/$(TOP).raw.lef flow/bump_pins.py flow/power_sources.py flow/$(TOP).vars.tcl
	$(PYTHON) flow/bump_pins.py --top_vars flow/$(TOP).vars.tcl --lef $< --out $@

# The lane's abstract is the one with the cut supply straps, on which the top was built.
$(eval $(call handoff_level,$(LANE),$(BUILD)/$(LANE)/$(LANE).lef))
$(eval $(call handoff_level,$(TOP),$(BUILD)/$(TOP)/$(TOP).lef))

# SCAN CHAINS
# Every chain's ports, clock, length, inverting stages and flops in shift order, written
# from each level's routed database, the lane's first, as the top's chains pass through
# the lanes. The top's description must equal the chains that the scan flush traces in
# the routed netlists before it is handed off.
SCAN_CHAINS_WORK := $(BUILD)/handoff_scan
SCAN_CHAINS_CASE := tests/cases/scan_chains_bad
CHECK_SCAN_CHAINS = $(PYTHON) flow/check_scan_chains.py --description $(1) --report $(2) --flops $(basename $(2)).flops

$(BUILD)/$(LANE)/scan_chains.sum: FORCE flow/scan_chains.tcl flow/scan_order.tcl $(FLOW_COMMON)
	$(call stamp_over,$(BUILD)/$(LANE)/final.odb)
$(BUILD)/$(TOP)/scan_chains.sum: FORCE flow/scan_chains.tcl flow/scan_order.tcl $(FLOW_COMMON) $(BUILD)/$(LANE)/scan_chains.txt
	$(call stamp_over,$(BUILD)/$(TOP)/final.odb)

$(BUILD)/$(LANE)/scan_chains.txt: $(BUILD)/$(LANE)/scan_chains.sum
	$(call layout,$(LANE),flow/scan_chains.tcl,$(BUILD)/$(LANE)/scan_chains.log,CHAINS_OUT=$@) \
	  || (tail -n 5 $(BUILD)/$(LANE)/scan_chains.log; exit 1)

$(BUILD)/$(TOP)/scan_chains.txt: $(BUILD)/$(TOP)/scan_chains.sum
	$(call layout,$(TOP),flow/scan_chains.tcl,$(BUILD)/$(TOP)/scan_chains.log,CHAINS_OUT=$@ CHAINS_BLOCK=$(BUILD)/$(LANE)/scan_chains.txt) \
	  || (tail -n 5 $(BUILD)/$(TOP)/scan_chains.log; exit 1)

$(HANDOFF)/$(TOP).scan_chains: $(BUILD)/$(TOP)/scan_chains.txt $(BUILD)/scan/cells.v flow/check_scan_chains.py tests/scan/chains.py
	@mkdir -p $(SCAN_CHAINS_WORK) $(HANDOFF)
	@$(call trace_chains,$(TOP),$(BUILD)/$(TOP)/final.v $(BUILD)/$(LANE)/final.v,$(SCAN_CHAINS_WORK)/chains.txt,$(SCAN_CHAINS_WORK)/trace.log) \
	  || (grep -h FAIL $(SCAN_CHAINS_WORK)/trace.log; exit 1)
	@$(call CHECK_SCAN_CHAINS,$<,$(SCAN_CHAINS_WORK)/chains.txt)
	cp $< $@

# A description with two flops of the register chain swapped must fail.
.PHONY: scan-chains-case
scan-chains-case:
	@mkdir -p $(BUILD)
	@$(call must_fail,swapped flops,$(call CHECK_SCAN_CHAINS,$(SCAN_CHAINS_CASE)/$(TOP).scan_chains,$(SCAN_CHAINS_CASE)/chains.txt) \
	  > $(BUILD)/scan_chains_case.log 2>&1,$(BUILD)/scan_chains_case.log)

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && { printf '%-24s %12s  %s\n' file bytes sha256; for file in $(notdir $(HANDOFF_FILES)); do \
	  printf '%-24s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	done; } > MANIFEST.new && mv MANIFEST.new MANIFEST

.PHONY: handoff
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	test $$missing = 0 || { echo "handoff: make final and make signoff build these; make handoff rebuilds none"; exit 1; }
	@$(MAKE) --no-print-directory $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST

# MODEL CHECK
# The top timed with the lane's Liberty against flat timing of the lanes' netlists and
# parasitics, path by path across the lane pins, in every mode and at every corner. A path
# into a lane is matched at the lane pin where the model ends it. The bound is under half the
# smallest flat slack across the lane pins in run 8 (hold +13.5 ps at FF, setup +22.2 ps at SS),
# so a model within it can't hide a miss there that flat timing would show.
# The lane has one Liberty a corner, written from its func constraints with scan_en free, and
# the top's sign-off times every mode with it. Shift and mbist are checked too, because shift
# brings the resets and scan_en in from the ports and mbist ties bist_mode at the lane pins,
# which the model can't carry inside. func comes first, as mbist is read against it.
MODEL_DIR := $(BUILD)/model_check
MODEL_LIBS ?= $(BUILD)/$(LANE)
MODEL_BOUND ?= 5
MODEL_MODES := func shift mbist

# $(call boundary_timing,VIEW,MODE,CORNER,LANE LIBERTY,FOLDER)
boundary_timing = $(call layout,$(5),flow/boundary_timing.tcl,$(BUILD)/$(5)/$(1).$(2).$(3).log, \
  VIEW=$(1) CORNER=$(3) MODE=$(2) LANE_LIB=$(4) LANE_RUN=$(FLAT_LANE_RUN) TOP_RUN=$(FLAT_TOP_RUN) \
  BOUNDARY_OUT=$(BUILD)/$(5)/$(1).$(2).$(3).tsv)

# $(call compare_models,MODE,CORNER,FOLDER)
# mbist holds each lane's registered bist_mode in flat timing, which the model can't; its
# tables are read against func's, which the loop writes first, so that the share of those
# constants in flat timing's slack is known (flow/model_check.py).
compare_models = $(PYTHON) flow/model_check.py --mode $(1) --corner $(2) --model $(BUILD)/$(3)/model.$(1).$(2).tsv \
  --flat $(BUILD)/$(3)/flat.$(1).$(2).tsv --bound $(MODEL_BOUND) --details $(BUILD)/$(3)/paths.$(1).$(2).tsv \
  $$(if [ $(1) = mbist ]; then echo --base-model $(BUILD)/$(3)/model.func.$(2).tsv --base-flat $(BUILD)/$(3)/flat.func.$(2).tsv; fi)

.PHONY: model-check model-check-case

model-check:
	@mkdir -p $(MODEL_DIR)
	@status=0; for mode in $(MODEL_MODES); do for corner in SS TT FF; do \
	  for view in model flat; do \
	    rm -f $(MODEL_DIR)/$$view.$$mode.$$corner.tsv; \
	    $(call boundary_timing,$$view,$$mode,$$corner,$(MODEL_LIBS)/$(LANE)_$$corner.lib,model_check) \
	      || { status=1; tail -n 1 $(MODEL_DIR)/$$view.$$mode.$$corner.log; }; \
	  done; \
	  $(call compare_models,$$mode,$$corner,model_check) || status=1; \
	done; done; exit $$status

# The lane's SS model with one clock-to-output arc 5% slower must fail in every mode.
MODEL_CASE := $(MODEL_DIR)/case
model-check-case:
	@mkdir -p $(MODEL_CASE)
	@$(PYTHON) tests/cases/model_check_bad/scale_arc.py --pin 'dl_out[112]' --factor 1.05 \
	  < $(MODEL_LIBS)/$(LANE)_SS.lib > $(MODEL_CASE)/$(LANE)_SS.lib
	@status=0; for mode in $(MODEL_MODES); do \
	  rm -f $(MODEL_CASE)/*.$$mode.SS.tsv; \
	  for view in model flat; do \
	    $(call boundary_timing,$$view,$$mode,SS,$(MODEL_CASE)/$(LANE)_SS.lib,model_check/case) \
	      || { status=1; tail -n 1 $(MODEL_CASE)/$$view.$$mode.SS.log; }; \
	  done; \
	  if $(call compare_models,$$mode,SS,model_check/case) > $(MODEL_CASE)/compare.$$mode.log; then \
	    cat $(MODEL_CASE)/compare.$$mode.log; echo "scaled dl_out[112] arc, $$mode: passed, but it must fail"; status=1; \
	  elif ! grep -q 'dl_out\[112\]\|dl_in\[112\]\|dl_east\[112\]' $(MODEL_CASE)/compare.$$mode.log; then \
	    cat $(MODEL_CASE)/compare.$$mode.log; echo "scaled dl_out[112] arc, $$mode: failed elsewhere"; status=1; \
	  else \
	    echo "scaled dl_out[112] arc, $$mode: fails as it must"; sed 's/^/  /' $(MODEL_CASE)/compare.$$mode.log; \
	  fi; \
	done; exit $$status

# TEST
# What CI runs at every landing: the model's tests, the bench, its mutants and coverage, the
# lane-port check with its failing cases (about 20 s and 12 s), the lane through placement with
# its checks and equivalence, the reset and scan checks with their failing cases, and both
# levels' early sign-off. The sign-off's bench, mutants and coverage read
# only sources and write only their own folder, so they run beside the rest, which stays in order.
test:
	$(MAKE) --no-print-directory -j2 signoff-ci test-flow

test-flow:
	$(MAKE) --no-print-directory -j1 model-test lane-port-check lane-port-check-case bank-check bank-check-case \
	  lane-bench lane-bench-case ci-flow fourstate fourstate-case scan-sim scan-sim-case scan-chains-case lane-early top-early

model-test:
	$(PYTHON) -m pytest -q model

signoff-ci:
	signoff run signoff/$(LANE).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$(LANE).ci
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$(TOP).ci

# FLOORPLAN CHECKS
check-floorplan: $(BUILD)/$(LANE)/8_place.def $(BUILD)/$(TOP)/8_place.def
	$(PYTHON) flow/check_floorplan.py --level $(LANE) --def $(BUILD)/$(LANE)/8_place.def --vars flow/$(LANE).vars.tcl --build $(BUILD)
	$(PYTHON) flow/check_floorplan.py --level $(TOP) --def $(BUILD)/$(TOP)/8_place.def --vars flow/$(TOP).vars.tcl --build $(BUILD)

# The kept bad case must fail the check, so a check that passes everything shows here.
check-floorplan-case:
	@mkdir -p $(BUILD)
	@if $(PYTHON) flow/check_floorplan.py --level $(LANE) --def tests/cases/floorplan_bad/ulfh_lane.def \
	    --vars flow/$(LANE).vars.tcl > $(BUILD)/check_floorplan_case.log 2>&1; then \
	  echo "the bad floorplan case passed"; exit 1; \
	else \
	  grep FAIL $(BUILD)/check_floorplan_case.log; \
	fi

# SIGN-OFF, EARLY
lane-early: $(BUILD)/$(LANE)/8_place.def
	signoff run signoff/$(LANE).toml --early $< --out $(BUILD)/signoff/$(LANE).early

top-early: $(BUILD)/$(TOP)/8_place.def
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff/$(TOP).early

# PICTURES
# The routed layout with each rail's straps tinted (the top's on M9, the lane's on M6), and
# the placement density as a second picture of each level.
IMAGE = LEVEL=$(1) BUILD_ROOT=$(BUILD) IMAGE_DEF=$(2) IMAGE_PREFIX=$(BUILD)/$(1)/$(3) IMAGE_KIND=$(3) \
  IMAGE_RESOLUTION=$(if $(filter $(TOP),$(1)),0.25,0.12) IMAGE_HIDDEN_LAYERS="$(4)" \
  IMAGE_STRAP_LAYER=$(if $(filter $(TOP),$(1)),M9,M6) QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/image.tcl > $(BUILD)/$(1)/$(3).log 2>&1 || (tail -5 $(BUILD)/$(1)/$(3).log; exit 1)

$(BUILD)/%/routed.sum: FORCE $(BUILD)/%/final.def flow/image.tcl flow/image_overlay.py
	$(stamp)
$(BUILD)/%/density.sum: FORCE $(BUILD)/%/8_place.def flow/image.tcl
	$(stamp)

doc/images/%.png: $(BUILD)/%/routed.sum
	@mkdir -p $(@D)
	$(call IMAGE,$*,$(BUILD)/$*/final.def,routed,M1 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8)
	$(PYTHON) flow/image_overlay.py --prefix $(BUILD)/$*/routed --out $@

doc/images/%_density.png: $(BUILD)/%/density.sum
	@mkdir -p $(@D)
	$(call IMAGE,$*,$(BUILD)/$*/8_place.def,density,M1 M2 M3 M4 $(if $(filter $(TOP),$*),M5 M6 M8 M9))
	cp $(BUILD)/$*/density.png $@

images: $(foreach level,$(LANE) $(TOP),doc/images/$(level).png doc/images/$(level)_density.png)

FORCE:

# PROBES
# Directed runs for review rows R19 (one class at full load) and R23 (a C-plane message
# across a slot strobe), kept out of CI. Each prints its figure and result, and the
# target fails when a probe does.
PROBE_DIR := $(BUILD)/probes
PROBE_SOURCES := rtl/ulfh_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard models/*.v)) tb/ulfh_tb_pkg.sv tb/ulfh_iq_driver.sv \
  tb/ulfh_cp_driver.sv tb/ulfh_up_monitor.sv tb/ulfh_probe_tb.sv
PROBES := one_class message_strobe

.PHONY: probes

$(PROBE_DIR)/obj/probe: $(PROBE_SOURCES)
	@mkdir -p $(PROBE_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ulfh_probe_tb --Mdir $(PROBE_DIR)/obj -o probe $^ > $(PROBE_DIR)/build.log 2>&1 \
	  || (tail -n 20 $(PROBE_DIR)/build.log; exit 1)

# The simulator prints its own line after $finish, so the result is the last BENCH line.
probes: $(PROBE_DIR)/obj/probe
	@status=0; for probe in $(PROBES); do \
	  $< +probe=$$probe +verilator+quiet > $(PROBE_DIR)/$$probe.log 2>&1; \
	  grep -h -E '^(FIGURE|BENCH)' $(PROBE_DIR)/$$probe.log | sed "s/^/$$probe: /"; \
	  test "$$(grep '^BENCH' $(PROBE_DIR)/$$probe.log | tail -n 1)" = "BENCH PASS" || status=1; \
	done; exit $$status

# SCAN SHIFT
# The chains are traced in the placed netlist and checked against the lengths that the
# stitch step logged, then every chain is flushed with its own pseudo-random stream. The
# top runs with the lane's placed netlist inside, so the lanes' chains are flushed from
# the top's ports too.
SCAN_WORK := $(BUILD)/scan
SCAN_STAGE ?= 8_place
SCAN_CELLS := $(SCAN_WORK)/cells.v
SCAN_MACROS := $(sort $(wildcard models/fake*.v))
ulfh_lane_SCAN_NETLISTS := $(BUILD)/$(LANE)/$(SCAN_STAGE).v
ulfh_top_SCAN_NETLISTS := $(BUILD)/$(TOP)/$(SCAN_STAGE).v $(BUILD)/$(LANE)/$(SCAN_STAGE).v
ulfh_lane_SCAN_LOGS := $(BUILD)/$(LANE)/6_stitch.log
ulfh_top_SCAN_LOGS := $(BUILD)/$(TOP)/6_stitch.log $(BUILD)/$(LANE)/6_stitch.log
ulfh_lane_BENCH := lane
ulfh_top_BENCH := top

.PHONY: scan-sim scan-sim-lane scan-sim-top scan-sim-case \
  fourstate fourstate-lane fourstate-top fourstate-netlist fourstate-case

$(SCAN_CELLS): tests/scan/cells.py $(wildcard models/*.v)
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/cells.py --liberty $(LIBERTY) --models models --out $@

# $(call trace_chains,LEVEL,NETLISTS,REPORT,LOG)
# The report gives each chain's clock, flops and inverting stages; the flop order lies beside it.
trace_chains = $(PYTHON) tests/scan/chains.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
  $(foreach model,$(SCAN_CELLS) $(SCAN_MACROS),--cells $(model)) $(foreach log,$($(1)_SCAN_LOGS),--log $(log)) \
  --out $(3) --flops $(basename $(3)).flops > $(4) 2>&1

# $(call flush_chains,LEVEL,NETLISTS,REPORT,LOG)
flush_chains = $(call simulate,$($(1)_BENCH)_scan_tb,$(SCAN_CELLS) $(SCAN_MACROS) $(2) \
  tests/scan/scan_flush.sv tests/scan/$($(1)_BENCH)_scan_tb.sv,$(4),+chains=$(3))

# $(call scan_level,LEVEL)
define scan_level
scan-sim-$($(1)_BENCH): $(SCAN_CELLS) $($(1)_SCAN_NETLISTS)
	@mkdir -p $(SCAN_WORK)/$(1)
	@$$(call trace_chains,$(1),$($(1)_SCAN_NETLISTS),$(SCAN_WORK)/$(1)/chains.txt,$(SCAN_WORK)/$(1)/trace.log); \
	  status=$$$$?; grep -h -E '^(CHAIN|PASS|FAIL)' $(SCAN_WORK)/$(1)/trace.log; exit $$$$status
	@$$(call flush_chains,$(1),$($(1)_SCAN_NETLISTS),$(SCAN_WORK)/$(1)/chains.txt,$(SCAN_WORK)/$(1)/flush.log); \
	  status=$$$$?; grep -h -E '^(SCAN FAIL|scan chains)' $(SCAN_WORK)/$(1)/flush.log; exit $$$$status
endef

$(eval $(call scan_level,$(LANE)))
$(eval $(call scan_level,$(TOP)))

scan-sim: scan-sim-lane scan-sim-top

# The lane's netlist and chain report, each broken in turn, must fail: a cut chain and a
# skipped flop in the trace and in the flush, a wrong polarity and length in the flush.
SCAN_CASE := $(SCAN_WORK)/case
must_fail = if ( $(2) ) > /dev/null; then echo "$(1): passed, but it must fail"; exit 1; \
  elif ! grep -q FAIL $(3); then echo "$(1): stopped without a verdict"; tail -n 5 $(3); exit 1; \
  else echo "$(1): fails as it must"; grep -h -m 2 FAIL $(3) | sed 's/^/  /'; fi

scan-sim-case: scan-sim-lane
	@mkdir -p $(SCAN_CASE)
	@for fault in cut bypass; do \
	  $(PYTHON) tests/cases/scan_bad/break_chain.py $$fault < $(ulfh_lane_SCAN_NETLISTS) > $(SCAN_CASE)/$$fault.v \
	    2> $(SCAN_CASE)/$$fault.txt || exit 1; \
	  sed 's/^/  /' $(SCAN_CASE)/$$fault.txt; \
	  $(call must_fail,$$fault trace,$(call trace_chains,$(LANE),$(SCAN_CASE)/$$fault.v,$(SCAN_CASE)/$$fault.chains,$(SCAN_CASE)/$$fault.trace.log),$(SCAN_CASE)/$$fault.trace.log); \
	  $(call must_fail,$$fault flush,$(call flush_chains,$(LANE),$(SCAN_CASE)/$$fault.v,$(SCAN_WORK)/$(LANE)/chains.txt,$(SCAN_CASE)/$$fault.flush.log),$(SCAN_CASE)/$$fault.flush.log); \
	done
	@for fault in invert shorten; do \
	  $(PYTHON) tests/cases/scan_bad/break_chain.py $$fault < $(SCAN_WORK)/$(LANE)/chains.txt > $(SCAN_CASE)/$$fault.chains || exit 1; \
	  $(call must_fail,$$fault flush,$(call flush_chains,$(LANE),$(ulfh_lane_SCAN_NETLISTS),$(SCAN_CASE)/$$fault.chains,$(SCAN_CASE)/$$fault.flush.log),$(SCAN_CASE)/$$fault.flush.log); \
	done

# FOUR-STATE RESET
# Reset from the ports, then a few hundred idle cycles in four states: no control output
# may be unknown once the reset has acted. RTL by default, the placed netlists on request.
FOURSTATE_WORK := $(BUILD)/fourstate
FOURSTATE_RECORD := tests/fourstate/fourstate_record.sv

# $(call fourstate_run,BENCH,FILES,LOG)
fourstate_run = (mkdir -p $(FOURSTATE_WORK) && \
  $(call simulate,$(1)_fourstate_tb,$(2) $(FOURSTATE_RECORD) tests/fourstate/$(1)_fourstate_tb.sv,$(3)); \
  status=$$?; grep -h -E '^(FOURSTATE FAIL|fourstate outputs)' $(3); exit $$status)

fourstate-lane:
	@$(call fourstate_run,lane,$(LANE_RTL) $(wildcard models/*.v),$(FOURSTATE_WORK)/$(LANE).log)

fourstate-top:
	@$(call fourstate_run,top,$(TOP_RTL) $(wildcard models/*.v),$(FOURSTATE_WORK)/$(TOP).log)

fourstate: fourstate-lane fourstate-top

fourstate-netlist: $(SCAN_CELLS) $(ulfh_top_SCAN_NETLISTS)
	@status=0; \
	  echo "$(LANE), $(SCAN_STAGE)"; $(call fourstate_run,lane,$(SCAN_CELLS) $(SCAN_MACROS) $(ulfh_lane_SCAN_NETLISTS),$(FOURSTATE_WORK)/$(LANE).netlist.log) || status=1; \
	  echo "$(TOP), $(SCAN_STAGE)"; $(call fourstate_run,top,$(SCAN_CELLS) $(SCAN_MACROS) $(ulfh_top_SCAN_NETLISTS),$(FOURSTATE_WORK)/$(TOP).netlist.log) || status=1; \
	  exit $$status

# A lane stand-in with lp_valid left unknown must fail.
fourstate-case:
	@$(call must_fail,unreset lp_valid,$(call fourstate_run,lane,tests/cases/fourstate_bad/ulfh_lane.sv,$(FOURSTATE_WORK)/case.log),$(FOURSTATE_WORK)/case.log)

# CONTRACT BENCHES
# The top's bench with the bank checker bound into the top, where it times every bank release
# at the lanes' pins. The sign-off's bench may not reach into the design, so this one runs
# beside it, on the same runs. The lane testbench runs here too, because the sign-off runs
# it only inside its mutants and coverage.
CONTRACT_WORK := $(BUILD)/contract
BENCH_FILES := tb/ulfh_tb_pkg.sv tb/ulfh_iq_driver.sv tb/ulfh_cp_driver.sv tb/ulfh_up_monitor.sv
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
LANE_BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("designs/ulfh_lane.json"))["bench"]["plusargs"]))')

# $(call bench_run,BENCH,FILES,LOG,TEST)
# The simulator prints its own lines after $finish, so the verdict is the last BENCH line.
bench_run = ($(call simulate,$(1),$(2),$(3),+test=$(4)); status=$$?; \
  verdict="$$(grep '^BENCH' $(3) | tail -n 1)"; echo "$(4): $$verdict"; \
  test $$status = 0 && test "$$verdict" = "BENCH PASS")

bank_files = $(1) $(wildcard models/*.v) $(BENCH_FILES) tb/ulfh_bank_check.sv tb/ulfh_tb.sv
lane_files = $(1) $(wildcard models/*.v) tb/ulfh_tb_pkg.sv tb/ulfh_lane_tb.sv

.PHONY: bank-check bank-check-case lane-bench lane-bench-case

bank-check:
	@mkdir -p $(CONTRACT_WORK)/bank
	@status=0; for run in $(BENCH_RUNS); do \
	  $(call bench_run,ulfh_tb,$(call bank_files,$(TOP_RTL)),$(CONTRACT_WORK)/bank/$$run.log,$$run) || status=1; \
	done; exit $$status

lane-bench:
	@mkdir -p $(CONTRACT_WORK)/lane
	@status=0; for run in $(LANE_BENCH_RUNS); do \
	  $(call bench_run,ulfh_lane_tb,$(call lane_files,$(LANE_RTL)),$(CONTRACT_WORK)/lane/$$run.log,$$run) || status=1; \
	done; exit $$status

# $(call patched_copy,CASE,PATCH,FILE) copies FILE into the case's folder and patches it there.
patched_copy = rm -rf $(CONTRACT_WORK)/$(1) && mkdir -p $(CONTRACT_WORK)/$(1)/$(dir $(3)) && \
  cp $(3) $(CONTRACT_WORK)/$(1)/$(3) && patch -s -d $(CONTRACT_WORK)/$(1) -p1 < $(2)

# The expander taking the idle reports through one more register must fail test=saturate,
# the only run in which the lanes' idle reports release a bank.
BANK_CASE_FILE := rtl/top/ulfh_map_expander.sv
bank-check-case:
	@$(call patched_copy,bank_case,tests/cases/bank_release_bad/idle_late.patch,$(BANK_CASE_FILE))
	@$(call must_fail,late bank release,$(call bench_run,ulfh_tb,$(call bank_files,$(filter-out $(BANK_CASE_FILE),$(TOP_RTL)) $(CONTRACT_WORK)/bank_case/$(BANK_CASE_FILE)),$(CONTRACT_WORK)/bank_case/saturate.log,saturate),$(CONTRACT_WORK)/bank_case/saturate.log)

# A lane port that ends a whole section with a beat without data, and a reset that sets the
# idle report, must each fail test=traffic.
PORT_CASE_FILE := rtl/lane/ulfh_lane_port.sv
IDLE_CASE_FILE := rtl/lane/ulfh_lane_input.sv
lane-bench-case:
	@$(call patched_copy,port_case,tests/cases/lane_bad/last_read.patch,$(PORT_CASE_FILE))
	@$(call must_fail,beat without data after a whole section,$(call bench_run,ulfh_lane_tb,$(call lane_files,$(filter-out $(PORT_CASE_FILE),$(LANE_RTL)) $(CONTRACT_WORK)/port_case/$(PORT_CASE_FILE)),$(CONTRACT_WORK)/port_case/traffic.log,traffic),$(CONTRACT_WORK)/port_case/traffic.log)
	@$(call patched_copy,idle_case,tests/cases/lane_bad/idle_at_reset.patch,$(IDLE_CASE_FILE))
	@$(call must_fail,idle report set by a reset,$(call bench_run,ulfh_lane_tb,$(call lane_files,$(filter-out $(IDLE_CASE_FILE),$(LANE_RTL)) $(CONTRACT_WORK)/idle_case/$(IDLE_CASE_FILE)),$(CONTRACT_WORK)/idle_case/traffic.log,traffic),$(CONTRACT_WORK)/idle_case/traffic.log)

# LANE PORTS
# The top's testbench with the lane-port checker bound into every lane, which the sign-off's
# bench may not do. Every run of design.json is built once and judged as the sign-off judges
# a bench run, and by the checker's own verdict. LANE_PORT_STAGE=final puts the lane's routed
# netlist in place of its RTL.
LANE_PORT_WORK := $(BUILD)/lane_ports
LANE_PORT_STAGE ?= rtl
LANE_PORT_SECONDS ?= 300
LANE_PORT_BENCH := $(shell $(PYTHON) tests/bench/runs.py files --design design.json) \
  tb/ulfh_lane_check.sv tb/ulfh_lane_check_bind.sv
LANE_PORT_FILES_rtl := $(TOP_RTL) $(wildcard models/*.v)
LANE_PORT_FILES_final := $(SCAN_CELLS) $(SCAN_MACROS) $(filter-out rtl/lane/%,$(TOP_RTL)) $(BUILD)/$(LANE)/final.v
LANE_PORT_CASES := tests/cases/lane_port_bad

# $(call lane_ports,FILES,FOLDER,RUN NAMES)
lane_ports = $(PYTHON) tests/bench/runs.py runs --design design.json --out $(2).runs $(if $(3),--only $(3)) && \
  ( $(call simulate_runs,ulfh_tb,$(1) $(LANE_PORT_BENCH),$(2),$(2).runs,$(LANE_PORT_SECONDS)) ) && \
  $(PYTHON) tests/bench/runs.py judge --folder $(2) --runs $(2).runs --errors '$(SIMULATION_ERRORS)'

.PHONY: lane-port-check lane-port-check-case

lane-port-check: $(LANE_PORT_FILES_$(LANE_PORT_STAGE))
	@mkdir -p $(LANE_PORT_WORK)
	@echo "lane ports, $(LANE_PORT_STAGE)"
	@$(call lane_ports,$^,$(LANE_PORT_WORK)/$(LANE_PORT_STAGE)) > $(LANE_PORT_WORK)/$(LANE_PORT_STAGE).log 2>&1; \
	  status=$$?; cat $(LANE_PORT_WORK)/$(LANE_PORT_STAGE).log; exit $$status

# Each patch plants one of the lane's mutants in a copy of the lane's RTL (the lane and
# common files), and the run named beside it must fail with the checker's message.
must_fail_on = if ( $(2) ) > $(3) 2>&1; then echo "$(1): passed, but it must fail"; exit 1; \
  elif ! grep -q '^FAIL' $(3); then echo "$(1): stopped without a verdict"; tail -n 5 $(3); exit 1; \
  elif ! grep -h 'BENCH FAIL' $(4) | grep -q -F '$(5)'; then echo "$(1): failed, but not on '$(5)'"; \
    grep -h -m 2 'BENCH FAIL' $(4) | sed 's/^/  /'; exit 1; \
  else echo "$(1): fails as it must"; grep -h -m 2 -F '$(5)' $(4) | sed 's/^/  /'; fi

# $(call lane_port_case,MUTANT,RUN,MESSAGE)
define lane_port_case
	@rm -rf $(LANE_PORT_WORK)/case/$(1) && mkdir -p $(LANE_PORT_WORK)/case/$(1)
	@tar -cf - $(LANE_RTL) | tar -xf - -C $(LANE_PORT_WORK)/case/$(1)
	@patch -s -p1 -d $(LANE_PORT_WORK)/case/$(1) < $(LANE_PORT_CASES)/$(1).patch
	@$(call must_fail_on,$(1) in $(2),$(call lane_ports,$(foreach file,$(TOP_RTL),$(if $(filter $(file),$(LANE_RTL)),$(LANE_PORT_WORK)/case/$(1)/)$(file)) $(wildcard models/*.v),$(LANE_PORT_WORK)/case/$(1)/run,$(2)),$(LANE_PORT_WORK)/case/$(1)/verdict.log,$(LANE_PORT_WORK)/case/$(1)/run/0.log,$(3))
endef

lane-port-check-case:
	$(call lane_port_case,mutant5,test=traffic,lp_slot_id)
	$(call lane_port_case,mutant8,test=traffic,bist_done 1 with no MBIST run)
	$(call lane_port_case,mutant18,test=regs,bist_done low)
	$(call lane_port_case,mutant20,test=traffic,lp_valid without a granted section)
	$(call lane_port_case,mutant94,test=traffic,no lp_last on the last PRB)
