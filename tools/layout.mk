# LAYOUT RUNNER
FLOW_RUN := laypnr -no_init -no_splash -exit
