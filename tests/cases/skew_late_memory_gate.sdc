source constraints/girona_ed_func.sdc

# the clock gate of bank 3's transition table read clock held at 100 ps, which takes that memory pin's lead away
set gate u_bank_3.u_transition_read_clock_gate.u_icg
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 100.0
