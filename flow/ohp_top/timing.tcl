# ohp_top timing set-up for the stages after placement

set repair_corners {slow fast}

# Modes of the sign-off, the first one the functional mode
set signoff_modes {func shift mbist}

# Slew is held to 0.6 ns in the flow alone, where the library allows 2.5.
# Long band nets driven by small buffers at over 1 ns of slew met by 0.13 ns
# on the flow's extraction and missed by 0.59 ns at sign-off, which scales
# capacitance by 1.12 at the slow corner.
set flow_max_slew 0.6

proc read_flow_constraints {} {
    read_constraints $::env(SDC)
    free_mode_pins
    set_max_transition $::flow_max_slew [current_design]
}

# Hold is repaired with 0.1 ns in hand, which the SRAMs' inputs need on
# this kit.
set repair_setup_margin 0.05
set repair_hold_margin 0.1
