# four-lane part
# Its sources, settings and flow are copies of revision 1.2's with the patches of perlite4/
# applied, in a tree of their own (build/perlite4), so that no input of a released stage
# changes. The tree holds the Makefile and the flow as released, and runs them on its own
# design file, settings and netlist in build/flow4.
P4_TREE := build/perlite4
P4_FLOW := $(ROOT)/build/flow4
P4_PARTS := Makefile design.json flow scripts constraints eco signoff rtl tb perlite4
P4_MAKE := $(MAKE) --no-print-directory -C $(P4_TREE) -f Makefile FLOW_DIR=$(P4_FLOW) THREADS=$(THREADS)

.PHONY: perlite4-sources perlite4-synth perlite4-place perlite4-route perlite4-gds perlite4-eco-gds perlite4-ci-flow \
  perlite4-check-floorplan perlite4-early perlite4-image perlite4-routed-image bench-4

# The tree is written again on every call and compared by content, so that stage keys in
# build/flow4 move only when a file's content does. The patches apply in this order, the
# hand-off and ECO patches where they exist.
P4_PATCHES := perlite4/rtl.patch perlite4/bench.patch perlite4/flow.patch \
  $(wildcard perlite4/handoff.patch) $(wildcard perlite4/eco.patch)

perlite4-sources:
	rm -rf $(P4_TREE).new
	mkdir -p $(P4_TREE).new
	cp -r $(P4_PARTS) $(P4_TREE).new/
	for patch in $(REV12_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(P4_TREE).new < $$patch; done
	for patch in $(P4_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(P4_TREE).new < $$patch; done
	mv $(P4_TREE).new/rtl/perlite.v $(P4_TREE).new/rtl/perlite4.v
	cat perlite4/settings.tcl >> $(P4_TREE).new/flow/settings.tcl
	sed 's|build/perlite4/||' perlite4/design.json > $(P4_TREE).new/design.json
	mkdir -p $(P4_TREE)
	rsync -rc --delete $(P4_TREE).new/ $(P4_TREE)/
	rm -rf $(P4_TREE).new

perlite4-synth: perlite4-sources
	$(P4_MAKE) synth

perlite4-place: perlite4-sources
	$(P4_MAKE) place

perlite4-route: perlite4-sources
	$(P4_MAKE) route

perlite4-gds: perlite4-sources
	$(P4_MAKE) gds

# the timing ECO to 1,000 ps on the routed base, and its GDS
perlite4-eco-gds: perlite4-sources
	$(P4_MAKE) eco-gds

perlite4-check-floorplan: perlite4-sources
	$(P4_MAKE) check-floorplan

perlite4-image: perlite4-sources
	$(P4_MAKE) image
	cp $(P4_TREE)/runs/placed.png runs/perlite4_placed.png

perlite4-routed-image: perlite4-sources
	$(P4_MAKE) routed-image
	cp $(P4_TREE)/runs/routed.png runs/perlite4_routed.png

# CI takes the flow to the scan stitch after global placement, whose chains are whole, and
# runs the flow check, the floorplan and chain check and the early run of the command there.
# Its cells are not legalized yet, so the checks leave the cells' rail contacts and the macro
# halos to the databases of the full build.
P4_STITCHED := 3_1b_scan_stitch
P4_EARLY_DB ?= $(P4_FLOW)/$(P4_STITCHED).odb

perlite4-early:
	signoff run signoff/perlite4.toml -j $(THREADS) --early $(P4_EARLY_DB) --out build/signoff-early4

perlite4-ci-flow: perlite4-sources
	$(P4_MAKE) scan_stitch
	cd $(P4_TREE) && CHECK_DB=$(P4_STITCHED) GLOBAL_PLACEMENT=1 FLOW_DIR=$(P4_FLOW) openroad -no_init -threads $(REPORT_THREADS) \
	  -exit flow/check.tcl 2>&1 | tee $(P4_FLOW)/logs/check.log
	PLACED_DB=$(P4_FLOW)/$(P4_STITCHED).odb GLOBAL_PLACEMENT=1 $(P4_MAKE) check-floorplan
	$(MAKE) perlite4-early

bench-4: perlite4-sources
	signoff run signoff/perlite4.toml --only design,bench --out build/signoff-bench4

# any stage or target of the tree's Makefile, for example perlite4-do-scan
perlite4-do-%: perlite4-sources
	$(P4_MAKE) $*

# sign-off of the four-lane base, then the project's own checks on its final database
# One heavy run at a time: the command's run alone, after the flow has finished.
P4_SIGNOFF_OUT := build/signoff/perlite4
P4_LOGS := $(P4_FLOW)/logs
.PHONY: perlite4-signoff perlite4-own-checks perlite4-eco-own-checks
perlite4-signoff: perlite4-gds
	@failed=""; \
	signoff run signoff/perlite4.toml -j $(SIGNOFF_JOBS) --out $(P4_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(P4_LOGS)/signoff.log 2>&1 \
	  || failed="$$failed signoff"; \
	tail -n 3 $(P4_LOGS)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(P4_LOGS)/signoff.log || failed="$$failed signoff-verdict"; \
	$(MAKE) perlite4-own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "perlite4-signoff: failed:$$failed"; exit 1; fi; \
	echo "perlite4-signoff: every check passed"

perlite4-own-checks: perlite4-sources
	@failed=""; \
	$(P4_MAKE) scan-sim SCAN_DB=$(P4_FLOW)/6_final.odb SCAN_CHAINS=$(P4_FLOW)/scan_chains.txt DFT_DIR=$(ROOT)/build/dft/perlite4 \
	  || failed="$$failed scan-sim"; \
	$(P4_MAKE) reset-sim RESET_NETLIST=$(P4_FLOW)/6_final.odb DFT_DIR=$(ROOT)/build/dft/perlite4 || failed="$$failed reset-sim"; \
	$(P4_MAKE) dft-selftest SCAN_DB=$(P4_FLOW)/6_final.odb SCAN_CHAINS=$(P4_FLOW)/scan_chains.txt DFT_DIR=$(ROOT)/build/dft/perlite4 \
	  || failed="$$failed dft-selftest"; \
	$(P4_MAKE) slvt SLVT_DB=$(P4_FLOW)/6_final.odb || failed="$$failed slvt"; \
	$(P4_MAKE) cell-report || failed="$$failed cell-report"; \
	$(P4_MAKE) cell-report-selftest || failed="$$failed cell-report-selftest"; \
	$(P4_MAKE) final-clock-report || failed="$$failed final-clock-report"; \
	cd $(P4_TREE) && PLACED_DB=$(P4_FLOW)/6_final.odb FLOW_DIR=$(P4_FLOW) openroad -no_init -threads $(REPORT_THREADS) \
	  -exit scripts/check_floorplan.tcl 2>&1 | tee $(P4_LOGS)/check_floorplan_final.log || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "perlite4-own-checks: failed:$$failed"; exit 1; fi; \
	echo "perlite4-own-checks: every check passed"

# the project's own checks on the ECO's final database
perlite4-eco-own-checks: perlite4-sources
	@failed=""; \
	$(P4_MAKE) scan-sim SCAN_DB=$(P4_FLOW)/7_eco.odb SCAN_CHAINS=$(P4_FLOW)/scan_chains.txt DFT_DIR=$(ROOT)/build/dft/perlite4_eco \
	  || failed="$$failed eco-scan-sim"; \
	$(P4_MAKE) reset-sim RESET_NETLIST=$(P4_FLOW)/7_eco.odb DFT_DIR=$(ROOT)/build/dft/perlite4_eco || failed="$$failed eco-reset-sim"; \
	$(P4_MAKE) slvt SLVT_DB=$(P4_FLOW)/7_eco.odb || failed="$$failed eco-slvt"; \
	cd $(P4_TREE) && PLACED_DB=$(P4_FLOW)/7_eco.odb FLOW_DIR=$(P4_FLOW) openroad -no_init -threads $(REPORT_THREADS) \
	  -exit scripts/check_floorplan.tcl 2>&1 | tee $(P4_LOGS)/check_floorplan_eco.log || failed="$$failed eco-check-floorplan"; \
	if [ -n "$$failed" ]; then echo "perlite4-eco-own-checks: failed:$$failed"; exit 1; fi; \
	echo "perlite4-eco-own-checks: every check passed"

# the routed base timed with the ECO's constraints at 1,000 ps, in both modes, and every class of
# path that misses listed with its worst slack and failing endpoints
REACH_DIR ?= $(P4_FLOW)
REACH_DB ?= 6_final
.PHONY: perlite4-eco-reach perlite4-eco-reach-selftest
perlite4-eco-reach: perlite4-sources
	@mkdir -p $(REACH_DIR)/logs
	for mode in func shift; do \
	  (cd $(P4_TREE) && FLOW_DIR=$(REACH_DIR) REACH_DB=$(REACH_DB) REACH_MODE=$$mode \
	    openroad -no_init -threads $(REPORT_THREADS) -exit perlite4/eco_reach.tcl) 2>&1 | tee $(REACH_DIR)/logs/eco_reach_$$mode.log; \
	done

# the same run on a database without its parasitics, where it must fail
REACH_SELFTEST := $(ROOT)/build/eco_reach_selftest
perlite4-eco-reach-selftest: perlite4-sources
	rm -rf $(REACH_SELFTEST)
	mkdir -p $(REACH_SELFTEST)
	ln -s $(P4_FLOW)/6_final.odb $(REACH_SELFTEST)/6_final.odb
	if $(MAKE) --no-print-directory perlite4-eco-reach REACH_DIR=$(REACH_SELFTEST) > $(REACH_SELFTEST)/run.log 2>&1; then \
	  echo "perlite4-eco-reach-selftest: the run passed without parasitics"; exit 1; fi
	grep -q "eco_reach: no parasitics at" $(REACH_SELFTEST)/run.log
	@echo "perlite4-eco-reach-selftest: the run failed without parasitics, as it must"

# hand-off views of both revisions and their checks
-include perlite4/handoff.mk
