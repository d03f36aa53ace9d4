# scan chains of the bank, stitched by the layout
set scan_chain_count 3

# inputs that pass logic in the bank before their register
set bank_logic_inputs {rst}
