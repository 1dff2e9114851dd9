# ---------------------------------------------------------------------
# flat_pin_budget.sdc    Engine budget with tight pin loads and edges
# ---------------------------------------------------------------------

source constraints/esp_engine.func.sdc

# Outputs may carry 5 fF, and inputs need the edge of sg13g2_buf_16
set_driving_cell -lib_cell sg13g2_buf_16 -pin X [all_inputs]
set_load 0.005 [all_outputs]
