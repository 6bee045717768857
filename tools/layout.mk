# LAYOUT RUNNER
FLOW_RUN := laypnr -no_init -no_splash -exit

# LAYOUT HOOKS
# Options and checks of the layout tool that the stages in flow/ use where the tool has them.
FLOW_HOOKS := tools/layout_hooks.tcl
export FLOW_HOOKS
