# Runs the layout script named by STRICT_SCRIPT under laypnr's --no-guess,
# which stops at anything dropped or guessed, such as a constraint that
# matches nothing. The run then ends on whether every register is clocked
# and every endpoint timed, and not on the checks of a finished layout.
check_run {clocked timed}
source $::env(STRICT_SCRIPT)
