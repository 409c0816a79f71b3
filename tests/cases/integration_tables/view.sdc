# Test input of flow/integration_tables.py: the head of a func SDC view.
# arrival at the reference register, late for -max and early for -min (ns):
#   pclk     late 1.000  early 0.800  at ref_p/CLK
#   clk_core late 4.000  early 3.500  at ref_c/CLK
current_design damavand_ris
