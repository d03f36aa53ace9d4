# scan chains of the bank, stitched by the layout
set scan_chain_count 2

# inputs that pass logic in the bank before their register: the reset's fan-out to every register, the
# store insert into the wheel's lists and the slot states, the reservation and query decode, the read
# enables of the memories, and the wheel's drain and rescue arbitration
set bank_logic_inputs {
  rst
  store_valid store_row[*] store_period[*] abandon_valid
  reserve_valid reserve_row[*] query_valid
  read_valid
  read_busy rescue_req rescue_row[*] room_ahead
}
