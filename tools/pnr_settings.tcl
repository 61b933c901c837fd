# Place-and-route tool settings

# Turn off buffering against crosstalk where the level asks
# The router's repair buffers nets into and over hardened blocks against
# switching neighbours, which no limit of this project asks for. At the top
# that took about 7,900 buffers and overflowed global routing.
if {!$::env(REPAIR_CROSSTALK)} {
  set_signoff_parts -noise_cures 0
}

# Read the extraction rules for estimates too
# Parasitic estimates then follow the rules that extraction uses.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Mend the markers that detailed routing leaves
proc mend_routing {} {
  finish_route
}

# Options of every hold repair
# By default the repair also pads ends that already meet the hold margin, to
# keep more in hand. The partition's memory read data met the 10 ps margin
# with some 20 ps to spare and still took two or three HB1 cells on each of
# its 260 bits. Only ends that miss the margin are padded.
proc hold_repair_options {} {
  return {-hold_missed_only}
}

# Repair timing and limits on extracted wires, and route the changes
# The repair extracts, repairs setup, hold, slew and capacitance, routes the
# changed nets and extracts again, round by round, and undoes a round that
# makes things worse.
proc repair_extracted_timing {rules setup_margin hold_margin route_seconds} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -skip_antennas -hold_args [hold_repair_options] \
    -route_args [list -droute_time_limit $route_seconds]
}

# Have the routed design take on a changed netlist
# The cells and wires that still serve stay. New cells are placed beside
# the cells that they connect to and routed globally, and timing is left to
# the repair on extracted wires that follows.
proc take_changed_netlist {netlist} {
  update_layout -skip_repair $netlist
}
