# Results repeat exactly only at one thread count, which every stage's stamp also holds, so the
# count is fixed here and a command line cannot change it.
override THREADS := 4

# SYNTHESIS
# Settings reach tools/synth.tcl through the environment.
synthesize = SYNTH_TOP=$(1) SYNTH_FILES='$(2)' SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) SYNTH_STAGES=$(5) \
  SYNTH_REPORTS=$(6) THREADS=$(THREADS) gatesyn --run-record $(6)/record.json tools/synth.tcl
synthesis_summary = grep -h "FLOW-040" $(1)

# PLACE AND ROUTE
# A stage reads FLOW_IN and writes FLOW_OUT. The level's setup script reads the rest.
place_and_route = FLOW_LEVEL=$(1) FLOW_IN=$(3) FLOW_OUT=$(4) FLOW_THREADS=$(THREADS) FLOW_REPORTS=$(dir $(5)) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) $(2) > $(5) 2>&1

# SIMULATION
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
# $(1) top, $(2) libraries, $(3) ports to leave out, $(4) reference, $(5) sources
equivalence_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) -o $(4) $(5)

# The checker runs in the real folder $(1), with its inputs in $(1)/in and the synthesis stages as hints.
# $(2) top, $(3) libraries, $(4) inputs held at 0, $(5) active-low reset, $(6) its cycles
define equivalence_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: $(2)"; \
  echo "verilog_design2_top: $(2)"; \
  echo "liberty_files: [$$(printf "'%s', " $(3) | sed 's/, $$//')]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {$$(printf '%s: 0, ' $(4) | sed 's/, $$//')}"; \
  echo "reset: {$(5): 0}"; \
  echo "reset_cycles: $(6)"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; } > $(1)/job.yaml
endef
equivalence = (cd $(realpath $(1)) && eqcheck --config job.yaml > check.log 2>&1)
