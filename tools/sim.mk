# simulation of the checks in checks/ (poppy, four states); the hook takes the log, a limit in
# seconds and neutral options, and prints one line on how the run ended
CHECK_SIM := $(or $(HOOK_DIR),tools/hooks)/sim_check.sh
