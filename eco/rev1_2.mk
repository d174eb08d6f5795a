# revision 1.2: the AXI ready mend as point edits on revision 1.1's routed base
# Its stages read revision 1.1's final database in build/flow11, which make builds first, and
# write build/flow12. The timing ECO to 1,000 ps runs again on the mended base.

# synthesis of the revision 1.2 RTL, the reference of the equivalence check
REV12_FLOW := $(REV12_DIR)/flow
REV12_ORFS := $(abspath $(REV12_DIR))/orfs
REV12_ORFS_ARGS := $(subst WORK_HOME=$(ORFS_DIR),WORK_HOME=$(REV12_ORFS),$(subst RTL_FILES="$(addprefix $(ROOT)/,$(RTL_FILES))",RTL_FILES="$(addprefix $(ROOT)/$(REV12_DIR)/,$(RTL_FILES))",$(ORFS_ARGS)))

$(STAMPS)/synth12.key: FORCE
	$(call update_key,$(RTL_FILES) eco/rev1_1_rtl.patch eco/rev1_2_rtl.patch flow/config.mk,$(RTL_FILES) '$(SYNTH_KEY_ARGS)')

$(REV12_FLOW)/1_synth.v: $(STAMPS)/synth12.key
	@mkdir -p $(LOGS) $(REV12_FLOW)
	$(MAKE) rev1_2-sources
	$(MAKE) $(REV12_ORFS_ARGS) clean_synth
	/usr/bin/time -f 'synth12 %e s' -a -o $(TIMES) $(MAKE) $(REV12_ORFS_ARGS) $(REV12_ORFS)/results/asap7/perlite/base/1_2_yosys.v
	cp $(REV12_ORFS)/results/asap7/perlite/base/1_2_yosys.v $@
	cp $(REV12_ORFS)/reports/asap7/perlite/base/synth_stat.txt $(REV12_FLOW)/1_synth_stat.txt

.PHONY: synth-1.2 base-1.2 eco-1.2 signoff-1.2
synth-1.2: $(REV12_FLOW)/1_synth.v

# stages
FLOW12 := build/flow12
STAMPS12 := $(FLOW12)/stamps

define stage12
$(STAMPS12)/$(1).key: $(2) FORCE
	@mkdir -p $(STAMPS12)
	@{ cat $(2) $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key changed: $(1)"; fi

$(FLOW12)/$(4).odb: $(STAMPS12)/$(1).key | $(5)
	@mkdir -p $(FLOW12)/logs
	@rm -f $$@
	FLOW_DIR=$(FLOW12) /usr/bin/time -f '$(1) %e s' -a -o $(FLOW12)/times.txt \
	  openroad -no_init -threads $(THREADS) -exit $(6) 2>&1 | tee $(FLOW12)/logs/$(1).log
	@test -f $$@

.PHONY: $(1)
$(1): $(FLOW12)/$(4).odb
endef
$(eval $(call stage12,ready_edit,$(STAMPS11)/clear_finish.key,flow/ready_edit.tcl $(REV11_TIMING),6_1_ready_edit,$(FLOW11)/6_final.odb,flow/ready_edit.tcl))
$(eval $(call stage12,ready_route,$(STAMPS12)/ready_edit.key,flow/ready_route.tcl flow/ready_route_block.tcl flow/route_held.tcl flow/route_held_round.tcl flow/reroute.tcl flow/settings.tcl,6_2_ready_route,$(FLOW12)/6_1_ready_edit.odb,flow/ready_route.tcl))
$(eval $(call stage12,ready_repair,$(STAMPS12)/ready_route.key,flow/ready_repair.tcl flow/ready_swaps.tcl flow/route_extract.tcl flow/swap_masters.tcl $(REV11_TIMING),6_3_ready_repair,$(FLOW12)/6_2_ready_route.odb,flow/ready_repair.tcl))
$(eval $(call stage12,ready_finish,$(STAMPS12)/ready_repair.key,flow/ready_finish.tcl $(REV11_TIMING),6_final,$(FLOW12)/6_3_ready_repair.odb,flow/ready_finish.tcl))
$(eval $(call stage12,eco12,$(STAMPS12)/ready_finish.key,flow/eco.tcl flow/eco_apply.tcl flow/swap_masters.tcl $(ECO_SDC_FILES) $(REV11_TIMING),7_eco,$(FLOW12)/6_final.odb,flow/eco.tcl))

KLAYOUT_TECH12 := $(FLOW12)/klayout/perlite.lyt
$(KLAYOUT_TECH12): $(KLAYOUT_TECH)
	@mkdir -p $(dir $@)
	sed 's|$(ROOT)/$(FLOW_DIR)|$(ROOT)/$(FLOW12)|g' $< > $@
	cp $(dir $<)/asap7_tech.lef $(dir $@)/

define gds12_rule
$(1).gds: $(1).odb $(KLAYOUT_TECH12)
	/usr/bin/time -f '$(2) %e s' -a -o $(FLOW12)/times.txt \
	  env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=perlite -rd in_def=$(1).def \
	  -rd in_files="$(foreach tag,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=$(KLAYOUT_TECH12) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW12)/logs/$(2).log
endef
$(eval $(call gds12_rule,$(FLOW12)/6_final,gds12))
$(eval $(call gds12_rule,$(FLOW12)/7_eco,eco_gds12))

base-1.2: $(FLOW12)/6_final.gds $(REV12_FLOW)/1_synth.v
eco-1.2: $(FLOW12)/7_eco.gds

# both 1.2 revisions from an empty folder, the clear's route by the whole route alone
.PHONY: build-1.2
build-1.2:
	$(MAKE) clear-route-whole
	$(MAKE) base-1.2 eco-1.2

# release 1.2: the mended base and its timing ECO, each run of the command beside the other,
# then the project's own checks on both final databases
SIGNOFF12_OUT := build/signoff/perlite12
SIGNOFF12_ECO_OUT := build/signoff/perlite12_eco
FINAL12 := $(FLOW12)/6_final
ECO_FINAL12 := $(FLOW12)/7_eco
signoff-1.2: $(FINAL12).gds $(ECO_FINAL12).gds $(REV12_FLOW)/1_synth.v
	@mkdir -p $(FLOW12)/logs
	@failed=""; \
	$(MAKE) rev1_2-sources; \
	signoff run signoff/perlite12.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF12_OUT) $(SIGNOFF_ARGS) > $(FLOW12)/logs/signoff.log 2>&1 & \
	base_run=$$!; \
	signoff run signoff/perlite12_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF12_ECO_OUT) $(SIGNOFF_ARGS) > $(FLOW12)/logs/signoff_eco.log 2>&1 & \
	eco_run=$$!; \
	wait $$base_run || failed="$$failed signoff"; \
	wait $$eco_run || failed="$$failed signoff-eco"; \
	tail -n 3 $(FLOW12)/logs/signoff.log $(FLOW12)/logs/signoff_eco.log; \
	grep -q '^SIGNOFF PASS' $(FLOW12)/logs/signoff.log || failed="$$failed signoff-verdict"; \
	grep -q '^SIGNOFF PASS' $(FLOW12)/logs/signoff_eco.log || failed="$$failed signoff-eco-verdict"; \
	$(MAKE) own-checks-1.2 || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-1.2: failed:$$failed"; exit 1; fi; \
	echo "signoff-1.2: every check passed"

