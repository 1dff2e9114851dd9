# ---------------------------------------------------------------------
# handoff_sdc_late_ingress.sed    Ingress input budget 0.1 ns later
# ---------------------------------------------------------------------

/^set_input_delay .* -max .*\[get_ports {ing_/s/^set_input_delay 3\.2000 /set_input_delay 3.3000 /
