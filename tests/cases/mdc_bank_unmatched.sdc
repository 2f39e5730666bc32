# deliberate test input: the bank's constraints with one name that matches nothing;
# check_placed must fail on it
source [file join [file dirname [info script]] .. .. constraints mdc_bank.func.sdc]
set_input_delay 100 -clock clk [get_ports req_no_such_port]
