# hand-off views of the four-lane part
# The tree's own hand-off rules write both folders in build/flow4, with every view named
# perlite4 by perlite4/handoff.patch: each Liberty view in a session of its own corner, each
# mode's SDC, the LEF redrawn over the L and its notch check, and copies of the netlist, DEF,
# SPEF and GDS. A missing or empty view fails there, and a view that names another top fails
# the name check after it.
P4_HANDOFF := $(P4_FLOW)/handoff
P4_ECO_HANDOFF := $(P4_FLOW)/handoff_eco
P4_NAMES_DIRS ?= $(P4_HANDOFF) $(P4_ECO_HANDOFF)

.PHONY: perlite4-handoff perlite4-eco-handoff perlite4-check-names perlite4-check-names-selftest \
  perlite4-handoff-ports perlite4-eco-handoff-ports perlite4-check-lef

perlite4-handoff: perlite4-sources
	$(P4_MAKE) handoff
	$(PYTHON_EXE) perlite4/check_names.py $(P4_HANDOFF)

perlite4-eco-handoff: perlite4-sources
	$(P4_MAKE) eco-handoff
	$(PYTHON_EXE) perlite4/check_names.py $(P4_ECO_HANDOFF)

perlite4-check-names:
	$(PYTHON_EXE) perlite4/check_names.py $(P4_NAMES_DIRS)

# port timing of each liberty view in a small top against the netlist and SPEF, and each
# mode's written SDC read back on them, from the folders as they stand
perlite4-handoff-ports: perlite4-sources
	$(P4_MAKE) handoff-ports

perlite4-eco-handoff-ports: perlite4-sources
	$(P4_MAKE) eco-handoff-ports

# the ECO's abstract against the base's
# Outline, pins, pin order, macros and the grid are frozen, so every part of the abstract but
# the threshold implants under swapped cells must be equal.
perlite4-check-lef:
	@echo "$(P4_ECO_HANDOFF)/perlite4.lef against $(P4_HANDOFF)/perlite4.lef"
	$(PYTHON_EXE) scripts/lef_compare.py $(P4_HANDOFF)/perlite4.lef $(P4_ECO_HANDOFF)/perlite4.lef

# the name check on a good set and on cases that each break one view
P4_NAMES_CASES := tests/cases/handoff_names
P4_NAMES_WORK := build/handoff_names
P4_NAMES_FAILING := $(filter-out good,$(notdir $(patsubst %/,%,$(wildcard $(P4_NAMES_CASES)/*/))))

perlite4-check-names-selftest:
	rm -rf $(P4_NAMES_WORK)
	mkdir -p $(P4_NAMES_WORK)/gds
	$(PYTHON_EXE) $(P4_NAMES_CASES)/write_gds.py $(P4_NAMES_WORK)/gds/good.gds perlite4
	$(PYTHON_EXE) $(P4_NAMES_CASES)/write_gds.py $(P4_NAMES_WORK)/gds/gds_top.gds perlite
	$(PYTHON_EXE) $(P4_NAMES_CASES)/write_gds.py $(P4_NAMES_WORK)/gds/gds_two_tops.gds perlite4 perlite
	for case in good $(P4_NAMES_FAILING); do \
	  mkdir -p $(P4_NAMES_WORK)/$$case; \
	  cp $(P4_NAMES_CASES)/good/* $(P4_NAMES_WORK)/$$case/; \
	  cp $(P4_NAMES_WORK)/gds/$$(test -f $(P4_NAMES_WORK)/gds/$$case.gds && echo $$case || echo good).gds \
	    $(P4_NAMES_WORK)/$$case/perlite4.gds; \
	  find $(P4_NAMES_CASES)/$$case -name 'perlite4*' -exec cp {} $(P4_NAMES_WORK)/$$case/ \; ; \
	done
	rm $(P4_NAMES_WORK)/missing_view/perlite4_func.sdc
	$(PYTHON_EXE) perlite4/check_names.py $(P4_NAMES_WORK)/good
	@failed=""; \
	for case in $(P4_NAMES_FAILING); do \
	  if $(PYTHON_EXE) perlite4/check_names.py $(P4_NAMES_WORK)/$$case > $(P4_NAMES_WORK)/$$case.txt; then \
	    echo "$$case: passed"; failed="$$failed $$case"; continue; \
	  fi; \
	  reported=$$(grep '^FAIL' $(P4_NAMES_WORK)/$$case.txt || true); \
	  echo "$$case: $$reported"; \
	  if [ "$$reported" != "FAIL $(P4_NAMES_WORK)/$$case/$$(cat $(P4_NAMES_CASES)/$$case/fail.txt)" ]; then \
	    echo "$$case: expected $$(cat $(P4_NAMES_CASES)/$$case/fail.txt) alone"; failed="$$failed $$case"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "perlite4-check-names-selftest: not failed as expected:$$failed"; exit 1; fi; \
	echo "perlite4-check-names-selftest: the good set passed and each of $(words $(P4_NAMES_FAILING)) cases failed on its one view"
