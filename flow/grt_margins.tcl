# margins of the repairs at global route
# set here rather than in the make files, because earlier stages read the
# same variables and would change with them
set ::env(SETUP_SLACK_MARGIN) $::env(PDU_SETUP_MARGIN)
set ::env(SLEW_MARGIN) $::env(PDU_SLEW_MARGIN)
