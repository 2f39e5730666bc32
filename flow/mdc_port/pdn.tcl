# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 and M6, whose M6 straps are the block's supply pins for the top's M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The lsu inputs enter the strip on M4 from the west edge and turn onto M3 within the first
# microns. With the first M5 pair at an offset of 1.08 um, the M3 pads of its via stacks left
# two M3 tracks beside them 9 and 15 nm away (18 nm needed) at every rail, and 7 of those nets
# ended in spacing markers there (eighth pass), so the pairs start half a pitch further in.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 3.24
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
