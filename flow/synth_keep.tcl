# Register names and kept copies

# Map the register arrays to flip-flops before the memory passes
# Those passes join words and drop constant bits, which renumbers the flip-flops: lane_hold's second word became
# bits 16 to 31 of its first, and bank 0's queue_index lost its two low bits. Mapped here, each flip-flop keeps the
# name ARRAY[WORD][BIT] that the RTL gives it.
memory_collect
memory_map

# Read the missing words of an array whose size is no power of two as x
# memory_map leaves those inputs of the read muxes undriven, which the checks in synthesis would report.
setundef -undriven -undef w:*rdmux*

# Split the registers that drive a wire marked keep into single flip-flops
# wreduce folds the bits of a register that share one input, and opt_merge joins equal flip-flops, so a copy that
# the RTL makes for fanout would end as one flip-flop driving all the loads. A keep on each bit stops both.
simplemap w:* a:keep %i %ci1 {t:$*ff*} %i

# Keep each of those flip-flops
setattr -set keep 1 w:* a:keep %i %ci1 {t:$_*FF*} %i
