# ============================================================================
# copy.ys : one flat copy of the module under proof
# ============================================================================

hierarchy -check
proc
flatten

# Undefined values read alike
memory_map
techmap -map +/techmap.v t:$shiftx
setundef -zero
opt_clean

# Clock gate as an enable
formalff -declockgate
opt_clean

# Undriven bits of unread registers
setundef -undriven -zero
opt_clean
check -assert
