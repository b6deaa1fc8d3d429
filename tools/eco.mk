# EQUIVALENCE OF A TOP
# The reference of a top whose lanes are hardened blocks: the lane module stays a black box.
# $(1) top, $(2) libraries, $(3) ports to leave out, $(4) reference, $(5) sources, $(6) black boxes
equivalence_reference_boxed = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
  $(addprefix --blackbox ,$(6)) -o $(4) $(5)

# The ECO's proof: the job of equivalence_job, with the stages of both synthesis runs as hints
# (the spare top's, from which the netlist comes, and the patched RTL's, which the edited cones
# follow) and registers that no reset sets chosen after the reset, which the first run needed:
# without them it ended undecided after 1,230 s (exit 2).
# $(1) folder, $(2) top, $(3) libraries, $(4) inputs held at 0, $(5) reset, $(6) its cycles
define equivalence_job_eco
$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6)); \
sed -i "s|^hints: .*|hints: ['in/stages', 'in/stages_eco']|" $(1)/job.yaml; \
echo "unset_registers: chosen_after_reset" >> $(1)/job.yaml
endef
