# ==============================================================================
# canonicalize.tcl
# Register arrays mapped to flip-flops at reading
# ==============================================================================

# The front end turns unpacked register arrays (place_select, product_sum and
# the like) into memories, and the coarse script then merges their words into
# one wide word whose bit names no longer follow the RTL elements. Mapping
# every memory with a write port here keeps one register per element, named
# word by word as the RTL comparison names them. Constant tables stay
# memories until the stock script maps them.
memory_collect
memory_map r:WR_PORTS>0
opt_clean

# The late-carry adders keep their prefix outputs as nets. Mapped whole, ABC
# folded the carry-in into the prefix tree, so it rippled through about 17
# cells of the product adder (specification, section 12.5).
select -assert-count 24 tgen_late_carry_adder*/w:group_generate tgen_late_carry_adder*/w:group_propagate
setattr -set keep 1 tgen_late_carry_adder*/w:group_generate tgen_late_carry_adder*/w:group_propagate
