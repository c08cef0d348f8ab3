# Tool commands of the target checks

# Four-state reset simulation of the RTL
FOUR_STATE_RUN = tools/four_state.sh

# Switching activity of one testbench run, for the idle power check
ACTIVITY_RUN = tools/activity.sh
