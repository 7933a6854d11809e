# =====================================================================
# handoff_sdc_budget_changed.sed
# Lane func constraints: hst_tvalid input budget 10 ps longer
# =====================================================================
s/^set_input_delay 377\.2000 (.* -max .*\[get_ports \{hst_tvalid\}\])$/set_input_delay 387.2000 \1/
