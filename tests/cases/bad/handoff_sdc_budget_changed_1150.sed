# =====================================================================
# handoff_sdc_budget_changed_1150.sed
# Lane func constraints of the 1.15 GHz grade: hst_tvalid input budget
# 10 ps longer
# =====================================================================
s/^set_input_delay 347\.6000 (.* -max .*\[get_ports \{hst_tvalid\}\])$/set_input_delay 357.6000 \1/
