# Registers whose next state the patch changes
# One pattern a line, matched against the synthesized register names.

# configuration check: FP64 with operator 1 or 2 is valid
u_match.decide_config_valid_reg

# second candidate: the peer operand or the canonical NaN
u_array.g_full.g_lane[[]*[]].*.u_lane.u_int64_alu.second[[]*[]]_reg

# take flag: the keyed compare, or a NaN operand
u_array.g_full.g_lane[[]*[]].*.u_lane.u_int64_alu.second_taken_reg

# stage-1 datatype register: the integer path
u_array.g_full.g_lane[[]*[]].*.u_lane.g_dtype[[]1[]].dtype_reg

# receive ready: the look-ahead counts the next edge's beat only while rx_ready admits it
rx_ready_reg
