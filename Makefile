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
export FLOW_DIR
export THREADS

.PHONY: all synth floorplan place ci-flow check-floorplan early image model bench signoff clean-flow FORCE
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
ORFS_DIR := $(ROOT)/$(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/perlite/base
ORFS_ARGS := -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_DIR) \
  PERLITE_ROOT=$(ROOT) RTL_FILES="$(addprefix $(ROOT)/,$(RTL_FILES))" \
  YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

$(STAMPS)/synth.key: FORCE
	$(call update_key,$(RTL_FILES) flow/config.mk,$(RTL_FILES) '$(ORFS_ARGS)')

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.key
	@mkdir -p $(LOGS)
	$(MAKE) $(ORFS_ARGS) clean_synth
	/usr/bin/time -f 'synth %e s' -a -o $(TIMES) $(MAKE) $(ORFS_ARGS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_DIR)/reports/asap7/perlite/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt

synth: $(FLOW_DIR)/1_synth.v

# openroad stages, each reading the previous stage's database
STAGES := scan floorplan macros pins taps grid global_place repair detail_place
ODB_scan := 2_1_scan
ODB_floorplan := 2_2_floorplan
ODB_macros := 2_3_macros
ODB_pins := 2_4_pins
ODB_taps := 2_5_taps
ODB_grid := 2_6_grid
ODB_global_place := 3_1_global_place
ODB_repair := 3_2_repair
ODB_detail_place := 3_3_placed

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
$(eval $(call stage_rules,repair,global_place,$(TIMING_INPUTS)))
$(eval $(call stage_rules,detail_place,repair,$(TIMING_INPUTS)))

floorplan: grid
place: detail_place

# checks on the placed design
PLACED := $(FLOW_DIR)/3_3_placed.odb

check-floorplan: $(PLACED)
	openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

early: $(PLACED)
	signoff run signoff/perlite.toml --early $(PLACED) --out build/signoff-early

image: $(PLACED)
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/image.tcl 2>&1 | tee $(LOGS)/image.log
	mkdir -p runs
	$(PYTHON_EXE) flow/shrink_image.py $(FLOW_DIR)/placed_large.png runs/placed.png 800

ci-flow: place
	openroad -no_init -threads $(THREADS) -exit flow/check.tcl 2>&1 | tee $(LOGS)/check.log
	$(MAKE) check-floorplan early

# filled in later
model bench signoff:
	@echo "$@: not written yet"; false

clean-flow:
	rm -rf $(FLOW_DIR)
