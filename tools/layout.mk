# LAYOUT RUNNER
FLOW_RUN := laypnr -no_init -no_splash -exit

# LAYOUT HOOKS
# Options and checks of the layout tool that the stages in flow/ use where the tool has them.
FLOW_HOOKS := tools/layout_hooks.tcl
export FLOW_HOOKS

# Release 3.0's stages take the same options, and keep no hold padding at ends that meet the margin.
FLOW_HOOKS_R3 := tools/layout_hooks_r3.tcl

# HAND-OFF HOOKS
# Options of the layout tool that only the hand-off's sessions take. They stay out of the layout
# hooks, whose content every stage's stamp sums.
HANDOFF_HOOKS := tools/handoff_hooks.tcl
export HANDOFF_HOOKS
