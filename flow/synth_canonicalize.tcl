# ARRAYS
# Arrays are mapped to flip-flops before any memory pass runs. The memory passes drop constant bits
# from a word and renumber the rest, join words and fold address registers into the read ports, so
# the flip-flops would lose the names of the RTL's array elements.
memory_collect
memory_map

# A read past the last element of a short array reads zero, as it does in the RTL comparison, and
# is not left undefined for the optimizer to fill in.
setundef -zero -undriven

# STATE MACHINES
# No state register is extracted as a state machine, so none is recoded and each keeps the RTL's
# encoding and bit names.
setattr -set fsm_encoding {"none"} w:*

# REGISTERS
# Registers that load the same value are not merged, so that every RTL register keeps a namesake in
# the netlist. Constant and unread registers are still removed.
setattr -set keep 1 {t:$*dff*}
