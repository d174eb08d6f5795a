SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON_EXE ?= python3

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
TIMING_INPUTS := flow/load.tcl $(SDC_FILES)

STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
TIMES := $(FLOW_DIR)/times.txt

export PERLITE_ROOT := $(ROOT)
export FLOW_HOME
export FLOW_DIR
export THREADS

.PHONY: all synth floorplan place route gds eco-gds handoff eco-handoff routed-image clock-report cell-report final-clock-report rc-calibration reroute-check cell-report-selftest signoff signoff-1.0 signoff-1.1 ci-flow check-floorplan early image model model-check bench ci clean-flow FORCE
all: place

# stage keys
# A key holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage is redone when the content of its inputs changes, not their dates.
define update_key
	@mkdir -p $(STAMPS)
	@{ printf '%s\n' $(2); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: $(notdir $@)"; fi
endef

# run one openroad stage, with its log and elapsed time
define openroad_stage
	@mkdir -p $(LOGS)
	@rm -f $@
	/usr/bin/time -f '$(1) %e s' -a -o $(TIMES) \
	  openroad -no_init -threads $(THREADS) -exit flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
	@test -f $@
endef

# synthesis
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_DIR := $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/perlite/base
ORFS_ARGS := -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_DIR) \
  PERLITE_ROOT=$(ROOT) RTL_FILES="$(addprefix $(ROOT)/,$(RTL_FILES))" \
  YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# The synthesis key holds the options that change the netlist, not the folders or the thread
# count, so that a build folder can move without a new synthesis. Netlists synthesized at 2 and
# at 8 threads were equal to the byte.
SYNTH_KEY_ARGS := DONT_USE_CELLS=$(SYNTH_DONT_USE) $(shell yosys -V) FLOW_HOME=$(FLOW_HOME)

$(STAMPS)/synth.key: FORCE
	$(call update_key,$(RTL_FILES) flow/config.mk,$(RTL_FILES) '$(SYNTH_KEY_ARGS)')

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.key
	@mkdir -p $(LOGS)
	$(MAKE) $(ORFS_ARGS) clean_synth
	/usr/bin/time -f 'synth %e s' -a -o $(TIMES) $(MAKE) $(ORFS_ARGS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_DIR)/reports/asap7/perlite/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt

synth: $(FLOW_DIR)/1_synth.v

# openroad stages, each reading the previous stage's database
STAGES := scan floorplan macros pins taps grid global_place scan_stitch repair detail_place \
  cts scan_restitch cts_repair global_route detail_route route_repair clock_trim finish eco
ODB_scan := 2_1_scan
ODB_floorplan := 2_2_floorplan
ODB_macros := 2_3_macros
ODB_pins := 2_4_pins
ODB_taps := 2_5_taps
ODB_grid := 2_6_grid
ODB_global_place := 3_1_global_place
ODB_scan_stitch := 3_1b_scan_stitch
ODB_repair := 3_2_repair
ODB_detail_place := 3_3_placed
ODB_cts := 4_1_cts
ODB_scan_restitch := 4_1b_scan_restitch
ODB_cts_repair := 4_2_cts_repair
ODB_global_route := 5_1_global_route
ODB_detail_route := 5_2_route
ODB_route_repair := 5_3_route_repair
ODB_clock_trim := 5_4_clock_trim
ODB_finish := 6_final
ODB_eco := 7_eco

define stage_rules
$(STAMPS)/$(1).key: $(STAMPS)/$(2).key FORCE
	$$(call update_key,$(STAMPS)/$(2).key flow/$(1).tcl flow/settings.tcl $(3),)

$(FLOW_DIR)/$(ODB_$(1)).odb: $(STAMPS)/$(1).key | $(if $(ODB_$(2)),$(FLOW_DIR)/$(ODB_$(2)).odb,$(FLOW_DIR)/1_synth.v)
	$$(call openroad_stage,$(1))

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(ODB_$(1)).odb
endef
$(eval $(call stage_rules,scan,synth))
$(eval $(call stage_rules,floorplan,scan))
$(eval $(call stage_rules,macros,floorplan))
$(eval $(call stage_rules,pins,macros))
$(eval $(call stage_rules,taps,pins))
$(eval $(call stage_rules,grid,taps))
$(eval $(call stage_rules,global_place,grid,$(TIMING_INPUTS)))
$(eval $(call stage_rules,scan_stitch,global_place,flow/scan_domains.tcl))
$(eval $(call stage_rules,repair,scan_stitch,$(TIMING_INPUTS)))
$(eval $(call stage_rules,detail_place,repair,$(TIMING_INPUTS)))
$(eval $(call stage_rules,cts,detail_place,$(TIMING_INPUTS)))
$(eval $(call stage_rules,scan_restitch,cts,$(TIMING_INPUTS) flow/scan_domains.tcl))
$(eval $(call stage_rules,cts_repair,scan_restitch,$(TIMING_INPUTS) flow/repair_hold.tcl))
$(eval $(call stage_rules,global_route,cts_repair,$(TIMING_INPUTS) flow/route_rc.tcl flow/repair_hold.tcl))
$(eval $(call stage_rules,detail_route,global_route))
$(eval $(call stage_rules,route_repair,detail_route,$(TIMING_INPUTS) flow/route_extract.tcl flow/repair_hold.tcl flow/route_swaps.tcl flow/swap_masters.tcl flow/reroute.tcl flow/route_again.tcl))
$(eval $(call stage_rules,clock_trim,route_repair,$(TIMING_INPUTS) flow/route_extract.tcl flow/clock_arrival.tcl flow/swap_masters.tcl))
$(eval $(call stage_rules,finish,clock_trim))

