# simulation of the checks in checks/ (poppy, four states); the hook takes the log, a limit in
# seconds and neutral options, and prints one line on how the run ended
CHECK_SIM := $(or $(HOOK_DIR),tools/hooks)/sim_check.sh

# timed netlist runs: the options that annotate the delay file {file} on the instance {scope} with
# its {delay} values (min or max), the wires into the output ports included; timing checks are off,
# because poppy moves the delayed clock nets of cells with negative limits, and with them the edges
CHECK_SIM_SDF := -sdf {delay}:{scope}={file} -sdf_port_wires -notimingchecks

# poppy's annotation summary: cells found and in the file, IOPATH rows and applied, INTERCONNECT rows
# and applied, unresolved names, skipped constructs, parse errors
CHECK_SIM_SDF_COUNTS := ^\[sdf\] .*: cells ([0-9]+)/([0-9]+) matched .*; IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\);.*; skipped constructs ([0-9]+); parse errors ([0-9]+);
