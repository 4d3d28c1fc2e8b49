# ------------------------------------------------------------------------------
# ECO 1: the SCALE bit of TIMEOUT, as a functional change of the routed release
# 1.0 block. The RTL, reference model and bench changes are patches in eco/,
# applied to a copy under build/eco1/src, so that rtl/ and tb/ still build
# release 1.0.
# ------------------------------------------------------------------------------

ECO1_SRC := build/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src

# The copy's design file names the copy's sources.
eco1-src:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model design.json $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@sed -i 's#"\(rtl\|tb\|model\)/#"$(ECO1_SRC)/\1/#g' $(ECO1_SRC)/design.json
	@echo "eco1-src: $(ECO1_SRC) from $(ECO1_PATCHES)"

# ------------------------------------------------------------------------------
# Synthesis of the patched copy with the frozen synthesis settings; the netlist
# is files.synth of signoff/coniston_lfu_eco1.toml, against which equiv proves
# the ECO's final netlist.
# ------------------------------------------------------------------------------

ECO1_BUILD := $(BUILD)/eco1
ECO1_FLOW := $(abspath $(ECO1_BUILD))/flow
ECO1_SYNTH_RESULTS := $(ECO1_FLOW)/results/asap7/coniston_lfu/base
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))

.PHONY: eco1-synth eco1-list eco1 eco1-results eco1-signoff-run eco1-checks eco1-bench

eco1-synth: eco1-src
	@mkdir -p $(ECO1_FLOW)/stamps
	@sum=$$( { echo "$(ORFS)"; cat $(ECO1_RTL) $(FLOW_SYNTH); } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(ECO1_FLOW)/stamps/synth 2>/dev/null)" = "$$sum" ] && [ -f $(ECO1_SYNTH_RESULTS)/1_2_yosys.v ]; then \
		echo "eco1-synth: up to date"; \
	else \
		rm -f $(ECO1_FLOW)/stamps/synth && \
		$(ORFS) WORK_HOME=$(ECO1_FLOW) VERILOG_FILES='$(abspath $(ECO1_RTL))' do-yosys-canonicalize do-yosys && \
		echo "$$sum" > $(ECO1_FLOW)/stamps/synth; \
	fi
	@mkdir -p $(ECO1_BUILD)
	cp $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $(ECO1_BUILD)/synth.v

# ------------------------------------------------------------------------------
# The change list. eco/eco1_changes.txt is generated from eco/eco1_timer.v,
# eco/eco1_ahb.v and the release 1.0 database, and committed; the ECO stage
# reads only the committed list.
# ------------------------------------------------------------------------------

ECO1_LIST_WORK := $(ECO1_BUILD)/list
ECO1_CHANGES := eco/eco1_changes.txt
# LVT cells and the flow's delay script: mapped to RVT with the default script, the
# long count's step logic took 615 ps at SS alone and missed setup by 57 ps in place.
ECO1_LIBS = $(foreach group,AO INVBUF OA SIMPLE,-liberty $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz))
ECO1_ABC := abc -script $(FLOW_HOME)/scripts/abc_speed.script -D 1000

eco1-list: eco
	@mkdir -p $(ECO1_LIST_WORK)
	for part in timer ahb; do \
		yosys -q -p "read_verilog eco/eco1_$$part.v; synth -top eco1_$$part -flatten; $(ECO1_ABC) $(ECO1_LIBS) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; opt_clean -purge; write_verilog -noattr $(ECO1_LIST_WORK)/eco1_$${part}_mapped.v" || exit 1; \
	done
	ODB=$(ECO_RESULTS)/6_final.odb OUT=$(abspath $(ECO1_LIST_WORK))/places.txt \
		openroad -no_init -no_splash -exit -threads 4 scripts/eco/places.tcl
	python3 scripts/eco/eco1_list.py --netlist $(ECO_RESULTS)/6_final.v --dump $(ECO1_LIST_WORK)/places.txt \
		--timer $(ECO1_LIST_WORK)/eco1_timer_mapped.v --ahb $(ECO1_LIST_WORK)/eco1_ahb_mapped.v --out $(ECO1_CHANGES)

# ------------------------------------------------------------------------------
# The ECO stage on the release 1.0 final database, in flow variant eco1
# ------------------------------------------------------------------------------

ECO1_RESULTS := $(FLOW_WORK)/results/asap7/coniston_lfu/eco1
ECO1_ENV := ECO_CHANGES=$(abspath $(ECO1_CHANGES))