# the sign-off runs that write runs/signoff.csv, one after the other, since both write that file
RECORD_JOBS ?= 14
.PHONY: record-1.2
record-1.2: $(FINAL12).gds $(ECO_FINAL12).gds $(REV12_FLOW)/1_synth.v
	@mkdir -p $(FLOW12)/logs
	$(MAKE) rev1_2-sources
	signoff run signoff/perlite12.toml -j $(RECORD_JOBS) --record --out $(SIGNOFF12_OUT) > $(FLOW12)/logs/signoff_record.log 2>&1; \
	  tail -n 3 $(FLOW12)/logs/signoff_record.log
	signoff run signoff/perlite12_eco.toml -j $(RECORD_JOBS) --record --out $(SIGNOFF12_ECO_OUT) > $(FLOW12)/logs/signoff_eco_record.log 2>&1; \
	  tail -n 3 $(FLOW12)/logs/signoff_eco_record.log
	grep -q '^SIGNOFF PASS' $(FLOW12)/logs/signoff_record.log
	grep -q '^SIGNOFF PASS' $(FLOW12)/logs/signoff_eco_record.log

# the project's own checks on both 1.2 final databases
.PHONY: own-checks-1.2
own-checks-1.2: $(FINAL12).odb $(ECO_FINAL12).odb
	@failed=""; \
	$(MAKE) scan-sim SCAN_DB=$(FINAL12).odb DFT_DIR=build/dft/rev1_2 || failed="$$failed scan-sim"; \
	$(MAKE) reset-sim RESET_NETLIST=$(FINAL12).odb DFT_DIR=build/dft/rev1_2 || failed="$$failed reset-sim"; \
	$(MAKE) dft-selftest SCAN_DB=$(FINAL12).odb DFT_DIR=build/dft/rev1_2 || failed="$$failed dft-selftest"; \
	$(MAKE) slvt SLVT_DB=$(FINAL12).odb || failed="$$failed slvt"; \
	FLOW_DIR=$(FLOW12) $(MAKE) cell-report || failed="$$failed cell-report"; \
	PLACED_DB=$(FINAL12).odb openroad -no_init -threads $(REPORT_THREADS) -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW12)/logs/check_floorplan_final.log || failed="$$failed check-floorplan"; \
	$(MAKE) scan-sim SCAN_DB=$(ECO_FINAL12).odb DFT_DIR=build/dft/rev1_2_eco || failed="$$failed eco-scan-sim"; \
	$(MAKE) reset-sim RESET_NETLIST=$(ECO_FINAL12).odb DFT_DIR=build/dft/rev1_2_eco || failed="$$failed eco-reset-sim"; \
	$(MAKE) slvt SLVT_DB=$(ECO_FINAL12).odb || failed="$$failed eco-slvt"; \
	PLACED_DB=$(ECO_FINAL12).odb openroad -no_init -threads $(REPORT_THREADS) -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW12)/logs/check_floorplan_eco.log || failed="$$failed eco-check-floorplan"; \
	if [ -n "$$failed" ]; then echo "own-checks-1.2: failed:$$failed"; exit 1; fi; \
	echo "own-checks-1.2: every check passed"

