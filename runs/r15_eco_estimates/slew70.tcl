# Transition report at SS with the limit lowered to 70 ps, the input of
# slew_growth.py (run r15). Run with the flow's environment:
#   CORNERS=SS SDC_FILE=build/eco/constraints/func.sdc INPUT_DB=... \
#   SPEF_FILE=... STAGE_DIR=... NUM_THREADS=2 openroad -exit slew70.tcl
source flow/open.tcl
read_spef -corner SS $::env(SPEF_FILE)
set_max_transition 70 [current_design]
report_check_types -max_slew -violators > $out/slew70.txt
