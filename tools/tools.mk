# how each tool is called; the Makefile includes this file

TOOL_DIR := tools
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy
HOOK_DIR := $(TOOL_DIR)/hooks

# synthesis (gatesyn)

SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH = gatesyn --run-record $(1).run.json $(TOOL_DIR)/synth.tcl > $(1).log 2>&1
SYNTH_SCRIPTS := $(TOOL_DIR)/synth.tcl
SYNTH_SUMMARY = grep "FLOW-040" $(1)

# reference for the equivalence check: the RTL as written, scan outputs removed
SYNTH_REFERENCE = gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
    --remove-port scan_out --ignore-assertions --findings $(1).findings -o $(1) $(RTL_FILES)

# place and route (laypnr, with OpenROAD's commands)

FLOW_THREADS ?= 8
PNR = laypnr -exit $(1) > $(2).log 2>&1
HOOKS := $(wildcard $(HOOK_DIR)/*.tcl)

# simulation (poppy)

SIM = poppy sim

# equivalence check (eqcheck); it refuses links, so it runs in the real folder, and only exit 0 passes
EQUIV_JOB := $(TOOL_DIR)/eqcheck.yaml
EQUIV_THREADS ?= 8
EQUIV_SETUP = { cat $(EQUIV_JOB); echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(2)))]"; \
    echo "threads: $(EQUIV_THREADS)"; } > $(1)/job.yaml
EQUIV = cd $(1) && eqcheck --config job.yaml > equivalence.log 2>&1
EQUIV_VERDICT = grep -i "verdict" $(1)/equivalence.log

# messages of the timer for a constraint that names nothing or does nothing
PNR_UNMATCHED := STA-0(349|350|352|354|361|363|366|471|472)

# reference of an earlier release's RTL, from the sources given, with the modules of $(3) as black boxes
RELEASE_REFERENCE = gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
    --remove-port scan_out --ignore-assertions $(addprefix --blackbox ,$(3)) --findings $(1).findings -o $(1) $(2)
EQUIV_SUSPECT = grep -h "diagnosis: suspect: $(2)" $(1)/equivalence.log
# the line by which the checker reports a difference that its runs found, also where it ends with
# no answer (exit 2) because no port showed it
EQUIV_DIFFERENCE = grep -h "Found difference" $(1)/equivalence.log
