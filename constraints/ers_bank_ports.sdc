# scan chains of the bank, stitched by the layout
set scan_chain_count 2

# inputs that pass logic in the bank before their register: the reset's fan-out to every register, the
# store's enable, the query and the read enables of the memories
set bank_logic_inputs {
  rst store_valid query_valid read_valid
}

# inputs that pass ten or so gates in the bank: the store insert into the wheel's lists and the slot states,
# the reservation decode, and the wheel's drain and rescue arbitration
set bank_deep_inputs {
  store_row[*] store_period[*] abandon_valid
  reserve_valid reserve_row[*]
  read_busy rescue_req rescue_row[*] room_ahead
}