# hand-off views of the 1.2 revisions, written as release 1.0's and 1.1's are
HANDOFF12 := $(FLOW12)/handoff
ECO_HANDOFF12 := $(FLOW12)/handoff_eco
HANDOFF12_VIEWS := $(addprefix $(HANDOFF12)/,$(HANDOFF_NAMES))
ECO_HANDOFF12_VIEWS := $(addprefix $(ECO_HANDOFF12)/,$(HANDOFF_NAMES))

$(STAMPS12)/handoff.key: $(STAMPS12)/ready_finish.key FORCE
	@{ cat $(STAMPS12)/ready_finish.key $(HANDOFF_INPUTS); echo rev12_base; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: handoff"; fi

$(STAMPS12)/eco_handoff.key: $(STAMPS12)/eco12.key FORCE
	@{ cat $(STAMPS12)/eco12.key $(HANDOFF_INPUTS) $(ECO_SDC_FILES); echo rev12_eco; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: eco_handoff"; fi

$(HANDOFF12_VIEWS) &: $(STAMPS12)/handoff.key $(FLOW12)/6_final.gds
	$(call write_handoff,6_final,constraints/perlite_func.sdc,constraints/perlite_shift.sdc,$(HANDOFF12),rev12_base,$(FLOW12))

$(ECO_HANDOFF12_VIEWS) &: $(STAMPS12)/eco_handoff.key $(FLOW12)/7_eco.gds
	$(call write_handoff,7_eco,eco/perlite_func.sdc,constraints/perlite_shift.sdc,$(ECO_HANDOFF12),rev12_eco,$(FLOW12))

.PHONY: handoff-1.2 eco-handoff-1.2 handoff-ports-1.2 check-lef-1.2
handoff-1.2: $(HANDOFF12_VIEWS)
eco-handoff-1.2: $(ECO_HANDOFF12_VIEWS)

# each 1.2 LEF against revision 1.1's of the same revision, as check-lef-1.1 does against 1.0's
check-lef-1.2:
	@failed=""; \
	for pair in $(HANDOFF11)/perlite.lef:$(HANDOFF12)/perlite.lef $(ECO_HANDOFF11)/perlite.lef:$(ECO_HANDOFF12)/perlite.lef; do \
	  IFS=: read reference candidate <<< "$$pair"; \
	  echo "$$candidate against $$reference"; \
	  $(PYTHON_EXE) scripts/lef_compare.py $$reference $$candidate || failed="$$failed $$candidate"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-lef-1.2: differs from revision 1.1:$$failed"; exit 1; fi

# port timing of the 1.2 views: each against its own netlist and wires, the written SDC read
# back, and each view against revision 1.1's of the same revision, port by port at both corners
define compare_rev11
	@mkdir -p $(FLOW12)/handoff_ports/rev1_1/$(1)
	for corner in slow fast; do \
	  for run in liberty:0:liberty liberty:1:liberty_derated; do \
	    IFS=: read view derate name <<< "$$run"; \
	    PORT_VIEW=$$view PORT_DERATE=$$derate PORT_CORNER=$$corner HANDOFF_DIR=$(2) PORT_CLOCKS=$(3) \
	      PORT_OUT=$(FLOW12)/handoff_ports/rev1_1/$(1)/$${name}_$$corner.txt \
	      sta -no_init -threads $(REPORT_THREADS) -exit scripts/port_timing.tcl \
	      > $(FLOW12)/logs/ports_1_1_$(1)_$${name}_$$corner.log 2>&1 \
	      || { tail -5 $(FLOW12)/logs/ports_1_1_$(1)_$${name}_$$corner.log; exit 1; }; \
	    echo "$(1), $$corner corner, 1.2 $$name against 1.1's"; \
	    $(PYTHON_EXE) scripts/port_compare.py --names 1.1 1.2 \
	      $(FLOW12)/handoff_ports/rev1_1/$(1)/$${name}_$$corner.txt $(FLOW12)/handoff_ports/$(1)/$${name}_$$corner.txt \
	      | tee $(FLOW12)/handoff_ports/$(1)/$${name}_rev1_1_$$corner.txt; \
	  done; \
	done
endef

handoff-ports-1.2:
	$(call compare_ports,base,$(HANDOFF12),constraints/clocks_func.sdc,$(FLOW12))
	$(call compare_ports,eco,$(ECO_HANDOFF12),eco/clocks_func.sdc,$(FLOW12))
	$(call compare_rev11,base,$(HANDOFF11),constraints/clocks_func.sdc)
	$(call compare_rev11,eco,$(ECO_HANDOFF11),eco/clocks_func.sdc)
