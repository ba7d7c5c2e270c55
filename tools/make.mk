# Tool commands and options, included by the Makefile

# Synthesis
# $(call synthesize,LEVEL,FOLDER,WORDS) runs the level's script, which writes into FOLDER.
synthesize = SYNTH_THREADS=$(THREADS) gatesyn --run-record $(2)/synth.run.json tools/synth_$(1).tcl $(2) $(3)

# Place and route
# The stage scripts pin their own thread count from THREADS.
PNR = laypnr -no_init -no_splash -exit
# Settings of the router's own for the repairs, which every stage sources
REPAIR_SETTINGS := tools/hooks/repair_settings.tcl

# Simulation
# $(call simulate,BENCH,FILES,PLUSARGS); the kit's cell models are library files, never tops.
simulate = poppy sim --threads 1 --seed 1 --timescale 1ns/1ps $(addprefix -v ,$(CELL_MODELS)) --top $(1) $(2) $(3)

# $(call simulate_random,BENCH,FILES,PLUSARGS,MODULE) starts MODULE's registers from a random
# two-state value, as a routed netlist needs: from the unknown state its reset never settles.
simulate_random = poppy sim --two-state=random:1 --two-state-module $(4) --threads 1 --seed 1 --timescale 1ns/1ps \
    $(addprefix -v ,$(CELL_MODELS)) --top $(1) $(2) $(3)

# Cell models for netlist simulation
# $(call cell_models,OUTPUT) writes delay-free models of the kit's cells from the slow Liberty of
# every flavour. Clock gates get none.
cell_models = gatesyn models $(addprefix --lib ,$(LIBERTY_SS)) -o $(1)

# Equivalence of the lane's placed netlist with its RTL
# The checker refuses paths through a link and inputs in its working folder, so the job runs in
# the real build folder and reads its inputs from the folder below.
EQUIVALENCE_WALL_S = 1800

# $(call rtl_reference,TOP,OUTPUT,PARAMETERS,FILES)
rtl_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(LIBERTY_SS)) --remove-port scan_out $(3) \
    --findings $(2).found -o $(2) $(4)

# $(call equivalence_job,FOLDER,TOP) writes FOLDER/job.yaml from the template.
equivalence_job = sed -e 's|@TOP@|$(2)|g' \
    -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(LIBERTY_SS))|' \
    -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL_S)|' \
    tools/equivalence_job.yaml > $(1)/job.yaml

# $(call equivalence,FOLDER) runs the job; only exit 0 is a proof.
equivalence = cd $$(realpath $(1)) && eqcheck --config job.yaml

# Scan outputs are taken off a copy of the netlist, as they are off the reference.
drop_scan_out = tclsh tools/hooks/drop_port.tcl scan_out

# Equivalence of the top's synthesized netlist with a top RTL
# The lanes are black boxes on both sides, and the memories are compared at their pins.
# $(call top_reference,OUTPUT,FILES)
top_reference = gatesyn ref --top marne --blackbox marne_lane $(addprefix --lib ,$(LIBERTY_SS) $(LIBERTY_MEMORIES)) \
    --findings $(1).found -o $(1) $(2)

# $(call top_equivalence_job,FOLDER) writes FOLDER/job.yaml from the template.
top_equivalence_job = sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(LIBERTY_SS) $(LIBERTY_MEMORIES))|' \
    -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL_S)|' tools/top_equivalence_job.yaml > $(1)/job.yaml

# Simulator command for tests/discard/mutants.sh, up to the bench's top
SIMULATE = poppy sim --threads 1 --seed 1 --timescale 1ns/1ps $(addprefix -v ,$(CELL_MODELS))
