# ohp_port timing set-up for the stages after placement

set repair_corners {slow fast}

# Modes of the sign-off, the first one the functional mode
set signoff_modes {func shift mbist}

# The shift mode times scan_en's own setup at 25 ns of a 50 ns clock, and
# the memory BIST mode the BIST paths at 7.5 ns.
proc read_flow_constraints {} {
    read_constraints $::env(SDC)
    free_mode_pins
}

# Hold is repaired with 0.1 ns in hand, which the SRAMs' inputs need on
# this kit to pass at sign-off.
set repair_setup_margin 0.05
set repair_hold_margin 0.1
