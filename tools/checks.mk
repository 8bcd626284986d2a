# ----------------------------------------------------------------------
# checks.mk    Tool commands of the project's own checks
# ----------------------------------------------------------------------

# Four-state RTL simulation, exit 1 on $error:
#   $(call CHECK_SIMULATE_RTL,TOP,FILE_LIST,SEED)
CHECK_SIMULATE_RTL = poppy sim --threads 2 --build-threads 2 --top $(1) -f $(2) --seed $(3)

# Netlist simulation with the cell models and no timing. The scan check
# puts its file list where {files} stands.
CHECK_SIMULATE_NETLIST = poppy sim --threads 2 --build-threads 2 -nospecify --top scan_shift_tb -f {files}

# Timer, netlist writer and view writer for the router's databases and
# for the sign-off netlists, one thread a session
CHECK_TIMER = laypnr -threads 1 -exit -no_splash
