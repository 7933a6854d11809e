# =====================================================================
# handoff_held_uncertainty.sed
# Top shift constraints read by the netlist's sessions alone: setup
# uncertainty 50 ps larger, so that the held scan outputs' slacks in
# the netlist fall 50 ps below the view's
# =====================================================================
s/^set_clock_uncertainty -setup 28\.0 (.*)$/set_clock_uncertainty -setup 78.0 \1/
