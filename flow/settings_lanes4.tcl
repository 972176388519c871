# viu four-lane derivative flow settings

# Macro hold
# Every macro needed the root net to meet its hold target on this die, and
# eight wires from the root to the macro row skewed the register tree by
# up to 90 ps. The macros stay on their leaves, and the write-data
# registers are clocked later instead.
set macro_hold_fix late_write_data
set macro_hold_target 15
