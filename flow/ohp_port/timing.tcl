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

# Setup is repaired with 0.45 ns in hand at the tree and global route,
# 0.30 ns for the sign-off's bar and 0.15 ns for what the routed wires
# take. From global route to the timing ECO's first judgement the worst
# paths lost 0.14 ns (mbist_start into the line march engine, 11 cells to a
# register clocked 0.2 ns early) to 0.63 ns (pointer lanes into the merge,
# most of it the metal fill's coupling). The ECO mends the long wires but
# could not win back the 0.14 ns of the first, which ended at +0.225 ns on
# its wires with 0.05 ns in hand here. Hold is repaired with 0.1 ns in hand,
# which the SRAMs' inputs need on this kit to pass at sign-off.
set repair_setup_margin 0.45
set repair_hold_margin 0.1