eco1: eco
	@mkdir -p $(ECO1_RESULTS)
	@sum=$$( { echo "$(ORFS) $(ECO1_ENV)"; cat $(FLOW_ECO_FILES) $(ECO1_CHANGES) $(FLOW_STAMPS)/eco; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(FLOW_STAMPS)/eco1 2>/dev/null)" = "$$sum" ] && [ -f $(ECO1_RESULTS)/6_final.gds ]; then \
		echo "eco1: up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/eco1 && \
		cp $(ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_eco_in.odb && \
		cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_eco_in.sdc && \
		cp $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc && \
		$(call eco_steps,eco1,$(ECO1_RESULTS),$(ECO1_ENV)) && \
		echo "$$sum" > $(FLOW_STAMPS)/eco1; \
	fi

# the files that signoff/coniston_lfu_eco1.toml reads, the start database among them
eco1-results: eco1 eco1-synth flow-results
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_BUILD)/final.odb
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Sign-off of ECO 1: the command with its own configuration and the project's
# own checks on the ECO database
# ------------------------------------------------------------------------------

ECO1_CONFIG := signoff/coniston_lfu_eco1.toml

eco1-signoff-run:
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-eco1 $(SIGNOFF_FLAGS)

eco1-checks:
	$(MAKE) --no-print-directory checks CHECK_ODB=$(abspath $(ECO1_BUILD))/final.odb \
		CHECK_NETLIST=$(abspath $(ECO1_BUILD))/synth.v CHECK_DIR=$(abspath $(ECO1_BUILD))/checks

# the bench, coverage and mutants of the patched copy, as CI runs them
eco1-bench: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-eco1-bench

# Cases that need over 4.19 M cycles (a saturated 64-cycle count), in a bench run of
# their own: the command allows 12 runs in the design's bench and times them at
# 40 s each.
ECO1_LONG := $(BUILD)/eco1/scale_long

.PHONY: eco1-scale-long
eco1-scale-long: eco1-src
	@mkdir -p $(ECO1_LONG)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"].update(plusargs=["+test=scale_long"], seconds=180); json.dump(design, open(sys.argv[2], "w"), indent=1)' \
		$(ECO1_SRC)/design.json $(ECO1_LONG)/design.json
	printf 'include = ["signoff/coniston_lfu.limits.toml", "signoff/coniston_lfu.common.toml"]\ndesign = "$(ECO1_LONG)/design.json"\n' > $(ECO1_LONG)/scale_long.toml
	signoff run $(ECO1_LONG)/scale_long.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(ECO1_LONG)/signoff

# nets that the ECO rerouted beyond its list, for the run record
ECO1_NETS_WORK := $(ECO1_BUILD)/nets

.PHONY: eco1-nets
eco1-nets:
	@mkdir -p $(ECO1_NETS_WORK)
	ODB=$(abspath $(SIGNOFF_FILES))/final.odb OUT=$(abspath $(ECO1_NETS_WORK))/start.txt \
		openroad -no_init -no_splash -exit -threads 2 scripts/eco/net_wires.tcl
	ODB=$(abspath $(ECO1_BUILD))/final.odb OUT=$(abspath $(ECO1_NETS_WORK))/final.txt \
		openroad -no_init -no_splash -exit -threads 2 scripts/eco/net_wires.tcl
	python3 scripts/eco/changed_nets.py $(ECO1_NETS_WORK)/start.txt $(ECO1_NETS_WORK)/final.txt $(ECO1_CHANGES)

# Spacing to the clock nets' non-default rule on the ECO database, which neither
# the router's rule check nor the command's routing check judges; pairs with a net
# that the ECO stage routed or repaired count, pairs between unchanged nets are
# printed as the start database's. Not yet part of make signoff: run eco1e has 24
# counted pairs (run record eco1e).
.PHONY: eco1-ndr
eco1-ndr:
	cat $(ECO1_RESULTS)/6_eco_routed.nets $(ECO1_RESULTS)/6_eco_repaired.nets > $(ECO1_BUILD)/ndr_nets.txt
	ODB=$(abspath $(ECO1_BUILD))/final.odb NETS=$(abspath $(ECO1_BUILD))/ndr_nets.txt \
		openroad -no_init -no_splash -exit -threads 2 scripts/eco/ndr_spacing.tcl