# the timing ECO to 1,000 ps, a round on the routed database
ECO_SDC_FILES := $(sort $(wildcard eco/*.sdc))
$(eval $(call stage_rules,eco,finish,$(TIMING_INPUTS) $(ECO_SDC_FILES) flow/eco_apply.tcl flow/swap_masters.tcl))

floorplan: grid
place: detail_place
route: clock_trim

# gds
# The layer map and the LEF paths come from the platform's KLayout technology, rewritten so that
# the LEFs are found from the DEF's folder; otherwise the vias are lost with only a warning.
FINAL := $(FLOW_DIR)/6_final
KLAYOUT_TECH := $(FLOW_DIR)/klayout/perlite.lyt
$(KLAYOUT_TECH): $(STAMPS)/finish.key
	@mkdir -p $(dir $@)
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(dir $@)/asap7_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(ROOT)/$(FLOW_DIR) --lef-files $(dir $@)/asap7_tech.lef \
	  $(foreach tag,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)

define gds_rule
$(1).gds: $(1).odb $(KLAYOUT_TECH)
	/usr/bin/time -f '$(2) %e s' -a -o $(TIMES) \
	  env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=perlite -rd in_def=$(1).def \
	  -rd in_files="$(foreach tag,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/$(2).log
endef
ECO_FINAL := $(FLOW_DIR)/7_eco
$(eval $(call gds_rule,$(FINAL),gds))
$(eval $(call gds_rule,$(ECO_FINAL),eco_gds))

gds: $(FINAL).gds
eco-gds: $(ECO_FINAL).gds

# hand-off views
# Each corner's Liberty view and each mode's SDC are written in an openroad session of its own,
# and the slow session also writes the LEF. The netlist, DEF, SPEF and GDS are copies of the
# stage's own views. The kit's extraction rules hold one RC corner, so both SPEF files come
# from one extraction.
HANDOFF_NAMES := perlite.gds perlite.lef perlite_slow.lib perlite_fast.lib perlite.v perlite_slow.spef \
  perlite_fast.spef perlite_func.sdc perlite_shift.sdc perlite.def
HANDOFF_INPUTS := flow/handoff.tcl flow/handoff_lef.py scripts/check_lef.tcl flow/settings.tcl $(TIMING_INPUTS)

define write_handoff
	@mkdir -p $(6)/logs
	rm -rf $(4)
	for view in slow fast func shift; do \
	  FLOW_DIR=$(6) HANDOFF_VIEW=$$view HANDOFF_DB=$(1) HANDOFF_SDC_FUNC=$(2) HANDOFF_SDC_SHIFT=$(3) HANDOFF_DIR=$(4) \
	    HANDOFF_REVISION=$(5) /usr/bin/time -f "handoff_$(1)_$$view %e s" -a -o $(6)/times.txt \
	    openroad -no_init -threads $(THREADS) -exit flow/handoff.tcl 2>&1 | tee $(6)/logs/handoff_$(1)_$$view.log; \
	done
	cp $(6)/$(1).gds $(4)/perlite.gds
	cp $(6)/$(1).v $(4)/perlite.v
	cp $(6)/$(1).def $(4)/perlite.def
	for corner in slow fast; do cp $(6)/$(1).spef $(4)/perlite_$$corner.spef; done
	@for name in $(HANDOFF_NAMES); do test -s $(4)/$$name || { echo "handoff: $(4)/$$name is missing or empty"; exit 1; }; done
	FLOW_DIR=$(6) HANDOFF_LEF=$(4)/perlite.lef HANDOFF_DEF=$(4)/perlite.def \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_lef.tcl 2>&1 | tee $(6)/logs/check_lef_$(1).log
endef

HANDOFF := $(FLOW_DIR)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(HANDOFF_NAMES))

$(STAMPS)/handoff.key: $(STAMPS)/finish.key FORCE
	$(call update_key,$(STAMPS)/finish.key $(HANDOFF_INPUTS),6_final base constraints/perlite_func.sdc constraints/perlite_shift.sdc)

$(HANDOFF_VIEWS) &: $(STAMPS)/handoff.key $(FINAL).gds
	$(call write_handoff,6_final,constraints/perlite_func.sdc,constraints/perlite_shift.sdc,$(HANDOFF),base,$(FLOW_DIR))

# the ECO moves only the functional clocks
ECO_HANDOFF := $(FLOW_DIR)/handoff_eco
ECO_HANDOFF_VIEWS := $(addprefix $(ECO_HANDOFF)/,$(HANDOFF_NAMES))

$(STAMPS)/eco_handoff.key: $(STAMPS)/eco.key FORCE
	$(call update_key,$(STAMPS)/eco.key $(HANDOFF_INPUTS) $(ECO_SDC_FILES),7_eco eco eco/perlite_func.sdc constraints/perlite_shift.sdc)

$(ECO_HANDOFF_VIEWS) &: $(STAMPS)/eco_handoff.key $(ECO_FINAL).gds
	$(call write_handoff,7_eco,eco/perlite_func.sdc,constraints/perlite_shift.sdc,$(ECO_HANDOFF),eco,$(FLOW_DIR))

handoff: $(HANDOFF_VIEWS)
eco-handoff: $(ECO_HANDOFF_VIEWS)

# port timing of the liberty views against the netlist and its routed wires
# A small top drives and loads the ports as the block's constraints do. The netlist is timed
# with the block's derates and without them, and the view as it stands and with the same
# derates set in the top. Each mode's written SDC is then read back on the netlist and SPEF.
# The hand-off folder is read as it stands, so a missing view fails here and never starts the
# flow.
PORT_RUNS := netlist:1:netlist netlist:0:netlist_plain liberty:0:liberty liberty:1:liberty_derated

define compare_ports
	@mkdir -p $(4)/handoff_ports/$(1) $(4)/logs
	for corner in slow fast; do \
	  for run in $(PORT_RUNS); do \
	    IFS=: read view derate name <<< "$$run"; \
	    PORT_VIEW=$$view PORT_DERATE=$$derate PORT_CORNER=$$corner HANDOFF_DIR=$(2) PORT_CLOCKS=$(3) \
	      PORT_OUT=$(4)/handoff_ports/$(1)/$${name}_$$corner.txt \
	      sta -no_init -threads $(REPORT_THREADS) -exit scripts/port_timing.tcl > $(4)/logs/ports_$(1)_$${name}_$$corner.log 2>&1 \
	      || { tail -5 $(4)/logs/ports_$(1)_$${name}_$$corner.log; exit 1; }; \
	  done; \
	  for pair in netlist_plain:liberty netlist:liberty netlist:liberty_derated; do \
	    IFS=: read reference name <<< "$$pair"; \
	    echo "$(1), $$corner corner, $$name against $$reference"; \
	    $(PYTHON_EXE) scripts/port_compare.py $(4)/handoff_ports/$(1)/$${reference}_$$corner.txt \
	      $(4)/handoff_ports/$(1)/$${name}_$$corner.txt | tee $(4)/handoff_ports/$(1)/$${name}_$${reference}_$$corner.txt; \
	  done; \
	done
	for mode in func shift; do \
	  HANDOFF_DIR=$(2) SDC_MODE=$$mode sta -no_init -threads $(REPORT_THREADS) -exit scripts/sdc_timing.tcl \
	    > $(4)/logs/sdc_$(1)_$$mode.log 2>&1 || { tail -5 $(4)/logs/sdc_$(1)_$$mode.log; exit 1; }; \
	  grep '^sdc_timing:' $(4)/logs/sdc_$(1)_$$mode.log; \
	done
endef

.PHONY: handoff-ports eco-handoff-ports
handoff-ports:
	$(call compare_ports,base,$(HANDOFF),constraints/clocks_func.sdc,$(FLOW_DIR))

eco-handoff-ports:
	$(call compare_ports,eco,$(ECO_HANDOFF),eco/clocks_func.sdc,$(FLOW_DIR))

# reports and checks
# These read the databases as they stand and never start the flow, because the thread count is
# part of the synthesis key and a report run at another count would rebuild every stage.
REPORT_THREADS ?= 4

# clock tree figures at both corners
clock-report:
	CLOCK_DB=$(ODB_cts_repair) openroad -no_init -threads $(REPORT_THREADS) -exit scripts/clock_report.tcl 2>&1 \
	  | tee $(LOGS)/clock_report_cts.log

# checks on the placed design
PLACED := $(FLOW_DIR)/3_3_placed.odb

check-floorplan:
	openroad -no_init -threads $(REPORT_THREADS) -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

early:
	signoff run signoff/perlite.toml --early $(PLACED) --out build/signoff-early

image:
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(REPORT_THREADS) -exit flow/image.tcl 2>&1 | tee $(LOGS)/image.log
	mkdir -p runs
	$(PYTHON_EXE) flow/shrink_image.py $(FLOW_DIR)/3_3_placed_large.png runs/placed.png 800

routed-image:
	IMAGE_DB=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(REPORT_THREADS) -exit flow/image.tcl 2>&1 \
	  | tee $(LOGS)/routed_image.log
	mkdir -p runs
	$(PYTHON_EXE) flow/shrink_image.py $(FLOW_DIR)/6_final_large.png runs/routed.png 800

ci-flow: place
	openroad -no_init -threads $(REPORT_THREADS) -exit flow/check.tcl 2>&1 | tee $(LOGS)/check.log
	$(MAKE) check-floorplan early

# release 1.0's final DEF files against those of run route_9 (runs/release_1_0.sha256, written
# by sha256sum in build/flow from route_9's build)
.PHONY: check-release-1.0
check-release-1.0:
	cd $(FLOW_DIR) && sha256sum --check $(ROOT)/runs/release_1_0.sha256

# revision 1.1 sources
# The counter clear of revision 1.1 is a patch on copies of the released RTL and bench, so
# that release 1.0 still builds from rtl/ and tb/ as they stand.
REV11_DIR := build/rev1_1
REV11_PATCHES := eco/rev1_1_rtl.patch $(wildcard eco/rev1_1_bench.patch)

# revision 1.2 mends the AXI readies at a core reset on top of revision 1.1; the four-lane part
# carries the same mend
REV12_PATCHES := $(REV11_PATCHES) eco/rev1_2_rtl.patch $(wildcard eco/rev1_2_bench.patch)

.PHONY: rev1_1-sources
rev1_1-sources:
	rm -rf $(REV11_DIR)/rtl $(REV11_DIR)/tb
	mkdir -p $(REV11_DIR)
	cp -r rtl tb $(REV11_DIR)/
	for patch in $(REV11_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(REV11_DIR) < $$patch; done

# revision 1.2 sources, revision 1.1's with the AXI ready mend
REV12_DIR := build/rev1_2

.PHONY: rev1_2-sources
rev1_2-sources:
	rm -rf $(REV12_DIR)/rtl $(REV12_DIR)/tb
	mkdir -p $(REV12_DIR)
	cp -r rtl tb $(REV12_DIR)/
	for patch in $(REV12_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(REV12_DIR) < $$patch; done

# synthesis of the revision 1.1 RTL, the reference of the equivalence check
# The layout of revision 1.1 is not synthesized from it: its gates come from point edits on
# release 1.0's database (flow/clear_edit.tcl).
REV11_FLOW := $(REV11_DIR)/flow
REV11_ORFS := $(abspath $(REV11_DIR))/orfs
REV11_ORFS_ARGS := $(subst WORK_HOME=$(ORFS_DIR),WORK_HOME=$(REV11_ORFS),$(subst RTL_FILES="$(addprefix $(ROOT)/,$(RTL_FILES))",RTL_FILES="$(addprefix $(ROOT)/$(REV11_DIR)/,$(RTL_FILES))",$(ORFS_ARGS)))

$(STAMPS)/synth11.key: FORCE
	$(call update_key,$(RTL_FILES) eco/rev1_1_rtl.patch flow/config.mk,$(RTL_FILES) '$(SYNTH_KEY_ARGS)')

$(REV11_FLOW)/1_synth.v: $(STAMPS)/synth11.key
	@mkdir -p $(LOGS) $(REV11_FLOW)
	$(MAKE) rev1_1-sources
	$(MAKE) $(REV11_ORFS_ARGS) clean_synth
	/usr/bin/time -f 'synth11 %e s' -a -o $(TIMES) $(MAKE) $(REV11_ORFS_ARGS) $(REV11_ORFS)/results/asap7/perlite/base/1_2_yosys.v
	cp $(REV11_ORFS)/results/asap7/perlite/base/1_2_yosys.v $@
	cp $(REV11_ORFS)/reports/asap7/perlite/base/synth_stat.txt $(REV11_FLOW)/1_synth_stat.txt

synth-1.1: $(REV11_FLOW)/1_synth.v

# revision 1.1 on release 1.0's routed database
# The stages run on the final database of release 1.0 in build/flow, which make builds first,
# and write their own folder; the timing ECO stage of release 1.0 runs again there.
FLOW11 := build/flow11
STAMPS11 := $(FLOW11)/stamps
REV11_TIMING := $(TIMING_INPUTS) flow/settings.tcl

define stage11
$(STAMPS11)/$(1).key: $(2) FORCE
	@mkdir -p $(STAMPS11)
	@{ cat $(2) $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key changed: $(1)"; fi

$(FLOW11)/$(4).odb: $(STAMPS11)/$(1).key | $(5)
	@mkdir -p $(FLOW11)/logs
	@rm -f $$@
	FLOW_DIR=$(FLOW11) /usr/bin/time -f '$(1) %e s' -a -o $(FLOW11)/times.txt \
	  openroad -no_init -threads $(THREADS) -exit $(6) 2>&1 | tee $(FLOW11)/logs/$(1).log
	@test -f $$@

.PHONY: $(1)
$(1): $(FLOW11)/$(4).odb
endef
$(eval $(call stage11,clear_edit,$(STAMPS)/finish.key,flow/clear_edit.tcl $(REV11_TIMING),6_1_clear_edit,$(FINAL).odb,flow/clear_edit.tcl))
$(eval $(call stage11,clear_route,$(STAMPS11)/clear_edit.key,flow/clear_route.tcl flow/clear_route_block.tcl flow/route_held.tcl flow/route_held_round.tcl flow/reroute.tcl flow/settings.tcl,6_2_clear_route,$(FLOW11)/6_1_clear_edit.odb,flow/clear_route.tcl))
$(eval $(call stage11,clear_repair,$(STAMPS11)/clear_route.key,flow/clear_repair.tcl flow/clear_swaps.tcl flow/route_extract.tcl flow/swap_masters.tcl $(REV11_TIMING),6_3_clear_repair,$(FLOW11)/6_2_clear_route.odb,flow/clear_repair.tcl))
$(eval $(call stage11,clear_finish,$(STAMPS11)/clear_repair.key,flow/clear_finish.tcl $(REV11_TIMING),6_final,$(FLOW11)/6_3_clear_repair.odb,flow/clear_finish.tcl))
$(eval $(call stage11,eco11,$(STAMPS11)/clear_finish.key,flow/eco.tcl flow/eco_apply.tcl flow/swap_masters.tcl $(ECO_SDC_FILES) $(REV11_TIMING),7_eco,$(FLOW11)/6_final.odb,flow/eco.tcl))

# the clear's route as the whole block's route alone
# flow/clear_route.tcl first routes the opened nets with the others held, which ends with held
# corners too close on release 1.0's base, and then routes the whole block from 6_1_clear_edit
# with flow/clear_route_block.tcl. This target runs that script at once into the stage's own
# database, so the result is the same and the held route's time is saved. The stage's key is
# written first, so make takes the database as the stage's.
.PHONY: clear-route-whole
clear-route-whole: $(STAMPS11)/clear_route.key | $(FLOW11)/6_1_clear_edit.odb
	@if [ -f $(FLOW11)/6_2_clear_route.odb ] && [ $(FLOW11)/6_2_clear_route.odb -nt $(STAMPS11)/clear_route.key ]; then \
	  echo "clear-route-whole: $(FLOW11)/6_2_clear_route.odb is up to date"; \
	else \
	  mkdir -p $(FLOW11)/logs && rm -f $(FLOW11)/6_2_clear_route.odb && \
	  FLOW_DIR=$(FLOW11) /usr/bin/time -f 'clear_route %e s' -a -o $(FLOW11)/times.txt \
	    openroad -no_init -threads $(THREADS) -exit flow/clear_route_block.tcl 2>&1 | tee $(FLOW11)/logs/clear_route.log; \
	  test -f $(FLOW11)/6_2_clear_route.odb; \
	fi

KLAYOUT_TECH11 := $(FLOW11)/klayout/perlite.lyt
$(KLAYOUT_TECH11): $(KLAYOUT_TECH)
	@mkdir -p $(dir $@)
	sed 's|$(ROOT)/$(FLOW_DIR)|$(ROOT)/$(FLOW11)|g' $< > $@
	cp $(dir $<)/asap7_tech.lef $(dir $@)/

define gds11_rule
$(1).gds: $(1).odb $(KLAYOUT_TECH11)
	/usr/bin/time -f '$(2) %e s' -a -o $(FLOW11)/times.txt \
	  env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=perlite -rd in_def=$(1).def \
	  -rd in_files="$(foreach tag,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=$(KLAYOUT_TECH11) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW11)/logs/$(2).log
endef
$(eval $(call gds11_rule,$(FLOW11)/6_final,gds11))
$(eval $(call gds11_rule,$(FLOW11)/7_eco,eco_gds11))

# hand-off views of the 1.1 revisions, written as release 1.0's are
# The flow folder is the sixth argument of write_handoff, not a target-specific variable, since
# make hands those on to the prerequisites and would run release 1.0's stages in build/flow11.
HANDOFF11 := $(FLOW11)/handoff
ECO_HANDOFF11 := $(FLOW11)/handoff_eco
HANDOFF11_VIEWS := $(addprefix $(HANDOFF11)/,$(HANDOFF_NAMES))
ECO_HANDOFF11_VIEWS := $(addprefix $(ECO_HANDOFF11)/,$(HANDOFF_NAMES))

$(STAMPS11)/handoff.key: $(STAMPS11)/clear_finish.key FORCE
	@{ cat $(STAMPS11)/clear_finish.key $(HANDOFF_INPUTS); echo rev11_base; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: handoff"; fi

$(STAMPS11)/eco_handoff.key: $(STAMPS11)/eco11.key FORCE
	@{ cat $(STAMPS11)/eco11.key $(HANDOFF_INPUTS) $(ECO_SDC_FILES); echo rev11_eco; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: eco_handoff"; fi

$(HANDOFF11_VIEWS) &: $(STAMPS11)/handoff.key $(FLOW11)/6_final.gds
	$(call write_handoff,6_final,constraints/perlite_func.sdc,constraints/perlite_shift.sdc,$(HANDOFF11),rev11_base,$(FLOW11))

$(ECO_HANDOFF11_VIEWS) &: $(STAMPS11)/eco_handoff.key $(FLOW11)/7_eco.gds
	$(call write_handoff,7_eco,eco/perlite_func.sdc,constraints/perlite_shift.sdc,$(ECO_HANDOFF11),rev11_eco,$(FLOW11))

# worst slack between clk and s_axi_aclk on a hand-off folder's netlist, SPEF and functional SDC,
# one corner a session, and the pin skew between the two clocks that it allows
CROSSING_DIR ?= $(HANDOFF)
CROSSING_TOP ?= perlite
CROSSING_SPEF_DIR ?= $(CROSSING_DIR)
CROSSING_SPEF_NAME ?= $(CROSSING_TOP)_CORNER.spef
CROSSING_LOGS ?= build/crossing/$(notdir $(CROSSING_DIR))

.PHONY: crossing-slack
crossing-slack:
	@mkdir -p $(CROSSING_LOGS)
	@for corner in slow fast; do \
	  CROSSING_CORNER=$$corner CROSSING_TOP=$(CROSSING_TOP) CROSSING_NETLIST=$(CROSSING_DIR)/$(CROSSING_TOP).v \
	    CROSSING_SPEF=$(CROSSING_SPEF_DIR)/$(subst CORNER,$$corner,$(CROSSING_SPEF_NAME)) \
	    CROSSING_SDC=$(CROSSING_DIR)/$(CROSSING_TOP)_func.sdc \
	    sta -no_init -threads $(REPORT_THREADS) -exit scripts/crossing_slack.tcl > $(CROSSING_LOGS)/$$corner.log 2>&1 \
	    || { tail -n 5 $(CROSSING_LOGS)/$$corner.log; echo "crossing-slack: $$corner failed"; exit 1; }; \
	  grep '^crossing_slack:' $(CROSSING_LOGS)/$$corner.log | grep -q 'may arrive' \
	    || { echo "crossing-slack: no result at $$corner"; exit 1; }; \
	  grep '^crossing_slack:' $(CROSSING_LOGS)/$$corner.log; \
	done

# the 1.1 LEF against release 1.0's of the same revision, in what a top reads and what is frozen
# scripts/lef_compare.py fails on any difference in the header, the pins, the pin order and the
# obstructions on every layer but the threshold implants, which follow the cells below them and
# are reported with their shape counts. lef-compare-selftest shows it failing on one change in
# each frozen part and passing, with its report, on a changed implant shape alone.
.PHONY: check-lef-1.1 lef-compare-selftest
check-lef-1.1:
	@failed=""; \
	for pair in $(HANDOFF)/perlite.lef:$(HANDOFF11)/perlite.lef $(ECO_HANDOFF)/perlite.lef:$(ECO_HANDOFF11)/perlite.lef; do \
	  IFS=: read reference candidate <<< "$$pair"; \
	  echo "$$candidate against $$reference"; \
	  $(PYTHON_EXE) scripts/lef_compare.py $$reference $$candidate || failed="$$failed $$candidate"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-lef-1.1: differs from release 1.0:$$failed"; exit 1; fi

LEF_CASES := tests/cases/lef
lef-compare-selftest:
	$(PYTHON_EXE) scripts/lef_compare.py $(LEF_CASES)/reference.lef $(LEF_CASES)/reference.lef
	for case in pin_moved pin_order size_changed routing_obs_changed cut_obs_added; do \
	  if $(PYTHON_EXE) scripts/lef_compare.py $(LEF_CASES)/reference.lef $(LEF_CASES)/$$case.lef; then \
	    echo "lef-compare-selftest: $$case passed"; exit 1; fi; \
	done
	$(PYTHON_EXE) scripts/lef_compare.py $(LEF_CASES)/reference.lef $(LEF_CASES)/implant_changed.lef \
	  | tee build/lef_compare_implant.txt
	grep -q '^lef_compare: obstructions on LVTN (implant, reported only): 1 and 1 shapes, differs' \
	  build/lef_compare_implant.txt
	@echo "lef-compare-selftest: every frozen change failed, the implant change passed with its report"

# port timing of the 1.1 views
# Each view is judged against its own netlist and wires as release 1.0's are, and then against
# release 1.0's view of the same revision, port by port and at both corners, with the same
# small top and the clock of that revision.
define compare_release
	@mkdir -p $(FLOW11)/handoff_ports/release_1_0/$(1)
	for corner in slow fast; do \
	  for run in liberty:0:liberty liberty:1:liberty_derated; do \
	    IFS=: read view derate name <<< "$$run"; \
	    PORT_VIEW=$$view PORT_DERATE=$$derate PORT_CORNER=$$corner HANDOFF_DIR=$(2) PORT_CLOCKS=$(3) \
	      PORT_OUT=$(FLOW11)/handoff_ports/release_1_0/$(1)/$${name}_$$corner.txt \
	      sta -no_init -threads $(REPORT_THREADS) -exit scripts/port_timing.tcl \
	      > $(FLOW11)/logs/ports_1_0_$(1)_$${name}_$$corner.log 2>&1 \
	      || { tail -5 $(FLOW11)/logs/ports_1_0_$(1)_$${name}_$$corner.log; exit 1; }; \
	    echo "$(1), $$corner corner, 1.1 $$name against 1.0's"; \
	    $(PYTHON_EXE) scripts/port_compare.py --names 1.0 1.1 \
	      $(FLOW11)/handoff_ports/release_1_0/$(1)/$${name}_$$corner.txt $(FLOW11)/handoff_ports/$(1)/$${name}_$$corner.txt \
	      | tee $(FLOW11)/handoff_ports/$(1)/$${name}_release_1_0_$$corner.txt; \
	  done; \
	done
endef

.PHONY: handoff-ports-1.1
handoff-ports-1.1:
	$(call compare_ports,base,$(HANDOFF11),constraints/clocks_func.sdc,$(FLOW11))
	$(call compare_ports,eco,$(ECO_HANDOFF11),eco/clocks_func.sdc,$(FLOW11))
	$(call compare_release,base,$(HANDOFF),constraints/clocks_func.sdc)
	$(call compare_release,eco,$(ECO_HANDOFF),eco/clocks_func.sdc)

.PHONY: handoff-1.1 eco-handoff-1.1
handoff-1.1: $(HANDOFF11_VIEWS)
eco-handoff-1.1: $(ECO_HANDOFF11_VIEWS)

.PHONY: base-1.1 eco-1.1
base-1.1: $(FLOW11)/6_final.gds $(REV11_FLOW)/1_synth.v
eco-1.1: $(FLOW11)/7_eco.gds

# reference model and generated bench inputs
# Revision 1.1's cases go to tests/cases/rev1_1 and the four-lane part's to tests/cases/perlite4,
# beside release 1.0's, and the streams of the settle and allocation rules to tests/cases/rules.
model:
	python3 model/gen_cases.py
	python3 model/gen_cases.py --revision 1.1
	python3 model/gen_cases.py --revision 1.1 --lanes 4
	python3 model/gen_cases.py --revision 1.1 --lanes 4 --rules

# the committed cases must be what the generator writes now
model-check:
	rm -rf build/model-cases
	python3 model/gen_cases.py --out build/model-cases
	python3 model/gen_cases.py --revision 1.1 --out build/model-cases/rev1_1
	python3 model/gen_cases.py --revision 1.1 --lanes 4 --out build/model-cases/perlite4
	python3 model/gen_cases.py --revision 1.1 --lanes 4 --rules --out build/model-cases/rules
	diff -r -x README.rst -x lef -x handoff_names build/model-cases tests/cases

bench:
	signoff run signoff/perlite.toml --only design,bench --out build/signoff-bench

bench-1.1: rev1_1-sources
	signoff run signoff/perlite11.toml --only design,bench --out build/signoff-bench11

bench-1.2: rev1_2-sources
	signoff run signoff/perlite12.toml --only design,bench --out build/signoff-bench12

# the reset_ready run of revision 1.2's bench on revision 1.1's RTL, where it must fail on the readies
# at the second aclk edge of a core reset, and on revision 1.2's, where it must pass
# Each run has a design file and configuration of its own under RESET_READY_DIR, with reset_ready as the
# only run.
RESET_READY_DIR := build/rev1_2_unmended
RESET_READY_MESSAGE := ERROR cycle [0-9]*: awready 1, wready 1, arready 1 at aclk edge 2 of a core reset
RESET_READY_FILTER := (.files, .bench.files) |= map(sub("^build/rev1_2/"; $$source + "/")) | .bench.plusargs = ["+test=reset_ready"]

.PHONY: reset-ready-selftest
reset-ready-selftest: rev1_2-sources
	rm -rf $(RESET_READY_DIR) build/signoff-ready
	mkdir -p $(RESET_READY_DIR)
	cp -r rtl tb $(RESET_READY_DIR)/
	for patch in $(REV11_PATCHES) eco/rev1_2_bench.patch; do patch -p1 --quiet --no-backup-if-mismatch -d $(RESET_READY_DIR) < $$patch; done
	for tree in unmended mended; do \
	  source=$$([ $$tree = unmended ] && echo $(RESET_READY_DIR) || echo $(REV12_DIR)); \
	  jq --arg source $$source '$(RESET_READY_FILTER)' eco/design_1_2.json > $(RESET_READY_DIR)/design_$$tree.json; \
	  sed 's|^design = .*|design = "$(RESET_READY_DIR)/design_'$$tree'.json"|' signoff/perlite12.toml > $(RESET_READY_DIR)/ready_$$tree.toml; \
	done
	signoff run $(RESET_READY_DIR)/ready_unmended.toml --only bench --out build/signoff-ready/unmended > $(RESET_READY_DIR)/unmended.log 2>&1 || true
	@tail -n 3 $(RESET_READY_DIR)/unmended.log
	@log=build/signoff-ready/unmended/bench/run.test=reset_ready.log; \
	if ! grep -q '^BENCH FAIL' $$log; then echo "reset-ready-selftest: reset_ready did not fail on revision 1.1's RTL"; exit 1; fi; \
	grep -m 1 "$(RESET_READY_MESSAGE)" $$log || { echo "reset-ready-selftest: reset_ready failed without its readies message"; exit 1; }; \
	grep -m 1 '^BENCH FAIL' $$log
	signoff run $(RESET_READY_DIR)/ready_mended.toml --only bench --out build/signoff-ready/mended > $(RESET_READY_DIR)/mended.log 2>&1 \
	  || { tail -n 5 $(RESET_READY_DIR)/mended.log; echo "reset-ready-selftest: reset_ready failed on revision 1.2's RTL"; exit 1; }
	@tail -n 3 $(RESET_READY_DIR)/mended.log
	@grep '^BENCH PASS' build/signoff-ready/mended/bench/run.test=reset_ready.log \
	  || { echo "reset-ready-selftest: reset_ready did not pass on revision 1.2's RTL"; exit 1; }
	@echo "reset-ready-selftest: reset_ready fails without the ready mend and passes with it"

# the streams of tests/cases/rules on the four-lane RTL
# Runs timed by the stated rules must pass with every timed edge seen, and the settle runs timed by
# the other settle reading must fail first on a timed edge. The other allocation reading gives the
# stated cycles, so it has no run. The bench reads its cases from tests/cases/perlite4, so each run
# names its case from there.
RULES_DIR := build/rules-check
RULES_OUT := build/signoff-rules
RULES_STATED := settle0 settle1 settle2 settle3 allocation
RULES_OTHER := settle0_other settle1_other settle2_other settle3_other
RULES_FILTER := .bench.data += ["tests/cases/rules"] | .bench.plusargs = ($$runs | split(" ") | map("+test=../rules/" + .))
RULES_TIMED_ERROR := ^ERROR cycle [0-9]+: timed key [0-9]+: (acceptance|result) [0-9]+ cycles after the stream's first key, expected [0-9]+$$

.PHONY: rules-check
rules-check: perlite4-sources
	rm -rf $(RULES_DIR) $(RULES_OUT)
	mkdir -p $(RULES_DIR)
	jq --arg runs "$(RULES_STATED)" '$(RULES_FILTER)' perlite4/design.json > $(RULES_DIR)/design_stated.json
	jq --arg runs "$(RULES_OTHER)" '$(RULES_FILTER)' perlite4/design.json > $(RULES_DIR)/design_other.json
	for set in stated other; do \
	  sed 's|^design = .*|design = "$(RULES_DIR)/design_'$$set'.json"|' signoff/perlite4.toml > $(RULES_DIR)/rules_$$set.toml; \
	done
	@failed=""; \
	signoff run $(RULES_DIR)/rules_stated.toml -j 2 --only bench --out $(RULES_OUT)/stated > $(RULES_DIR)/stated.log 2>&1 & \
	stated_run=$$!; \
	signoff run $(RULES_DIR)/rules_other.toml -j 2 --only bench --out $(RULES_OUT)/other > $(RULES_DIR)/other.log 2>&1 & \
	other_run=$$!; \
	wait $$stated_run || failed="$$failed stated-verdict"; \
	wait $$other_run && failed="$$failed other-verdict"; \
	tail -n 3 $(RULES_DIR)/stated.log $(RULES_DIR)/other.log; \
	grep -q '^PASS  bench' $(RULES_DIR)/stated.log || failed="$$failed stated-bench"; \
	for run in $(RULES_STATED); do \
	  log=$(RULES_OUT)/stated/bench/run.test=$$run.log; \
	  timed=$$(grep -c '^18' tests/cases/rules/$$run.prog.hex || true); \
	  if [ "$$timed" -gt 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log \
	    && grep -q "^timed stream keys: $$timed, acceptances and results on their cycles: $$((2 * timed)) of $$((2 * timed))$$" $$log; then \
	    echo "rules-check: $$run passed with $$((2 * timed)) timed edges"; \
	  else \
	    echo "rules-check: $$run did not pass with every timed edge seen ($$log)"; failed="$$failed $$run"; \
	  fi; \
	done; \
	for run in $(RULES_OTHER); do \
	  log=$(RULES_OUT)/other/bench/run.test=$$run.log; \
	  first=$$(grep -m 1 '^ERROR' $$log || true); \
	  if grep -q '^BENCH FAIL' $$log && grep -Eq "$(RULES_TIMED_ERROR)" <<< "$$first"; then \
	    echo "rules-check: $$run failed as it must, $$first"; \
	  else \
	    echo "rules-check: $$run did not fail first on a timed edge ($$log)"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "rules-check: failed:$$failed"; exit 1; fi; \
	echo "rules-check: every stream keeps the stated rules' cycles and fails with the other settle reading's"

# proofs that surviving mutants of revision 1.2 change no output, each with a fault of the same kind
# that changes one and must fail its proof (formal/mutant_miter.tcl names the faults), and the
# time limit of each in seconds
MUTANT_PROOFS := slot25_subtable:600 reset_seen:1500
MUTANT_PROOF_FAULTS := slot25_subtable_low:600 reset_seen_low:600

.PHONY: mutant-proofs
mutant-proofs: rev1_2-sources
	@failed=""; \
	for proof in $(MUTANT_PROOFS); do \
	  formal/mutant_proof $${proof%%:*} proved $${proof##*:} || failed="$$failed $${proof%%:*}"; \
	done; \
	for proof in $(MUTANT_PROOF_FAULTS); do \
	  formal/mutant_proof $${proof%%:*} fails $${proof##*:} || failed="$$failed $${proof%%:*}"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: failed:$$failed"; exit 1; fi

# continuous integration
ci: model-check lef-compare-selftest release-keys release-keys-selftest perlite4-check-names-selftest reset-ready-selftest \
  rules-check
	signoff run signoff/perlite.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) rev1_1-sources
	signoff run signoff/perlite11.toml --only design,bench,coverage,mutants --out build/signoff-ci11
	$(MAKE) rev1_2-sources
	signoff run signoff/perlite12.toml --only design,bench,coverage,mutants --out build/signoff-ci12
	$(MAKE) perlite4-sources
	signoff run signoff/perlite4.toml --only design,bench,coverage,mutants --out build/signoff-ci4
	$(MAKE) ci-flow
	$(MAKE) perlite4-ci-flow

# sign-off
# The command's whole run on the base and on the ECO, side by side on SIGNOFF_JOBS cores each,
# then the project's own checks on both final databases. Every check runs even when an earlier
# one fails, and the target fails if any did.
SIGNOFF_OUT := build/signoff/perlite
SIGNOFF_ECO_OUT := build/signoff/perlite_eco
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 7
signoff-1.0: $(FINAL).gds $(ECO_FINAL).gds
	@failed=""; \
	signoff run signoff/perlite.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 & \
	base_run=$$!; \
	signoff run signoff/perlite_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_ARGS) > $(LOGS)/signoff_eco.log 2>&1 & \
	eco_run=$$!; \
	wait $$base_run || failed="$$failed signoff"; \
	wait $$eco_run || failed="$$failed signoff-eco"; \
	tail -n 3 $(LOGS)/signoff.log $(LOGS)/signoff_eco.log; \
	grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log || failed="$$failed signoff-verdict"; \
	grep -q '^SIGNOFF PASS' $(LOGS)/signoff_eco.log || failed="$$failed signoff-eco-verdict"; \
	$(MAKE) scan-sim SCAN_DB=$(FINAL).odb || failed="$$failed scan-sim"; \
	$(MAKE) reset-sim RESET_NETLIST=$(FINAL).odb || failed="$$failed reset-sim"; \
	$(MAKE) dft-selftest SCAN_DB=$(FINAL).odb || failed="$$failed dft-selftest"; \
	$(MAKE) slvt SLVT_DB=$(FINAL).odb || failed="$$failed slvt"; \
	$(MAKE) cell-report || failed="$$failed cell-report"; \
	$(MAKE) final-clock-report || failed="$$failed final-clock-report"; \
	PLACED_DB=$(FINAL).odb openroad -no_init -threads $(REPORT_THREADS) -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_floorplan_final.log || failed="$$failed check-floorplan"; \
	$(MAKE) scan-sim SCAN_DB=$(ECO_FINAL).odb DFT_DIR=build/dft/eco || failed="$$failed eco-scan-sim"; \
	$(MAKE) reset-sim RESET_NETLIST=$(ECO_FINAL).odb DFT_DIR=build/dft/eco || failed="$$failed eco-reset-sim"; \
	$(MAKE) slvt SLVT_DB=$(ECO_FINAL).odb || failed="$$failed eco-slvt"; \
	PLACED_DB=$(ECO_FINAL).odb openroad -no_init -threads $(REPORT_THREADS) -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_floorplan_eco.log || failed="$$failed eco-check-floorplan"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"


# release 1.1: its base on release 1.0's routed database and its timing ECO, each run of the
# command beside the other, then the project's own checks on both final databases
SIGNOFF11_OUT := build/signoff/perlite11
SIGNOFF11_ECO_OUT := build/signoff/perlite11_eco
FINAL11 := $(FLOW11)/6_final
ECO_FINAL11 := $(FLOW11)/7_eco
signoff-1.1: $(FINAL11).gds $(ECO_FINAL11).gds $(REV11_FLOW)/1_synth.v
	@mkdir -p $(FLOW11)/logs
	@failed=""; \
	$(MAKE) rev1_1-sources; \
	signoff run signoff/perlite11.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF11_OUT) $(SIGNOFF_ARGS) > $(FLOW11)/logs/signoff.log 2>&1 & \
	base_run=$$!; \
	signoff run signoff/perlite11_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF11_ECO_OUT) $(SIGNOFF_ARGS) > $(FLOW11)/logs/signoff_eco.log 2>&1 & \
	eco_run=$$!; \
	wait $$base_run || failed="$$failed signoff"; \
	wait $$eco_run || failed="$$failed signoff-eco"; \
	tail -n 3 $(FLOW11)/logs/signoff.log $(FLOW11)/logs/signoff_eco.log; \
	grep -q '^SIGNOFF PASS' $(FLOW11)/logs/signoff.log || failed="$$failed signoff-verdict"; \
	grep -q '^SIGNOFF PASS' $(FLOW11)/logs/signoff_eco.log || failed="$$failed signoff-eco-verdict"; \
	$(MAKE) scan-sim SCAN_DB=$(FINAL11).odb DFT_DIR=build/dft/rev1_1 || failed="$$failed scan-sim"; \
	$(MAKE) reset-sim RESET_NETLIST=$(FINAL11).odb DFT_DIR=build/dft/rev1_1 || failed="$$failed reset-sim"; \
	$(MAKE) dft-selftest SCAN_DB=$(FINAL11).odb DFT_DIR=build/dft/rev1_1 || failed="$$failed dft-selftest"; \
	$(MAKE) slvt SLVT_DB=$(FINAL11).odb || failed="$$failed slvt"; \
	FLOW_DIR=$(FLOW11) $(MAKE) cell-report || failed="$$failed cell-report"; \
	PLACED_DB=$(FINAL11).odb openroad -no_init -threads $(REPORT_THREADS) -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW11)/logs/check_floorplan_final.log || failed="$$failed check-floorplan"; \
	$(MAKE) scan-sim SCAN_DB=$(ECO_FINAL11).odb DFT_DIR=build/dft/rev1_1_eco || failed="$$failed eco-scan-sim"; \
	$(MAKE) reset-sim RESET_NETLIST=$(ECO_FINAL11).odb DFT_DIR=build/dft/rev1_1_eco || failed="$$failed eco-reset-sim"; \
	$(MAKE) slvt SLVT_DB=$(ECO_FINAL11).odb || failed="$$failed eco-slvt"; \
	PLACED_DB=$(ECO_FINAL11).odb openroad -no_init -threads $(REPORT_THREADS) -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW11)/logs/check_floorplan_eco.log || failed="$$failed eco-check-floorplan"; \
	if [ -n "$$failed" ]; then echo "signoff-1.1: failed:$$failed"; exit 1; fi; \
	echo "signoff-1.1: every check passed"

# release 2.0, the four-lane part: both revisions, their hand-off views and the checks on them,
# then the command's whole run on the base and after it on the ECO, and the project's own
# checks on both final databases
# The two runs never overlap, since each takes 25 to 31 GB of the machine's 48. The builds stop
# the target when one fails; after them every check runs even when an earlier one fails, and
# the target fails if any did.
P4_SIGNOFF_ECO_OUT := build/signoff/perlite4_eco
P4_HANDOFF_CHECKS := perlite4-handoff perlite4-eco-handoff perlite4-check-names perlite4-check-lef \
  perlite4-handoff-ports perlite4-eco-handoff-ports
signoff: perlite4-sources
	$(P4_MAKE) gds
	$(P4_MAKE) eco-gds
	@failed=""; \
	for target in $(P4_HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	signoff run signoff/perlite4.toml -j $(SIGNOFF_JOBS) --out $(P4_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(P4_LOGS)/signoff.log 2>&1 \
	  || failed="$$failed signoff"; \
	tail -n 3 $(P4_LOGS)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(P4_LOGS)/signoff.log || failed="$$failed signoff-verdict"; \
	signoff run signoff/perlite4_eco.toml -j $(SIGNOFF_JOBS) --out $(P4_SIGNOFF_ECO_OUT) $(SIGNOFF_ARGS) \
	  > $(P4_LOGS)/signoff_eco.log 2>&1 || failed="$$failed signoff-eco"; \
	tail -n 3 $(P4_LOGS)/signoff_eco.log; \
	grep -q '^SIGNOFF PASS' $(P4_LOGS)/signoff_eco.log || failed="$$failed signoff-eco-verdict"; \
	$(MAKE) --no-print-directory perlite4-own-checks || failed="$$failed perlite4-own-checks"; \
	$(MAKE) --no-print-directory perlite4-eco-own-checks || failed="$$failed perlite4-eco-own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

cell-report:
	openroad -no_init -threads $(REPORT_THREADS) -exit scripts/cell_report.tcl 2>&1 | tee $(LOGS)/cell_report.log

# the cell report on a copy of the final database with one delay cell of an unknown master,
# where it must fail on its kinds, and on the database itself, where it must pass
cell-report-selftest:
	@mkdir -p $(LOGS)
	REPORT_THREADS=$(REPORT_THREADS) openroad -no_init -threads 1 -exit scripts/cell_report_selftest.tcl 2>&1 \
	  | tee $(LOGS)/cell_report_selftest.log

final-clock-report:
	CLOCK_DB=6_final openroad -no_init -threads $(REPORT_THREADS) -exit scripts/clock_report.tcl 2>&1 \
	  | tee $(LOGS)/clock_report_final.log

# global route estimate against the extraction of the routed wires
# This writes flow/route_rc.tcl from the databases in FLOW_DIR, then estimates again with it.
RC_DIR := $(FLOW_DIR)/rc_calibration
RC_RUN ?= route_4

rc-calibration:
	mkdir -p $(RC_DIR)
	RC_DB=5_1_global_route RC_OUT=$(RC_DIR)/estimate openroad -no_init -threads $(REPORT_THREADS) \
	  -exit scripts/rc_calibrate.tcl > $(LOGS)/rc_estimate.log 2>&1
	RC_DB=5_2_route RC_SPEF=$(FLOW_DIR)/5_2_route.spef RC_OUT=$(RC_DIR)/extracted openroad -no_init \
	  -threads $(REPORT_THREADS) -exit scripts/rc_calibrate.tcl > $(LOGS)/rc_extracted.log 2>&1
	$(PYTHON_EXE) scripts/rc_fit.py --estimate $(RC_DIR)/estimate --extracted $(RC_DIR)/extracted \
	  --spef $(FLOW_DIR)/5_2_route.spef --source "run $(RC_RUN) (5_1_global_route.odb, 5_2_route.odb and 5_2_route.spef)" \
	  --write flow/route_rc.tcl | tee $(LOGS)/rc_fit.log
	RC_DB=5_1_global_route RC_FILE=flow/route_rc.tcl RC_OUT=$(RC_DIR)/calibrated openroad -no_init \
	  -threads $(REPORT_THREADS) -exit scripts/rc_calibrate.tcl > $(LOGS)/rc_calibrated.log 2>&1
	$(PYTHON_EXE) scripts/rc_compare.py $(RC_DIR)/estimate $(RC_DIR)/extracted | tee $(LOGS)/rc_compare.log
	$(PYTHON_EXE) scripts/rc_compare.py $(RC_DIR)/calibrated $(RC_DIR)/extracted | tee -a $(LOGS)/rc_compare.log

# detailed route of a few opened nets on a routed database, within a time bound
# Every standing net is held as a special net (flow/route_held.tcl), so the router routes the
# opened nets alone, in up to five routes with squares on the held corners that a new wire
# meets closer than corner spacing. Nets of the database that have no wire are opened as well,
# so that REROUTE_DB=$(FLOW_DIR)/5_3_repaired.odb routes what the repair after routing opened
# (which did not settle, run reroute_3). 8 nets of the final database: 7 GB and 4 minutes at 5
# threads; the database is written to $(FLOW_DIR)/reroute/rerouted.odb.
REROUTE_DB ?= $(FLOW_DIR)/6_final.odb
REROUTE_NETS ?= 8
REROUTE_SECONDS ?= 1200

reroute-check:
	@mkdir -p $(LOGS)
	REROUTE_DB=$(REROUTE_DB) REROUTE_NETS=$(REROUTE_NETS) REROUTE_SECONDS=$(REROUTE_SECONDS) REROUTE_DIR=$(FLOW_DIR)/reroute \
	  timeout $$(($(REROUTE_SECONDS) + 600)) openroad -no_init -threads $(REPORT_THREADS) -exit scripts/reroute_check.tcl 2>&1 \
	  | tee $(LOGS)/reroute_check.log

clean-flow:
	rm -rf $(FLOW_DIR)

# design-for-test checks
# Each check runs on the files as they stand and fails when one is missing, so that it never
# starts the flow.
DFT_DIR ?= build/dft
SCAN_DB ?= $(FLOW_DIR)/4_1b_scan_restitch.odb
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
RESET_NETLIST ?= $(FLOW_DIR)/1_synth.v
SLVT_DB ?= $(PLACED)
SLVT_MAX ?= 35

.PHONY: scan-sim reset-sim slvt dft-selftest

scan-sim:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim $(SCAN_DB) $(SCAN_CHAINS) --work $(DFT_DIR)/scan_shift_sim

reset-sim:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xsim $(RESET_NETLIST) --work $(DFT_DIR)/reset_xsim

# both simulations on damaged copies of the netlist, where each must fail
dft-selftest:
	FLOW_HOME=$(FLOW_HOME) scripts/dft_selftest $(SCAN_DB) $(SCAN_CHAINS) --work $(DFT_DIR)/selftest

slvt:
	SLVT_MAX=$(SLVT_MAX) openroad -no_init -threads 4 -db $(SLVT_DB) -exit scripts/slvt_share.tcl

# four-lane part
include eco/rev1_2.mk
include perlite4/perlite4.mk

# stage keys of the released revisions
# Every key of release 1.0's and 1.1's stages is computed in a folder of its own, without
# running a stage, and compared with runs/release_keys.txt, so that later work that
# changes an input of a released stage fails here. release-keys-selftest adds an SDC to
# constraints/ in a copy of the checkout, where the comparison must fail.
KEYS_DIR ?= build/release-keys
RELEASE_KEYS_FILE := runs/release_keys.txt
RELEASE_KEYS := $(addprefix $(KEYS_DIR)/flow/stamps/,$(addsuffix .key,synth $(STAGES) handoff eco_handoff synth11)) \
  $(addprefix $(KEYS_DIR)/flow11/stamps/,$(addsuffix .key,clear_edit clear_route clear_repair clear_finish eco11 handoff eco_handoff))

.PHONY: release-keys release-keys-update release-keys-selftest
release-keys:
	rm -rf $(KEYS_DIR)
	$(MAKE) --no-print-directory FLOW_DIR=$(KEYS_DIR)/flow FLOW11=$(KEYS_DIR)/flow11 $(RELEASE_KEYS) > /dev/null
	for key in $(RELEASE_KEYS); do echo "$${key#$(KEYS_DIR)/} $$(cut -d' ' -f1 $$key)"; done > $(KEYS_DIR)/keys.txt
	@test $$(wc -l < $(KEYS_DIR)/keys.txt) -eq $(words $(RELEASE_KEYS))
	@diff $(RELEASE_KEYS_FILE) $(KEYS_DIR)/keys.txt || { echo "release-keys: a released stage's inputs changed"; exit 1; }
	@echo "release-keys: $(words $(RELEASE_KEYS)) stage keys of releases 1.0 and 1.1 unchanged"

release-keys-update:
	$(MAKE) release-keys RELEASE_KEYS_FILE=/dev/null || true
	cp $(KEYS_DIR)/keys.txt $(RELEASE_KEYS_FILE)

release-keys-selftest:
	rm -rf $(KEYS_DIR)-selftest
	mkdir -p $(KEYS_DIR)-selftest
	cp -r Makefile design.json flow scripts constraints eco rtl runs perlite4 $(KEYS_DIR)-selftest/
	$(MAKE) --no-print-directory -C $(KEYS_DIR)-selftest release-keys KEYS_DIR=keys
	echo 'set_max_fanout 32 [current_design]' > $(KEYS_DIR)-selftest/constraints/extra.sdc
	if $(MAKE) --no-print-directory -C $(KEYS_DIR)-selftest release-keys KEYS_DIR=keys; then \
	  echo "release-keys-selftest: a new SDC in constraints/ went unseen"; exit 1; fi
	@echo "release-keys-selftest: the comparison failed on a new SDC in constraints/"
