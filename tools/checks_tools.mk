# ----------------------------------------------------------------------------
# checks_tools.mk : simulator commands of the project's checks
# ----------------------------------------------------------------------------

# Arguments: file list, top module
SIMULATE_RTL   = poppy sim --threads 2 --build-threads 2 -f $(1) --top $(2)
SIMULATE_GATES = poppy sim --threads 2 --build-threads 2 -nospecify -f $(1) --top $(2)
