# Four-state simulation from unknown register values, for the X check

# $(call sim_four_state,FILE_LIST,TOP,SEED): the command line of one run,
# which exits non-zero on $error or a failed assertion
sim_four_state = $(SIM_RUN) -f $(1) --top $(2) --seed $(3)
