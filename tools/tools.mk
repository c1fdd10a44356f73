# SYNTHESIS
# gatesyn runs tools/synth.tcl on the variables that the stage exports.
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# laypnr takes OpenROAD's Tcl; every stage script runs in a fresh session.
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
# $(call run_layout,LOG,SCRIPT)
run_layout = $(LAYOUT) -log $(1) $(2) > /dev/null

# Stage scripts source laypnr's own commands from these hooks, by the path in LAYOUT_HOOKS.
export LAYOUT_HOOKS := tools/hooks
LAYOUT_HOOK_FILES := $(wildcard tools/hooks/*.tcl)
# Hooks of the top's stages alone, which the partition's stamps leave out.
CLUSTER_HOOK_FILES := $(wildcard tools/hooks/cluster/*.tcl)
# Hooks of the partition's stages alone, which the top's stamps leave out.
ENGINE_HOOK_FILES := $(wildcard tools/hooks/engine/*.tcl)

# Versions that stamp every stage, so that a new tool redoes the flow.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# EQUIVALENCE
comma := ,
space := $(subst ,, )
# $(call prove_equal,WORK,TOP,RTL,NETLIST,STAGES,LIBS,REMOVED PORTS,CONSTANTS)
# The reference is the RTL as gatesyn ref writes it, less the scan outputs, and the
# netlist loses the same ports. eqcheck refuses a path through a symbolic link and
# inputs in its working folder, so it runs in the real folder with them in in/.
define prove_equal
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equivalence: $(4) against the RTL"
	@gatesyn ref --top $(2) $(foreach lib,$(6),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
	  --findings $(1)/reference.findings -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	@tclsh tools/remove_ports.tcl $(4) $(1)/in/netlist.v $(7)
	@cp -r $(5) $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$(8)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
	@cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.log; exit $$status
endef

# PICTURES
PICTURE_TOOL = openroad -no_splash -exit

# SIMULATION
SIMULATE = poppy sim -nospecify --threads 4
